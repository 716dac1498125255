# detailed routing of the nets without wires
# The router runs in a session of its own (flow/eco_detail_route.tcl) on the database written
# here after the global route, and that session writes the stage's database if the route is
# clean. On a routed block the router can stop with DRT-1231, a pin left without an access
# point, on a net that the repair did not touch (the full configuration's first pass: the SE
# pin of the same scan flop in every start, 15 to 20 minutes into the first pass). The wires
# of the named pins' cells' signal nets are then removed as well, and both routers run again,
# three attempts at most; a pin named twice has its cell's clock net removed too. The retry
# used to run the router again in the same session, where the second attempt started its first
# pass from the first one's 1,558 markers and ended it at 3,513 (the 5 ps repair of the first
# pass), so each attempt now starts from the written database.
set ::eco_route_dir [file dirname [file normalize [info script]]]
proc eco_detailed_route {stage drc_report antenna_report} {
  set block [ord::get_db_block]
  set build $::env(BUILD_DIR)
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  set named [dict create]
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report $build/$stage.odb
    set unrouted $build/${stage}_unrouted.odb
    write_db $unrouted
    set log $build/logs/${stage}_route_$attempt.log
    set code [catch {exec env ECO_ROUTE_IN=$unrouted ECO_ROUTE_OUT=$build/$stage.odb \
        ECO_ROUTE_DRC=$drc_report ECO_ROUTE_ANTENNAS=$antenna_report \
        openroad -no_init -no_splash -exit -threads $threads \
        [file join $::eco_route_dir eco_detail_route.tcl] > $log 2>@1} message]
    file delete $unrouted
    set file [open $log]
    set output [read $file]
    close $file
    foreach line [split $output \n] {
      if {[regexp {^(eco detailed route|\s*Completing 100|\[INFO DRT-0199\]|\[ERROR)} $line]} {
        puts $line
      }
    }
    if {!$code && [file exists $build/$stage.odb]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 3 || ![llength $pins]} {
      error "the detailed route of attempt $attempt failed, see $log"
    }

    set removed 0
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 on $pin, whose cell is not in the database"
      }
      set types {POWER GROUND CLOCK}
      if {[dict exists $named $pin]} {
        set types {POWER GROUND}
      }
      dict set named $pin 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in $types} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr removed
        }
      }
    }
    puts "eco route: DRT-1231 on [expr {[llength $pins] / 2}] pins in attempt $attempt,\
      $removed wires of their cells' nets removed"
    global_route -congestion_iterations 50 -verbose
  }
}

# state of the database before a repair: each cell's master and origin, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  return $cells
}
proc eco_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# A cell's layout: its master's name without the threshold-voltage flavour. ASAP7's L, R and
# SL flavours of a cell share one layout, so a swap between them moves no pin shape, and the
# cell's nets keep their wires (as in the Vt stage, flow/eco_vt_swap.tcl). In the full
# configuration's trial of padding, four scan flops swapped by the setup repair had put four
# leaf clock nets of 20 to 30 flops each among the nets to route again.
proc layout_of {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} layout
  return $layout
}

# Legalizes the new and resized cells only. Every cell that kept its layout is locked, so that
# the placer moves no routed neighbour. The others are padded by ECO_PADDING sites (default 1)
# on each side: unpadded, the full configuration's repair at 5 ps put them hard against routed
# neighbours, and its detailed route ended with 320 M1 spacing markers that routing from M2 up
# can't mend (runs/echo_validator_full/first_pass.rst). set_placement_padding looks cells up by
# name, which the escaped names of the cloned registers defeat, so the padding is set on the
# database's instances.
proc load_group {inst} {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] ne "NULL"} {
        return [[$load getInst] getGroup]
      }
    }
  }
  return NULL
}

