read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach tag {L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_def [file join [file dirname [info script]] fill_blocked.def]
write_db $::env(BUILD_DIR)/5_5_vt_swap.odb
