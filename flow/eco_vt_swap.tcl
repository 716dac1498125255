source [file join [file dirname [info script]] load.tcl]

# parasitics of the repaired database
# The setup paths that still miss after the repairs' detailed routes are mended by swapping
# cells to a faster flavour only. A cell's flavours share its outline and pins, so no wire
# changes, which the stage checks below.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set input $build/5_4_eco_fix.odb
set spef $build/5_5_vt_swap_input.spef
file delete $spef
set extract_log $build/logs/5_5_vt_swap_extract.log
if {[catch {exec env EXTRACT_ODB=$input EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
      -threads $threads [file join [file dirname [info script]] extract.tcl] > $extract_log 2>@1}]
    || ![file exists $spef]} {
  error "extraction of the repaired database failed, see $extract_log"
}

# corners
define_corners slow fast typical
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
foreach file [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] {
  read_liberty -corner typical $file
}
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
# The port budgets count from the register nearest the clock's mean arrival, which the
# constraints pick when they are read (constraints/interfaces.sdc). Read before the extracted
# parasitics, they gave this stage +281.0 ps of setup at FF in the full configuration's second
# pass, where sign-off read +323.1 ps on the final database and the fix stage +323.0 ps on the
# same wires (runs/echo_validator_full/second_pass.rst). As in the fix stage, they are read on
# the extracted clock tree, and the parasitics once more after them (read_parasitics below).
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}
read_constraints
read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
free_scan_enable
set_propagated_clock [all_clocks]

proc report_slack {file} {
  set out [open $file w]
  foreach corner {slow fast typical} {
    set scene [sta::find_scene $corner]
    puts $out [format "%-8s setup %7.1f ps (TNS %9.1f ps)  hold %7.1f ps (TNS %9.1f ps)" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  close $out
  puts [exec cat $file]
}

# The swaps are made here rather than by repair_timing: the resizer estimates again every net
# it touches, from global routes that a routed database doesn't have, and with placement
# estimates in their place it read +5 ps where the extracted wires gave -66 ps. A swap
# changes no wire, so the extracted values stand and are read again after each round.
proc read_parasitics {} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::spef
  }
}
read_parasitics
report_slack $reports/vt_swap_before_slack.rpt
report_paths $reports/vt_swap_before_paths.rpt 3

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [$inst getMaster] [$inst getOrigin] [$inst getOrient]]
}

# rounds of swaps on the failing paths
# Every cell of the data path, the launching flop included, goes to SLVT, unless its output
# has less than 10 ps of hold slack.
set setup_margin 5
set hold_guard 10
set db [ord::get_db]
set swapped_names [dict create]
set kept_for_hold [dict create]
for {set round 1} {$round <= 24} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $paths]} break
  # the pins are gathered before any query, since a slack query drops the found paths
  set path_pins [dict create]
  foreach path_end $paths {
    set path [$path_end path]
    set start [[$path start_path] pin]
    # the pins run from the endpoint back to the launching flop's output, then the clock's
    foreach pin [$path pins] {
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        dict set path_pins $pin 1
      }
      if {$pin eq $start} break
    }
  }
  set candidates [dict create]
  foreach pin [dict keys $path_pins] {
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {[dict exists $candidates $name] || [dict exists $swapped_names $name]} continue
    set hold_slack [get_property $pin slack_min]
    if {[string is double -strict $hold_slack] && $hold_slack < $hold_guard} {
      dict set kept_for_hold $name 1
      continue
    }
    dict set candidates $name 1
  }
  set count 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} faster]} continue
    set faster_master [$db findMaster $faster]
    if {$faster_master eq "NULL"} continue
    $inst swapMaster $faster_master
    dict set swapped_names $name 1
    incr count
  }
  read_parasitics
  puts [format "vt swap round %d: %d paths under %d ps, %d cells swapped, setup %.1f ps" $round \
    [llength $paths] $setup_margin $count [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$count == 0} break
}
puts "vt swap: [dict size $kept_for_hold] cells on failing paths kept for their hold slack"

# rounds of swaps on the failing hold paths
# Cells of a path that misses hold at the fast corner go to RVT, the slowest flavour in use,
# where their outputs have more than 50 ps of setup slack.
set slower_names [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0]
  if {![llength $paths]} break
  set path_pins [dict create]
  foreach path_end $paths {
    set path [$path_end path]
    set start [[$path start_path] pin]
    foreach pin [$path pins] {
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        dict set path_pins $pin 1
      }
      if {$pin eq $start} break
    }
  }
  set count 0
  foreach pin [dict keys $path_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {[dict exists $slower_names $name]} continue
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack < 50} continue
    if {![regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_R} slower]} continue
    set slower_master [$db findMaster $slower]
    if {$slower_master eq "NULL"} continue
    $inst swapMaster $slower_master
    dict set slower_names $name 1
    incr count
  }
  read_parasitics
  puts [format "hold swap round %d: %d paths under 0 ps, %d cells slowed, hold %.1f ps" $round \
    [llength $paths] $count [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$count == 0} break
}

