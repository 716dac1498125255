source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_global_place
set block [ord::get_db_block]

# Registers over 20 loads are cloned, and a group holds at most 20 sinks of each polarity,
# so a copy drives at most 22 with its own scan input and the group's inverter. The rest of
# the 24 allowed is left for gate cloning in timing repair.
set load_target 20
set group_size 20
set span_limit 60.0
set smallest_group 6

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)x} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getType] eq "CORE" && ![string match ICG* [$master getName]]}]
}

# Flattening drops module names, so the flops of sync_2ff and reset_sync are known by
# their register names, which no other module uses.
proc is_synchronizer {inst} {
  return [regexp {\.stage_(first|second)\$} [$inst getName]]
}

proc is_pair_logic {inst} {
  return [regexp {^u_pair_(array|selector)\.} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# sink pins of a net, through buffers
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend sinks {*}[sinks_of [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_inverter {inst} {
  return [regexp {^INVx} [[$inst getMaster] getName]]
}

# the buffers and inverters after a register, and its sinks and ports with their polarity
proc tree_of {net inverted} {
  set cells {}
  set sinks {}
  set ports [lmap port [$net getBTerms] {list $port $inverted}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {$out ne "NULL" && ([is_buffer $inst] || [is_inverter $inst])} {
      lassign [tree_of $out [expr {$inverted ^ [is_inverter $inst]}]] more_cells more_sinks more_ports
      lappend cells $inst {*}$more_cells
      lappend sinks {*}$more_sinks
      lappend ports {*}$more_ports
    } else {
      lappend sinks [list $iterm $inverted]
    }
  }
  return [list $cells $sinks $ports]
}

# A gate belongs to the pair array or selector when its logic cone reaches one of their
# registers or clock gates before any other register.
array set reaches_pairs {}
proc reaches_pairs {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return [expr {[is_pair_logic $inst] && [[$iterm getMTerm] getName] ni {CLK SE SI}}]
  }
  if {[info exists ::reaches_pairs($inst)]} {
    return $::reaches_pairs($inst)
  }
  set ::reaches_pairs($inst) 0
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach sink [[$out getNet] getITerms] {
      if {[$sink isInputSignal] && [reaches_pairs $sink]} {
        set ::reaches_pairs($inst) 1
        return 1
      }
    }
  }
  return 0
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

proc place_at {inst centre} {
  set master [$inst getMaster]
  lassign $centre x y
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# scope
set scope {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_synchronizer $inst]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set sinks [sinks_of $net]
  set in_scope [is_pair_logic $inst]
  foreach sink $sinks {
    if {$in_scope} break
    set in_scope [reaches_pairs $sink]
  }
  if {$in_scope} {
    lappend scope $inst
    set loads_before([$inst getName]) [llength $sinks]
  }
}
if {![llength $scope]} {
  error "no flop of u_pair_array or u_pair_selector found"
}

# slacks into and out of the registers to clone
estimate_parasitics -placement
proc slack_at {inst pin} {
  set slack [get_property [[sta::find_instance [$inst getName]] find_pin $pin] slack_max]
  return [expr {[string is double -strict $slack] ? [sta::time_ui_sta $slack] * 1e12 : 1e6}]
}
foreach inst $scope {
  set name [$inst getName]
  if {$loads_before($name) > $load_target} {
    set slack_in($name) [slack_at $inst D]
    set slack_out($name) [slack_at $inst QN]
  }
}

# load groups
# Sinks are split by a k-means whose assignment gives each group at most the group size of
# either polarity, with more groups while the sinks of a group span more than the span limit
# (half-perimeter of their box, in um). The original keeps the group nearest to it and is
# not moved.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {$count / 2}]
  set cut [expr {round(double([llength $points]) * $half / $count)}]
  return [concat [bisect [lrange $sorted 0 $cut-1] $half] [bisect [lrange $sorted $cut end] [expr {$count - $half}]]]
}

proc mean_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc span_of {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cluster {points count capacity} {
  set centres [lmap group [bisect $points $count] {mean_of $group}]

  set assignment {}
  for {set pass 0} {$pass < 30} {incr pass} {
    set pairs {}
    set p 0
    foreach point $points {
      set k 0
      foreach centre $centres {
        lappend pairs [list [distance [lrange $point 1 2] $centre] $p $k]
        incr k
      }
      incr p
    }
    set owner [lrepeat [llength $points] -1]
    set filled [lrepeat $count {0 0}]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair length p k
      set polarity [lindex $points $p 3]
      if {[lindex $owner $p] >= 0 || [lindex $filled $k $polarity] >= $capacity} continue
      lset owner $p $k
      lset filled $k $polarity [expr {[lindex $filled $k $polarity] + 1}]
    }
    if {$owner eq $assignment} break
    set assignment $owner
    set groups [lrepeat $count {}]
    foreach point $points k $owner {
      lset groups $k [concat [lindex $groups $k] [list $point]]
    }
    for {set k 0} {$k < $count} {incr k} {
      if {[llength [lindex $groups $k]]} {
        lset centres $k [mean_of [lindex $groups $k]]
      }
    }
  }
  return [list $groups $centres]
}

# clones
# A clone is placed on the line from the original to its group's centre where the slacks
# into and out of it would balance at a nominal 0.3 ps per um of wire, so it sits at the
# centre when the paths out of the register are the more critical, and next to the
# original when the paths into it are.
# Sinks behind inverters are grouped with the others and get an inverter of their own in
# each group, placed among them, because the inverted copy of a broadcast register fans out
# as widely.
set wire_delay 0.3
set placed [dict create centre 0 between 0 original 0]
set map [open $reports/clone_map.tsv w]
puts $map [join {original clone clone_loads inverted_loads x_um y_um original_loads_before original_loads_after} \t]
set cloned 0
set added 0
set inverters_added 0
set removed_cells 0
set skipped {}
set largest_before 0
set largest_before_name ""
foreach inst $scope {
  set name [$inst getName]
  if {$loads_before($name) > $largest_before} {
    set largest_before $loads_before($name)
    set largest_before_name $name
  }
  if {$loads_before($name) <= $load_target} continue

  set net [output_net $inst]
  set self [$inst findITerm SI]
  set inputs [lmap pin {CLK D SE} {$inst findITerm $pin}]
  lassign [tree_of $net 0] cells sinks ports
  set points {}
  set feedback 0
  foreach sink $sinks {
    lassign $sink iterm inverted
    if {$iterm in $inputs} {
      set feedback 1
    } elseif {$iterm ne $self} {
      lappend points [concat [list $iterm] [location $iterm] $inverted]
    }
  }
  if {[llength $ports] || $feedback} {
    lappend skipped $name
    continue
  }

  set home [centre_of $inst]
  set inverted_count [llength [lsearch -all -index 3 $points 1]]
  set larger [expr {max($inverted_count, [llength $points] - $inverted_count)}]
  set count [expr {int(ceil($larger / double($group_size)))}]
  set most [expr {max($count, $larger / $smallest_group)}]
  while 1 {
    lassign [cluster $points $count $group_size] groups centres
    set kept {}
    set nearest ""
    foreach group $groups centre $centres {
      if {![llength $group]} continue
      if {$nearest eq "" || [distance $centre $home] < $nearest} {
        set nearest [distance $centre $home]
        set kept [linsert $kept 0 $group $centre]
      } else {
        lappend kept $group $centre
      }
    }
    set widest 0.0
    foreach {group centre} $kept {
      set widest [expr {max($widest, [span_of $group])}]
    }
    if {$widest <= $span_limit || $count >= $most} break
    incr count
  }

  # the buffers and inverters of the old tree go
  set inverter_master ""
  foreach cell $cells {
    if {$inverter_master eq "" && [is_inverter $cell]} {
      set inverter_master [$cell getMaster]
    }
  }
  foreach point $points {
    [lindex $point 0] disconnect
  }
  foreach cell $cells {
    set cell_net [output_net $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
    incr removed_cells
  }
  if {$self ne "NULL" && [$self getNet] eq "NULL"} {
    $self connect $net
  }

  set master [$inst getMaster]
  set rows {}
  set number 0
  foreach {group centre} $kept {
    if {$number == 0} {
      set target $net
      set copy $name
    } else {
      set copy ${name}_clone$number
      set clone [odb::dbInst_create $block $master $copy]
      set target [odb::dbNet_create $block ${copy}_QN]
      foreach pin {CLK D SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm QN] connect $target
      [$clone findITerm SI] connect $target
      set length [distance $centre $home]
      set share [expr {$length > 0 ? ($slack_in($name) - $slack_out($name)) / (2 * $wire_delay * $length) : 0}]
      set share [expr {min(1.0, max(0.0, $share))}]
      dict incr placed [expr {$share == 1.0 ? "centre" : ($share == 0.0 ? "original" : "between")}]
      set x [expr {[lindex $home 0] + $share * ([lindex $centre 0] - [lindex $home 0])}]
      set y [expr {[lindex $home 1] + $share * ([lindex $centre 1] - [lindex $home 1])}]
      place_at $clone [list $x $y]
      incr added
    }
    set direct [lsearch -all -inline -index 3 $group 0]
    set inverted [lsearch -all -inline -index 3 $group 1]
    foreach point $direct {
      [lindex $point 0] connect $target
    }
    if {[llength $inverted]} {
      set inverter [odb::dbInst_create $block $inverter_master ${copy}_inverter]
      set inverted_net [odb::dbNet_create $block ${copy}_inverted]
      [$inverter findITerm A] connect $target
      [$inverter findITerm Y] connect $inverted_net
      place_at $inverter [mean_of $inverted]
      foreach point $inverted {
        [lindex $point 0] connect $inverted_net
      }
      incr inverters_added
    }
    if {$number > 0} {
      lappend rows [list $copy [llength [sinks_of $target]] [llength $inverted] $x $y]
    }
    incr number
  }
  set loads_after [llength [sinks_of $net]]
  foreach row $rows {
    lassign $row copy loads inverted_loads x y
    puts $map [join [list $name $copy $loads $inverted_loads [format %.3f $x] [format %.3f $y] $loads_before($name) $loads_after] \t]
  }
  incr cloned
}
close $map

# new flops
global_connect

# fanout in scope after cloning
set largest_after 0
set largest_after_name ""
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_synchronizer $inst]} continue
  set name [$inst getName]
  if {![info exists loads_before([regsub {_clone\d+$} $name {}])]} continue
  set loads [llength [sinks_of [output_net $inst]]]
  if {$loads > $largest_after} {
    set largest_after $loads
    set largest_after_name $name
  }
}

set out [open $reports/clone.rpt w]
puts $out "flops in scope: [llength $scope]"
puts $out "flops cloned: $cloned"
puts $out "clones added: $added"
puts $out "inverters added: $inverters_added"
puts $out "buffers and inverters removed: $removed_cells"
puts $out "registers left alone, their tree reaching a port or their own input: [llength $skipped] $skipped"
puts $out "clones at their group's centre: [dict get $placed centre], next to the original: [dict get $placed original], between: [dict get $placed between]"
puts $out "largest fanout before: $largest_before ($largest_before_name)"
puts $out "largest fanout after: $largest_after ($largest_after_name)"
close $out

estimate_parasitics -placement
report_paths $reports/clone_paths.rpt 3
report_design_area

write_db $build/3_2_clone.odb
