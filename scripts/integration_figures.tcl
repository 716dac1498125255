proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# inputs
foreach name {CHECK_ODB SLOW_LIB_FILES FAST_LIB_FILES PROJECT_ROOT PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "inputs: $name is not set"
  }
}
set odb $::env(CHECK_ODB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set chain_report [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) \
  : [file join [file dirname $odb] reports scan_chains.rpt]}]
set corners {slow typical fast}
set corner_names {slow SS typical TT fast FF}
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] \
  fast $::env(FAST_LIB_FILES)]
if {[dict get $libraries typical] eq [dict get $libraries slow]} {
  fail "inputs: no _SS_ library in SLOW_LIB_FILES to take the typical corner from"
}
set constraints [list $::env(PROJECT_ROOT)/constraints/func.sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc]
set files [concat $odb $chain_report {*}[dict values $libraries] $constraints]
if {$spef ne ""} {
  lappend files $spef
}
foreach file $files {
  if {![file isfile $file]} {
    fail "inputs: $file is missing"
  }
}

define_corners {*}$corners
dict for {corner names} $libraries {
  foreach file $names {
    read_liberty -corner $corner $file
  }
}
suppress_message STA 1212
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

puts "database    [file normalize $odb]"
puts "parasitics  [expr {$spef eq "" ? "placement estimate (no CHECK_SPEF)" : [file normalize $spef]}]"
puts "chains      [file normalize $chain_report]"
puts ""

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts "outline"
puts [format "  die   %.3f %.3f to %.3f %.3f um, %.3f x %.3f um, %.1f um2, aspect %.4f" \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] [expr {double([$die dx]) / [$die dy]}]]
puts [format "  core  %.3f %.3f to %.3f %.3f um, %.3f x %.3f um" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] [um [$core dx]] [um [$core dy]]]
puts ""