# clock of the chain ends
# Sign-off counts each clk chain's first and last flop among the port registers, since scan_in
# or scan_out reaches it, and bounds their clock arrival to 50 ps from the register mean at SS.
# Scan stitching picks the ends by place before the tree is built, so an end can sit on a long
# gated branch: in run reset_sync the first flop of chain 2 (u_peak_buffer.entry[43].value[1])
# was clocked 57.0 ps after the mean. Each end more than chain_end_aim after the mean at the slow
# corner gets the cells of its own branch, from the flop's clock driver up to and including its
# clock gate, swapped to SLVT one at a time, the nearest first, so that the fewest registers
# move. No cell above the gate is touched, since those serve other registers. The aim keeps
# 10 ps below sign-off's bound. A swap that takes the worst hold slack under
# chain_end_hold_floor, or the worst setup slack under zero, where it was not already, is
# undone and ends that branch.
set chain_end_aim 40
set chain_end_hold_floor 5
set chain_ends {}
set chains_report [open $reports/scan_chains.rpt]
# the names keep the database's escapes, so the fields are split as text, not as Tcl lists
foreach line [split [read $chains_report] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 7 && [lindex $fields 1] eq "clk"} {
    lappend chain_ends [lindex $fields 4] [lindex $fields 5]
  }
}
close $chains_report
if {![llength $chain_ends]} {
  error "no clk chain in $reports/scan_chains.rpt"
}
proc chain_end_offset {cell} {
  lassign [::clock_arrival::measure clk] name latencies means
  set clock_pin [get_full_name [get_pins $cell/CLK]]
  dict for {pin by_corner} $latencies {
    if {[get_full_name $pin] eq $clock_pin} {
      return [expr {([dict get $by_corner slow] - [dict get $means slow]) * 1e12}]
    }
  }
  error "chain end $cell: no clock arrival at $clock_pin"
}
proc clock_branch {cell} {
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  set branch {}
  set term [$inst findITerm CLK]
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell_inst [$driver getInst]
    lappend branch $cell_inst
    if {[string match ICG* [[$cell_inst getMaster] getName]]} break
    set term [$cell_inst findITerm A]
    if {$term eq "NULL"} break
  }
  if {![llength $branch] || ![string match ICG* [[[lindex $branch end] getMaster] getName]]} {
    return {}
  }
  return $branch
}
set chain_end_swaps 0
foreach cell $chain_ends {
  set offset [chain_end_offset $cell]
  if {$offset <= $chain_end_aim} continue
  set before $offset
  set branch [clock_branch $cell]
  foreach inst $branch {
    if {$offset <= $chain_end_aim} break
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} faster]} continue
    set faster_master [$db findMaster $faster]
    if {$faster_master eq "NULL"} continue
    set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
    $inst swapMaster $faster_master
    read_parasitics
    set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
    set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {($hold_after < $chain_end_hold_floor && $hold_after < $hold_before)
        || ($setup_after < 0 && $setup_after < $setup_before)} {
      $inst swapMaster $master
      read_parasitics
      puts [format "chain end %s: %s to %s undone (hold %.1f ps, setup %.1f ps)" $cell \
        [$master getName] $faster $hold_after $setup_after]
      break
    }
    incr chain_end_swaps
    set offset [chain_end_offset $cell]
    puts [format "chain end %s: %s %s to %s, %.1f ps after the mean at SS" $cell [$inst getName] \
      [$master getName] $faster $offset]
  }
  puts [format "chain end %s: %.1f ps after the mean at SS before, %.1f ps after, aim %d ps%s" \
    $cell $before $offset $chain_end_aim [expr {$offset > $chain_end_aim ? ", not reached" : ""}]]
}
puts "chain-end clock: [llength $chain_ends] chain ends, $chain_end_swaps clock cells swapped"

# every swap kept the cell's place, outline and pins
set swapped 0
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend problems "$name is new"
    continue
  }
  lassign [dict get $masters_before $name] master origin orient
  if {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
    lappend problems "$name moved"
  }
  set now [$inst getMaster]
  if {$now eq $master} continue
  incr swapped
  if {[$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]} {
    lappend problems "$name: [$master getName] -> [$now getName] changes the outline"
  }
  foreach mterm [$master getMTerms] {
    set other [$now findMTerm [$mterm getName]]
    if {$other eq "NULL" || [[$mterm getBBox] xMin] != [[$other getBBox] xMin]
        || [[$mterm getBBox] yMin] != [[$other getBBox] yMin]
        || [[$mterm getBBox] xMax] != [[$other getBBox] xMax]
        || [[$mterm getBBox] yMax] != [[$other getBBox] yMax]} {
      lappend problems "$name: pin [$mterm getName] differs in [$now getName]"
    }
  }
}
if {[dict size $masters_before] != [llength [$block getInsts]]} {
  lappend problems "[expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added or removed"
}
if {[llength $problems]} {
  error "the swap changed the layout: [lrange $problems 0 9]"
}
puts "vt swap: $swapped cells swapped, no cell moved, outlines and pins unchanged"

report_slack $reports/vt_swap_slack.rpt
report_paths $reports/vt_swap_paths.rpt 3
report_vt_mix $reports/vt_swap_vt.rpt

write_db $build/5_5_vt_swap.odb
