source [file join [file dirname [info script]] load.tcl]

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
read_db $build/4_1_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
free_scan_enable
set_propagated_clock [all_clocks]

# port buffers (flow/port_buffers.tcl)
# The scan inputs, stitched after synthesis's port buffers, reach their chains' first flops
# directly until here.
source [file join [file dirname [info script]] port_buffers.tcl]
puts "global route: buffers put on the ports [join [buffer_input_ports $block] {, }]"
detailed_placement

# routing layers
# M8 and M9 carry the grid alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# layer adjustments
# The crowded rows are in the south, where the pass-through bus and the peak buffer's
# entries share the horizontal tracks. With 0.5 on M2, 0.4 on M3 and the clock held to M4
# and above, the router detoured short nets there up to seven times their length, and setup
# read -265 ps before repair. With 0.15 on M2 to M4, 0.1 above and the clock free to use M2
# and M3, it read -91 ps with no overflow.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.1

# final congestion table of one global_route run
proc route_and_report {file args} {
  tee -variable log [list global_route -verbose {*}$args]
  set table {}
  set inside 0
  foreach line [split $log \n] {
    if {[string match "*Final congestion report:*" $line]} {
      set table {}
      set inside 1
    } elseif {$inside} {
      lappend table $line
      if {[string match "Total *" $line]} {
        set inside 0
      }
    }
  }
  if {$table eq ""} {
    set table [list "no congestion table in the router's output"]
  }
  set out [open $file a]
  puts $out [join $table \n]
  puts $out ""
  close $out
}

set overflow_report $reports/global_route_overflow.rpt
file delete $overflow_report
route_and_report $overflow_report -congestion_report_file $reports/global_route_congestion.rpt

# The incremental router stopped on this netlist after repair_design and legalization, with a
# negative edge usage (GRT-0228 at usage 65535) after 18 minutes of congestion passes. The
# nets are routed afresh after each repair instead, which takes about five minutes.
estimate_parasitics -global_routing

# port budgets on the routed clock tree
# The port budgets count from the register nearest the clock's mean arrival, picked when the
# constraints are read (constraints/interfaces.sdc). Read before any parasitics, they picked
# a register whose clock arrives about 10 ps from sign-off's, and hold on the paths from ports
# read that much better in the flow (runs/echo_validator_full/hold_spread.txt). So they are
# read again here, on the routed clock tree, and the parasitics once more after them, since
# a port load set after the parasitics is timed wrongly until they are estimated again.
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_paths $reports/global_route_before_repair_paths.rpt 3

# electrical repair on the routed wires
# The slew margin (flow/preroute_repair.mk) covers most of the rise from these wires to the
# extraction of the routed database.
repair_design -slew_margin $::env(PREROUTE_SLEW_MARGIN)
detailed_placement

# setup and hold repair on scaled placement wires
# Timing repair on global-route parasitics ran over 20 minutes without a pass on this
# netlist. The routed wires of the 300 worst paths are compared with the placement estimate
# instead, the estimate's wire values are scaled by their ratio, and repair runs on that.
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
route_and_report $overflow_report \
  -congestion_report_file $reports/global_route_congestion_repair_design.rpt
estimate_parasitics -global_routing
set path_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {$pin eq "NULL" || [catch {get_full_name [get_nets -of_objects $pin]} name]} continue
    dict set path_nets $name 1
  }
}
set path_nets [dict keys $path_nets]
set routed [wire_capacitance $path_nets]
estimate_parasitics -placement
set estimated [wire_capacitance $path_nets]
set wire_scale [expr {max(1.0, $routed / $estimated)}]
puts [format "wire scale %.3f over %d nets (%.1f fF routed, %.1f fF estimated)" \
  $wire_scale [llength $path_nets] $routed $estimated]
scale_signal_wires $wire_scale
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Setup repair resized and removed buffers after the electrical repair, which left one
# 89-load net at 359 ps of slew against the 320 ps limit, so the electrical repair runs again.
repair_design -slew_margin $::env(PREROUTE_SLEW_MARGIN)
global_connect
detailed_placement

# hold repair on the routed wires
# Hold on placement estimates read up to 23 ps better than the extraction of the routed
# database at the 99th percentile, against 14 ps on global-route parasitics, since the clock
# tree's wires decide it (flow/preroute_repair.mk). The nets are routed afresh and hold is
# repaired on their parasitics, to the margin of flow/preroute_repair.mk.
route_and_report $overflow_report \
  -congestion_report_file $reports/global_route_congestion_repair_timing.rpt
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $::env(PREROUTE_HOLD_MARGIN)
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
global_connect
detailed_placement
route_and_report $overflow_report \
  -congestion_report_file $reports/global_route_congestion_repair_hold.rpt
check_placement -verbose

# antennas
# The technology LEF has no antenna rules and the library no diode, so there is nothing to
# repair. The check still runs, and any violation it reports stops the stage.
set antenna_violations [check_antennas -report_file $reports/global_route_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after global routing"
}

write_db $build/5_1_global_route.odb

# reports
estimate_parasitics -global_routing
report_paths $reports/global_route_paths.rpt 3
report_vt_mix $reports/global_route_vt.rpt
report_design_area
report_clock_skew -digits 1 > $reports/global_route_skew.rpt
report_wire_length -global_route -summary

set out [open $reports/global_route_slack.rpt w]
foreach corner {slow fast typical} {
  set scene [sta::find_scene $corner]
  puts $out [format "%-8s setup %7.1f ps (TNS %9.1f ps)  hold %7.1f ps (TNS %9.1f ps)" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $out
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

# congestion map
# The heat map is drawn by the GUI from this session's routing data, so it can't be made
# from the written database.
if {[ord::openroad_gui_compiled]} {
  if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
  }
  gui::show [list apply {{file} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 0.15 $file
  }} $reports/global_route_congestion.png] false
}