# signal pins by edge, layer and bus
# West and east pins are placed by their height, north and south pins by their x.
set groups [dict create]
set heights [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  if {$edge in {west east}} {
    set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  dict set heights $name [list $edge $position [um [$box getDX]] [um [$box getDY]] $layer]
  regsub {\[\d+\]$} $name {} bus
  dict lappend groups [list $edge $layer $bus] $position
}
if {[llength $unplaced]} {
  fail "pins: [llength $unplaced] signal ports without a pin shape, first [lindex $unplaced 0]"
}
if {![dict size $groups]} {
  fail "pins: no signal pin in $odb"
}

set edge_rank {north 0 west 1 east 2 south 3 inside 4}
set rows {}
dict for {key positions} $groups {
  set positions [lsort -real $positions]
  lappend rows [list {*}$key [llength $positions] [lindex $positions 0] [lindex $positions end] \
    [dict get $edge_rank [lindex $key 0]]]
}
set rows [lsort -integer -index 6 [lsort -real -index 4 $rows]]
puts "pins (um, centres along the edge: y on west and east, x on north)"
puts [format "  %-6s %-5s %-12s %5s %9s %9s" edge layer bus pins from to]
set totals [dict create]
foreach row $rows {
  lassign $row edge layer bus count first last
  puts [format "  %-6s %-5s %-12s %5d %9.3f %9.3f" $edge $layer $bus $count $first $last]
  dict incr totals "$edge $layer" $count
}
dict for {key count} $totals {
  puts [format "  total %-12s %5d" $key $count]
}
set shapes {}
dict for {name values} $heights {
  lassign $values edge position width height layer
  dict set shapes "$layer [format %.3f $width] x [format %.3f $height] um" 1
}
puts "  pin shapes: [join [dict keys $shapes] {, }]"
set inside [llength [lsearch -all -index 0 $rows inside]]
if {$inside} {
  fail "pins: $inside buses have pins off the die edges"
}
puts ""

# pass-through pairs
set pairs {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend pairs "pt_in_data\[$bit\]" "pt_out_data\[$bit\]"
}
lappend pairs pt_in_valid pt_out_valid
set largest 0.0
set largest_pair ""
set steps {}
set previous ""
set count 0
foreach {west east} $pairs {
  if {![dict exists $heights $west] || ![dict exists $heights $east]} {
    fail "pass-through: $west or $east is not a port"
  }
  lassign [dict get $heights $west] west_edge west_y
  lassign [dict get $heights $east] east_edge east_y
  if {$west_edge ne "west" || $east_edge ne "east"} {
    fail "pass-through: $west on the $west_edge edge, $east on the $east_edge edge"
  }
  set mismatch [expr {abs($west_y - $east_y)}]
  if {$largest_pair eq "" || $mismatch > $largest} {
    set largest $mismatch
    set largest_pair "$west $east"
  }
  if {$previous ne ""} {
    lappend steps [expr {$west_y - $previous}]
  }
  set previous $west_y
  incr count
}
set steps [lsort -real $steps]
lassign [dict get $heights pt_in_data\[0\]] edge lowest_west
lassign [dict get $heights pt_out_data\[0\]] edge lowest_east
lassign [dict get $heights pt_in_valid] edge highest_west
lassign [dict get $heights pt_out_valid] edge highest_east
puts "pass-through pairs"
puts [format "  %d pairs, pt_in_data\[0\] to pt_in_valid at y %.3f to %.3f um (west), pt_out_data\[0\] to pt_out_valid at y %.3f to %.3f um (east)" \
  $count $lowest_west $highest_west $lowest_east $highest_east]
puts [format "  step in bit order %.3f to %.3f um" [lindex $steps 0] [lindex $steps end]]
puts [format "  largest west-east mismatch %.3f um (%s)" $largest $largest_pair]

# West and east pins other than the pass-through that share a height would short if two
# instances abutted.
set west_spans {}
set east_spans {}
dict for {name values} $heights {
  lassign $values edge position width height
  if {[string match pt_* $name]} continue
  if {$edge eq "west"} {
    lappend west_spans [list $name [expr {$position - $height / 2}] [expr {$position + $height / 2}]]
  } elseif {$edge eq "east"} {
    lappend east_spans [list $name [expr {$position - $height / 2}] [expr {$position + $height / 2}]]
  }
}
set facing 0
set first_facing ""
foreach east $east_spans {
  lassign $east east_name east_low east_high
  foreach west $west_spans {
    lassign $west west_name west_low west_high
    if {$west_low < $east_high && $east_low < $west_high} {
      incr facing
      if {$first_facing eq ""} {
        set first_facing "$east_name faces $west_name"
      }
      break
    }
  }
}
puts "  other east pins at the height of a west pin: $facing[expr {$facing ? ", first $first_facing" : ""}]"
puts ""

# supply pins and straps on M8 and M9
puts "supplies on M8 and M9 (um)"
puts [format "  %-4s %-5s %-5s %-10s %6s %10s %9s %9s %9s" net layer kind direction shapes "width" first last span]
set supply_found 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "supplies: no net $name"
  }
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found [dict create]
  foreach box $pin_boxes {
    dict lappend found "[lindex $box 0] pin" [lrange $box 1 end]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni $pin_boxes} {
        dict lappend found "$layer strap" [lrange $shape 1 end]
      }
    }
  }
  foreach key [lsort [dict keys $found]] {
    lassign $key layer kind
    set boxes [dict get $found $key]
    set centres {}
    set widths {}
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x2 - $x1 < $y2 - $y1} {
        set direction vertical
        lappend centres [um [expr {($x1 + $x2) / 2}]]
        lappend widths [um [expr {$x2 - $x1}]]
        lappend spans "[format %.3f [um $y1]]-[format %.3f [um $y2]]"
      } else {
        set direction horizontal
        lappend centres [um [expr {($y1 + $y2) / 2}]]
        lappend widths [um [expr {$y2 - $y1}]]
        lappend spans "[format %.3f [um $x1]]-[format %.3f [um $x2]]"
      }
    }
    set centres [lsort -real $centres]
    set widths [lsort -unique -real $widths]
    set spans [lsort -unique $spans]
    puts [format "  %-4s %-5s %-5s %-10s %6d %10s %9.3f %9.3f %s" $name $layer $kind $direction [llength $boxes] \
      [join $widths /] [lindex $centres 0] [lindex $centres end] [join $spans /]]
    if {[llength $centres] > 1} {
      set pitches {}
      foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        lappend pitches [format %.3f [expr {$b - $a}]]
      }
      puts "       centres [join [lmap value $centres {format %.3f $value}] { }], pitch [join [lsort -unique -real $pitches] /]"
    }
    incr supply_found
  }
  if {![llength $pin_boxes]} {
    fail "supplies: $name has no pin shape"
  }
}
if {!$supply_found} {
  fail "supplies: no pin or strap on M8 or M9"
}
puts ""

