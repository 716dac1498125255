source [file join [file dirname [info script]] load.tcl]

load_stage 2_6_pdn

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# new buffers
global_connect

estimate_parasitics -placement
report_paths $reports/global_place_paths.rpt 3
report_design_area

write_db $build/3_1_global_place.odb
