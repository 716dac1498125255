source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# parasitics of the repaired database
# Extraction drops the router's patches from the database in memory, so it runs in a session
# of its own and this one reads the database again.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
# rounds
# The stage repairs, routes, and then, in a session of its own, extracts its routed database
# and repairs again what is still under the margin, up to three rounds. In the full
# configuration a round's route moved an SRAM data input that had read +6.1 ps to +3.4 ps
# (runs/echo_validator_full/second_pass.rst). Round 1 reads the timing stage's database, the
# later ones the stage's own; each round's reports carry its number after the first, and its
# router logs carry it in every round.
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
set ::fix_round $round
set tag [expr {$round == 1 ? "eco_fix" : "eco_fix_round$round"}]
set input [expr {$round == 1 ? "$build/5_3_eco_timing.odb" : "$build/5_4_eco_fix.odb"}]
set spef $build/5_4_${tag}_input.spef
file delete $spef
set extract_log $build/logs/5_4_${tag}_extract.log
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
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.1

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

# Nets that the resizer changes are estimated from placement with the wire values fitted to
# the extraction (flow/layer_rc.tcl); every other net keeps its extracted parasitics.
#
# The port budgets count from the register nearest the clock's mean arrival, which the
# constraints pick when they are read (constraints/interfaces.sdc). Read before the extracted
# parasitics, as the other stages read them, they picked a register about 10 ps later than
# sign-off does, so hold on the paths from ports read 10 ps better here than in sign-off
# (the full configuration's first pass, runs/echo_validator_full/hold_spread.txt). Here the
# constraints are read on the extracted clock tree, and the parasitics once more after them,
# since a port load set after them is timed wrongly until they are read again.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
free_scan_enable
set_propagated_clock [all_clocks]
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}
report_slack $reports/${tag}_before_slack.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_before_electrical.rpt

set cells_before [eco_cells $block]
set nets_before [eco_nets $block]

# port buffers (flow/port_buffers.tcl)
# The global route stage buffers the ports; this catches a port whose buffer a later repair
# removed.
set buffered [buffer_input_ports $block]
puts "eco fix: buffers put on the ports [join $buffered {, }]"

# clock pin slew
# After the repair stage's detailed route one gated leaf read 60.1 ps of clock-pin slew at TT,
# over the 60 ps limit. The driver of every clock pin over 58 ps at SS (about 53 ps at TT) is
# sized up to the next cell of its family.
set clock_pins [concat [all_registers -clock_pins] [get_pins -hierarchical */clk]]
set slow_clock_drivers [dict create]
foreach pin $clock_pins {
  if {[get_property $pin slew_max] <= 58} continue
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set slow_clock_drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
  }
}
set db [ord::get_db]
foreach name [dict keys $slow_clock_drivers] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z]+)x(\S+?)_ASAP7_75t_(\w+)$} [$master getName] -> family size flavour]} {
    error "clock driver $name: [$master getName] is not a sized cell"
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set bigger {}
  foreach lib [$db getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${family}x\\S+_ASAP7_75t_${flavour}\$" [$candidate getName]]} continue
      if {[$candidate getWidth] <= [$master getWidth]} continue
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
      if {![llength [get_lib_cells -quiet */[$candidate getName]]]} continue
      lappend bigger [list [$candidate getWidth] $candidate]
    }
  }
  if {![llength $bigger]} {
    error "clock driver $name: no larger cell than [$master getName]"
  }
  set next [lindex [lsort -integer -index 0 $bigger] 0 1]
  puts "eco fix: clock driver $name sized from [$master getName] to [$next getName]"
  $inst swapMaster $next
}