# instances and cells
set by_type [dict create]
set macros [dict create]
set sequential 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr by_type [$master getType]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  } elseif {[$master isSequential]} {
    incr sequential
  }
  incr total
}
if {!$total} {
  fail "instances: none in $odb"
}
puts "instances"
puts [format "  %-16s %7d" total $total]
foreach type [lsort [dict keys $by_type]] {
  puts [format "  %-16s %7d" $type [dict get $by_type $type]]
}
dict for {name count} $macros {
  puts [format "  %-16s %7d" $name $count]
}
puts [format "  %-16s %7d" sequential $sequential]
puts ""

# scan chains
set file [open $chain_report]
set lines [split [read $file] \n]
close $file
if {![regexp {^chain domain length\M} [lindex $lines 0]]} {
  fail "chains: $chain_report does not start with the chain table header"
}
set chains {}
foreach line [lrange $lines 1 end] {
  if {[string trim $line] eq ""} break
  if {![regexp {^(\d+) (\S+) (\d+) (\S+) (\S+) (\S+)} $line -> chain domain length wire first last]} {
    fail "chains: line not understood: $line"
  }
  lappend chains [list $chain $domain $length $wire]
}
if {![llength $chains]} {
  fail "chains: no chain in $chain_report"
}
puts "scan chains"
puts [format "  %-5s %-8s %-10s %-11s %6s %9s" chain clock in out flops wire_um]
set flops 0
foreach chain $chains {
  lassign $chain index domain length wire
  puts [format "  %-5s %-8s %-10s %-11s %6d %9s" $index $domain "scan_in\[$index\]" "scan_out\[$index\]" $length $wire]
  incr flops $length
}
set summary [lsearch -inline -regexp $lines {^scan flops: \d+ on \d+ chains}]
if {![regexp {^scan flops: (\d+) on (\d+) chains} $summary -> reported_flops reported_chains]} {
  fail "chains: no summary line in $chain_report"
}
if {$reported_flops != $flops || $reported_chains != [llength $chains]} {
  fail "chains: table gives $flops flops on [llength $chains] chains, summary $summary"
}
puts "  $flops flops on [llength $chains] chains"
puts ""

# clock insertion delay
# Functional constraints with every corner's parasitics, as in the port-register check.
set ::clock_tree_built 1
foreach file $constraints {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  }
  if {$unannotated} {
    fail "parasitics: $unannotated loaded drivers without parasitics in $spef"
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  estimate_parasitics -placement
}

puts "clock insertion delay (ps, clock port to register clock pins, mean of early and late)"
puts [format "  %-8s %-6s %9s %9s %9s %9s %9s" clock corner registers mean min max range]
foreach clock {clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name latencies means
  if {![dict size $latencies]} {
    fail "clocks: no register arrival of $clock"
  }
  foreach corner $corners {
    if {![dict exists $means $corner]} {
      fail "clocks: no arrival of $clock at the $corner corner"
    }
    set values {}
    dict for {pin by_corner} $latencies {
      if {[dict exists $by_corner $corner]} {
        lappend values [expr {[dict get $by_corner $corner] * 1e12}]
      }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "  %-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock [dict get $corner_names $corner] [llength $values] \
      [expr {[dict get $means $corner] * 1e12}] $low $high [expr {$high - $low}]]
  }
}
