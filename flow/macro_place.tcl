source [file join [file dirname [info script]] load.tcl]

read_db $build/2_2_scan.odb
set block [ord::get_db_block]
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]

# banks
# Bank k of spectrum_store holds bank type k mod 4 (up positive, up negative, down positive,
# down negative) of buffer k / 4. A pair holds one type of both buffers: up pairs north, down
# pairs south, positive pairs west, negative pairs east.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> k]} {
    error "SRAM [$inst getName] is not in a spectrum_store bank"
  }
  dict set banks $k $inst
}
if {[dict size $banks] != 8} {
  error "found [dict size $banks] SRAM banks, not 8"
}

# Both SRAMs of a pair face their pins (the west edge in R0) into the shared channel, so the
# west one is mirrored. Rows start on a multiple of 2.16 um, where cell rows and M4 tracks
# both meet the SRAM's pin grid.
set master [[dict get $banks 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]
set pair_width [expr {2 * $sram_width + $::env(SRAM_CHANNEL)}]
set block_x [expr {$core_x + $::env(SRAM_BLOCK_X)}]
set block_y [expr {$core_y + $::env(SRAM_BLOCK_Y)}]

dict for {k inst} $banks {
  set type [expr {$k % 4}]
  set buffer [expr {$k / 4}]
  set column [expr {$type % 2}]
  set row [expr {$type < 2 ? 1 : 0}]
  set x [expr {$block_x + $column * ($pair_width + $::env(SRAM_PAIR_GAP))}]
  set y [expr {$block_y + $row * ($sram_height + $::env(SRAM_ROW_GAP))}]
  if {$buffer == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $sram_width + $::env(SRAM_CHANNEL)}]
    set orientation R0
  }
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set out [open $reports/macros.rpt w]
dict for {k inst} $banks {
  set box [$inst getBBox]
  puts $out [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $out

write_db $build/2_3_macros.odb
