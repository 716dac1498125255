source [file join [file dirname [info script]] load.tcl]

load_stage 3_2_clone
estimate_parasitics -placement

# ports
# buffer_ports skips inputs held by case analysis, so scan_en gets its buffer by hand
buffer_ports
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_input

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