proc near_fence {block inst padding} {
  set box [$inst getBBox]
  set reach [expr {($padding + 1) * [[[$inst getMaster] getSite] getWidth]}]
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      if {[$box xMax] + $reach > [$fence xMin] && [$box xMin] - $reach < [$fence xMax]
          && [$box yMax] > [$fence yMin] && [$box yMin] < [$fence yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc eco_legalize {block cells_before} {
  set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 1}]
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [layout_of [lindex [dict get $cells_before $name] 0]]
        eq [layout_of [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend padded $inst
    }
  }
  # fences
  # A new cell on a path into a fenced flop joins that flop's group, as a hold delay cell on a
  # pass-through flop's D does. The legalizer keeps every other cell off a fence, and a padded
  # cell next to one stops it with signal 11 in its padding check instead of a refusal (the
  # full configuration's fix stage at 9637002), so a cell left outside every group within
  # its padding of a fence is legalized unpadded.
  set joined 1
  while {$joined} {
    set joined 0
    foreach inst $padded {
      if {[$inst getGroup] ne "NULL"} continue
      set group [load_group $inst]
      if {$group ne "NULL"} {
        $group addInst $inst
        incr joined
      }
    }
  }
  set unpadded {}
  foreach inst $padded {
    if {[$inst getGroup] eq "NULL" && [near_fence $block $inst $padding]} {
      lappend unpadded $inst
    } else {
      dpl::set_padding_inst $inst $padding $padding
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  puts "eco legalization: [llength $padded] cells placed, [llength $unpadded] of them without padding\
    beside a fence, the others with $padding sites; [llength $locked] locked"
  check_placement -verbose
}

# The cells that are new, changed layout or moved, and the nets to route again: those of these
# cells and those whose pins changed. Returns {cells nets}.
proc eco_changes {block cells_before nets_before} {
  set cells {}
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master origin
      if {[layout_of $master] eq [layout_of [[$inst getMaster] getName]]
          && $origin eq [$inst getOrigin]} continue
    }
    lappend cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set dirty $name 1
    }
  }
  return [list $cells [dict keys $dirty]]
}

# the changed cells and nets, for reading the stage afterwards
proc eco_write_changes {file block cells nets} {
  set out [open $file w]
  foreach name [lsort $cells] {
    puts $out "cell $name [[[$block findInst $name] getMaster] getName]"
  }
  foreach name [lsort $nets] {
    puts $out "net $name"
  }
  close $out
}

# Removes the wires of the nets to route again and prints what changed. Routing the
# neighbours' nets again as well (ECO_NEIGHBOR_BLOAT, in um) is left off: at 0.3 um on release
# 1.0's routed database it added 2,977 nets to the 579 changed ones and the first pass ended
# with 4,641 violations instead of 895. Returns the number of nets to route again.
proc eco_remove_wires {block cells nets label} {
  set dirty [dict create]
  foreach name $nets {
    dict set dirty $name 1
  }
  set bloat [expr {[info exists ::env(ECO_NEIGHBOR_BLOAT)] ? $::env(ECO_NEIGHBOR_BLOAT) : 0}]
  if {$bloat > 0} {
    foreach name [neighbor_nets $block $cells $bloat] {
      dict set dirty $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$label: [llength $cells] cells new, resized or moved; [llength $nets] nets changed and\
    [expr {[dict size $dirty] - [llength $nets]}] nets around them to route again ($destroyed wires removed)"
  return [dict size $dirty]
}

# The clock tree stage puts a non-default rule of double spacing on the upper clock nets (257
# nets in the full configuration), with the default rule kept at the pins (TAPER). Read back
# from the routed database, the router finds about 470 spacing markers on M1 and M2 at those
# tapers, on wires that it had left clean: routing one resized gate again on the first pass's
# database ended its first pass with 496 violations, and 6 with the rule taken off
# (runs/echo_validator_full/second_pass.rst). So the rule is taken off before a repair stage
# routes. The kept clock wires keep their double-spaced geometry; a clock net that a repair
# routes again is routed at the default spacing. Returns the number of nets.
proc eco_default_rules {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "eco route: non-default rule taken off $count nets"
  return $count
}