# slew, capacitance and hold
proc on_placement_estimates {body} {
  rename ::design_is_routed ::design_is_routed_saved
  proc ::design_is_routed {args} {
    return 0
  }
  set code [catch {uplevel 1 $body} result options]
  rename ::design_is_routed {}
  rename ::design_is_routed_saved ::design_is_routed
  return -options $options $result
}
# hold delay cells at the endpoints
# repair_timing puts its hold buffers where it finds room on the path and judges them on
# placement estimates of every net that it touches. In the full configuration's second pass
# it read an SRAM's write enable at +9.9 ps after its repair, while the extraction after the
# route read it at +2.0 ps as before (runs/echo_validator_full/second_pass.rst). So, first,
# each endpoint that the extraction reads under the margin, with at least 60 ps of setup
# slack, gets a hold delay cell of its own at its pin, which only the new short net and the
# driver's net, now ending at that cell, can make the estimates misjudge. The cell is the
# smallest of HB1 to HB4 that brings the endpoint to the margin, and is kept smaller while
# the endpoint's setup slack would fall under 20 ps. What is left goes to repair_timing.
proc hold_delay_cells {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
  set pins {}
  foreach path_end $ends {
    lappend pins [$path_end pin]
  }
  set count 0
  set left 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup > 1e6} {
      set setup 1e6
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$setup < 60 || $iterm eq "NULL"} {
      puts [format "hold delay cell: %s left to the repair at %.1f ps, setup slack %.1f ps" \
        $name $hold $setup]
      incr left
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    incr count
    set buffer hold_delay_${::fix_round}_$count
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $sizes 0]] 0] \
      -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name hold_delay_net_${::fix_round}_$count
    set inst [$block findInst $buffer]
    set chosen [lindex $sizes 0]
    foreach size [lrange $sizes 1 end] {
      if {[get_property $pin slack_min] >= $margin} break
      set before [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster $size]
      if {[get_property $pin slack_max] < 20} {
        $inst swapMaster $before
        break
      }
      set chosen $size
    }
    puts [format "hold delay cell: %s from %.1f to %.1f ps, setup slack %.1f to %.1f ps: %s %s" \
      $name $hold [get_property $pin slack_min] $setup [get_property $pin slack_max] \
      $chosen $buffer]
  }
  puts [format "hold delay cells: %d endpoints under %s ps, %d cells, %d left to the repair; hold %.1f ps, setup %.1f ps" \
    [llength $pins] $margin $count $left [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

repair_design -slew_margin 15 -cap_margin 10
on_placement_estimates {
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  hold_delay_cells $::env(FIX_HOLD_MARGIN)
  # The timing stage repaired hold to its margin on estimated parasitics. Here, on the
  # extraction, the margin is the fix stage's own (flow/fix_repair.mk), set from the spread
  # between the flow's extraction and sign-off's.
  repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN)
  set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
}
global_connect
report_slack $reports/${tag}_repaired_slack.rpt

# legalization of the new and resized cells only, and the nets to route again
# (flow/eco_route.tcl)
eco_legalize $block $cells_before
lassign [eco_changes $block $cells_before $nets_before] changed_cells changed_nets
eco_write_changes $reports/${tag}_changes.txt $block $changed_cells $changed_nets
set to_route [eco_remove_wires $block $changed_cells $changed_nets "eco fix"]

# With nothing changed the routed database stands, and the router's passes over the whole die
# are not run.
if {$to_route > 0} {
  # The global router takes only the nets without wires; the detailed route writes the stage's
  # database if it is clean (flow/eco_route.tcl).
  eco_default_rules $block
  global_route -congestion_iterations 50 -verbose
  eco_detailed_route 5_4_eco_fix $reports/${tag}_drc.rpt $reports/${tag}_antennas.rpt
} else {
  puts "eco fix: no cell or net changed, routing kept"
  check_antennas -report_file $reports/${tag}_antennas.rpt
  write_db $build/5_4_eco_fix.odb
}

# the next round, on this round's routed database, when this one routed anything
# The router's logs of this round are kept under the round's number.
if {$to_route > 0} {
  foreach log [glob -nocomplain $build/logs/5_4_eco_fix_route_*.log] {
    file rename -force $log [string map [list 5_4_eco_fix_route_ 5_4_eco_fix_round${round}_route_] $log]
  }
}
if {$to_route > 0 && $round < 3} {
  set next [expr {$round + 1}]
  set next_log $build/logs/5_4_eco_fix_round$next.log
  puts "eco fix: round $next, see $next_log"
  if {[catch {exec env FIX_ROUND=$next openroad -no_init -no_splash -exit -threads $threads \
        [info script] > $next_log 2>@1} message]} {
    error "eco fix: round $next failed, see $next_log"
  }
  foreach line [split [exec cat $next_log] \n] {
    if {[regexp {^(eco fix|hold delay cells:|slow |fast |typical |eco detailed route)} $line]} {
      puts "round $next: $line"
    }
  }
} elseif {$to_route > 0} {
  puts "eco fix: round $round routed changes and is the last round"
}
