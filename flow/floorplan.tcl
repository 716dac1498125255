source [file join [file dirname [info script]] load.tcl]

foreach file $::env(CELL_LEF_FILES) {
  read_lef $file
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# die size
# The outline was fixed at RTL freeze (see the specification, Floorplan) and is this
# stage's input; the utilization that it gives the synthesized cells is only reported.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set out [open $reports/floorplan.rpt w]
puts $out [format "cell area         %10.1f um2" $cell_area]
puts $out [format "die               %10.3f x %.3f um" $die_width $die_height]
puts $out [format "die aspect        %10.4f" [expr {$die_width / $die_height}]]
puts $out [format "core              %10.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
puts $out [format "utilization       %10.2f %%" [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]]
close $out

write_db $build/2_1_floorplan.odb
