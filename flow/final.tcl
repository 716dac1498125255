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
read_db $build/6_1_fill.odb
set ::clock_tree_built 1
global_connect

# final views
# extract_parasitics drops the router's patches from the database, so the database and the
# DEF are written ahead of it.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/6_final.spef
}

# constraints on the extracted clock wires
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read, so they are read after the parasitics.
read_constraints
read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
set_propagated_clock [all_clocks]

# timing
report_paths $reports/final_paths.rpt 3
report_vt_mix $reports/final_vt.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set out [open $reports/final_slack.rpt w]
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
  > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt

# clock pin slew
# The property gives the worst of the loaded corners, which is the slow one.
set worst 0
set worst_pin ""
set sinks [concat [all_registers -clock_pins] [get_pins -hierarchical */clk]]
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set out [open $reports/final_clock_slew.rpt w]
puts $out [format "worst clock pin slew %.1f ps at %s, over %d pins" $worst $worst_pin [llength $sinks]]
close $out

# antennas
# The technology LEF has no antenna rules, so this finds nothing on ASAP7, but it runs.
check_antennas -report_file $reports/final_antennas.rpt

# power grid
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so they get the
# extraction rules' sheet resistance first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# This is the grid fed over all its M9 straps, with the tool's default activity, so it shows
# the grid's own drop and not the workload's.
set_pdnsim_net_voltage -net VDD -voltage 0.70 -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typical
set ir_report $reports/final_ir.rpt
file delete $ir_report
foreach net {VDD VSS} {
  tee -file $ir_report -append [list analyze_power_grid -net $net -corner typical]
}
