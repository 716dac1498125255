# Hold at FF, setup at SS and pin slew of one database in one view of its parasitics, written
# per endpoint and per pin for scripts/estimate_spread.py, which compares two views.
#
#   make script SCRIPT=scripts/estimate_spread.tcl CONFIG=... with
#   SPREAD_VIEW  est: 5_1_global_route.odb on placement estimates, the signal wires scaled by
#                     SPREAD_WIRE_SCALE (the ratio that the global route stage printed)
#                grt: 5_1_global_route.odb routed globally again, on global-route parasitics
#                ext: 5_2_detail_route.odb on the extraction that the timing stage wrote
#                     (5_3_eco_timing_input.spef)
#   SPREAD_OUT   folder of the three tables hold_<view>.tsv, setup_<view>.tsv, slew_<view>.tsv
#
# Every view reads the scan ports' budgets (constraints/func_scan.sdc). Endpoints under 60 ps
# of hold and 40 ps of setup, and pins over 150 ps of slew, are written.
source $::env(PROJECT_ROOT)/flow/load.tcl
foreach name {SPREAD_VIEW SPREAD_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  settings: $name is not set"
    exit 1
  }
}
set view $::env(SPREAD_VIEW)
set outdir $::env(SPREAD_OUT)
file mkdir $outdir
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
set ::clock_tree_built 1
proc read_timing_constraints {} {
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
}
switch -- $view {
  est {
    if {![info exists ::env(SPREAD_WIRE_SCALE)]} {
      puts "FAIL  settings: SPREAD_WIRE_SCALE is not set"
      exit 1
    }
    read_db $build/5_1_global_route.odb
    read_constraints
    read_timing_constraints
    scale_signal_wires $::env(SPREAD_WIRE_SCALE)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    read_db $build/5_1_global_route.odb
    read_constraints
    read_timing_constraints
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment M2-M4 0.15
    set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.1
    global_route
    estimate_parasitics -global_routing
  }
  ext {
    set spef $build/5_3_eco_timing_input.spef
    if {![file exists $spef]} {
      puts "FAIL  inputs: $spef is missing"
      exit 1
    }
    read_db $build/5_2_detail_route.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
    foreach corner {slow fast typical} {
      read_spef -corner $corner $spef
    }
    read_timing_constraints
    foreach corner {slow fast typical} {
      read_spef -corner $corner $spef
    }
  }
  default {
    puts "FAIL  settings: SPREAD_VIEW is $view, not est, grt or ext"
    exit 1
  }
}
set out [open $outdir/hold_$view.tsv w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 60 -scenes fast] {
  puts $out [format "%s\t%.2f\t%s" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
    [get_full_name [[[$path_end path] start_path] pin]]]
}
close $out
set out [open $outdir/setup_$view.tsv w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 40 -scenes slow] {
  puts $out [format "%s\t%.2f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
close $out
set out [open $outdir/slew_$view.tsv w]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > 150} {
    puts $out [format "%s\t%.1f" [get_full_name $pin] $slew]
  }
}
close $out
puts "estimate spread: view $view written to $outdir"
