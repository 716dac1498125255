source [file join [file dirname [info script]] load.tcl]

load_stage 3_3_repair_timing

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_paths $reports/detail_place_paths.rpt 3
report_vt_mix $reports/detail_place_vt.rpt
report_design_area
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/detail_place_checks.rpt

write_db $build/3_4_detail_place.odb
