source [file join [file dirname [info script]] load.tcl]

read_db $build/2_4_pins.odb

# rows end one halo short of every SRAM, which is the SRAM keep-out
set halo $::env(SRAM_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/2_5_tapcell.odb
