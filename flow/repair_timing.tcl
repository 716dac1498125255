source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_global_place
estimate_parasitics -placement

# ports
# buffer_ports skips inputs held by case analysis, so the scan controls get theirs by hand
buffer_ports
foreach name {scan_en scan_mode} {
  insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${name}_input
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# new buffers
global_connect

estimate_parasitics -placement
report_paths $reports/repair_timing_paths.rpt 3
report_vt_mix $reports/repair_timing_vt.rpt
report_design_area

write_db $build/3_2_repair_timing.odb
