source [file join [file dirname [info script]] load.tcl]

load_stage 3_2_clone
free_scan_enable
estimate_parasitics -placement

# ports
buffer_ports

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# A first pass stalls on the peak buffer's issue multiplexer at about -57 ps. A second pass
# over every violating endpoint, starting from the resized netlist, took it to -23 ps.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 20000

# new buffers
global_connect

estimate_parasitics -placement
report_paths $reports/repair_timing_paths.rpt 3
report_vt_mix $reports/repair_timing_vt.rpt
report_design_area

write_db $build/3_3_repair_timing.odb
