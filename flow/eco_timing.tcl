source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Timing repair on the routed database (engineering change order)
#
# The routed database is extracted in a session of its own, since extraction drops the
# router's patches from the database in memory. This session reads that database again with
# the extracted parasitics, repairs setup and then hold at both corners, legalizes only the
# new and resized cells, removes the wires of every net whose pins changed or moved, routes
# those nets globally and in detail, and fails on any router violation that remains.

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set input $build/5_2_detail_route.odb
set spef $build/5_3_eco_timing_input.spef
file delete $spef
set extract_log $build/logs/5_3_eco_timing_extract.log
if {[catch {exec env EXTRACT_ODB=$input EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
      -threads $threads [file join [file dirname [info script]] extract.tcl] > $extract_log 2>@1}]
    || ![file exists $spef]} {
  error "extraction of the routed database failed, see $extract_log"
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

# The port budgets count from the register nearest the clock's mean arrival, which the
# constraints pick when they are read (constraints/interfaces.sdc). So they are read on the
# extracted clock tree, as in the fix stage and sign-off, and the parasitics once more after
# them, since a port load set after them is timed wrongly until they are read again.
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

# the same layers and adjustments as the global route, for the nets routed again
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
report_slack $reports/eco_timing_before_slack.rpt
report_paths $reports/eco_timing_before_paths.rpt 3

# state before the repair (flow/eco_route.tcl)
set cells_before [eco_cells $block]
set nets_before [eco_nets $block]

# parasitics of the changed nets
# A global route on the routed database routes no net, since every net has its wires, and the
# guides kept from detailed routing don't reach every pin of some nets: with global-route
# parasitics the resizer stopped in buffering (RSZ-0074, "found route to 1 pins, expected
# 19"). The resizer estimates the nets that it changes from placement instead, with the wire
# values scaled by the ratio of extracted to estimated capacitance on the nets of the 300
# worst paths, and every other net keeps its extracted parasitics.
proc wire_capacitance {nets} {
  set total 0.0
  foreach net $nets {
    tee -quiet -variable text [list report_net -digits 3 $net]
    if {[regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
      set total [expr {$total + $cap}]
    }
  }
  return $total
}
set path_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {$pin eq "NULL" || [get_property $pin is_port]} continue
    if {[catch {get_full_name [get_nets -of_objects $pin]} name]} continue
    dict set path_nets $name 1
  }
}
set path_nets [dict keys $path_nets]
set extracted [wire_capacitance $path_nets]
estimate_parasitics -placement
set estimated [wire_capacitance $path_nets]
set wire_scale [expr {max(1.0, $extracted / $estimated)}]
puts [format "wire scale %.3f over %d nets (%.1f fF extracted, %.1f fF estimated)" \
  $wire_scale [llength $path_nets] $extracted $estimated]
scale_signal_wires $wire_scale
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}
report_slack $reports/eco_timing_spef_slack.rpt

# repair_timing switches to detailed-routing parasitics on a routed database, and then
# builds each changed net from global routes, which this database doesn't have: it crashed
# in buffer removal (signal 11 in grt::GlobalRouter::getPinGridPositions). The repair runs
# with the routed test answering no, so that the placement estimates stand.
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

# repair
# The changed nets are estimated, not extracted, so slew, capacitance and setup are repaired
# to a margin.
set setup_margin 10
repair_design -slew_margin 10 -cap_margin 10
on_placement_estimates {
  # Buffer removal is skipped, because it changes routed nets that need no repair, and in
  # release 1.0 it took the port buffer off scan_in[7], which the fix stage had to put back.
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
}
report_slack $reports/eco_timing_repaired_slack.rpt
global_connect

# legalization of the new and resized cells only, and the nets to route again
# (flow/eco_route.tcl)
eco_legalize $block $cells_before
lassign [eco_changes $block $cells_before $nets_before] changed_cells changed_nets
eco_write_changes $reports/eco_timing_changes.txt $block $changed_cells $changed_nets
set to_route [eco_remove_wires $block $changed_cells $changed_nets eco]

# With nothing to route again the routed database stands, and the router's passes over the
# whole die are not run.
if {$to_route > 0} {
  # The global router takes only the nets without wires; the detailed route writes the stage's
  # database if it is clean (flow/eco_route.tcl).
  eco_default_rules $block
  global_route -congestion_iterations 50 -verbose
  eco_detailed_route 5_3_eco_timing $reports/eco_timing_drc.rpt $reports/eco_timing_antennas.rpt
} else {
  puts "eco: no net to route again, routing kept"
  check_antennas -report_file $reports/eco_timing_antennas.rpt
  write_db $build/5_3_eco_timing.odb
}

# timing after the repair, with the changed nets on global-route estimates
report_slack $reports/eco_timing_slack.rpt
report_paths $reports/eco_timing_paths.rpt 3
report_vt_mix $reports/eco_timing_vt.rpt
