source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN_NAME)
set views $build/views
file mkdir $views

# one corner a session
# With both corners loaded, the fast model took the slow corner's clock-to-output.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
switch -- $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
    set suffix ss
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
    set suffix ff
  }
  default {
    puts "FAIL  VIEW_CORNER must be slow or fast, not '$corner'"
    exit 1
  }
}
foreach file $libraries {
  read_liberty $file
}
read_db $build/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints without the port drivers
# The model counts the driving cell of the clock port into every arc, so it is built from a
# copy of the functional constraints without set_driving_cell. The SoC sets its own drivers.
set constraints $build/model_constraints
file mkdir $constraints
set dropped 0
foreach name {func.sdc interfaces.sdc} {
  set file [open $::env(PROJECT_ROOT)/constraints/$name]
  set lines [split [read $file] \n]
  close $file
  set out [open $constraints/$name w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $out
}
if {$dropped != 1} {
  puts "FAIL  expected one set_driving_cell line in the constraints, found $dropped"
  exit 1
}
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
write_sdc -no_timestamp $constraints/model_$suffix.sdc
set file [open $constraints/model_$suffix.sdc]
set applied [read $file]
close $file
if {[string match *set_driving_cell* $applied]} {
  puts "FAIL  the model's constraints still hold a driving cell"
  exit 1
}

# parasitics
# The SDC's port loads come first, so the extracted values are read after it.
set spef $views/$design.spef
if {[file exists $spef]} {
  puts "parasitics: $spef"
  read_spef $spef
} else {
  puts "parasitics: placement estimate, no $spef"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SRAM outputs off the port paths
# write_timing_model leaves out every set_timing_derate, so the model carries no on-chip
# variation. The SRAM's 10% can't be added at the SoC, so no path from or to a port may run
# through an SRAM's data output.
set sram_outputs [get_pins -hierarchical */rd_out*]
set through_sram [concat \
  [find_timing_paths -from [all_inputs] -through $sram_outputs -path_delay min_max] \
  [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay min_max]]
if {![llength $sram_outputs] || [llength $through_sram]} {
  puts "FAIL  [llength $sram_outputs] SRAM output pins, [llength $through_sram] port paths through them"
  exit 1
}

write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib
puts "model: $views/${design}_$suffix.lib"
