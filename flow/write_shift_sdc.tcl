source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN_NAME)
set views $build/views
file mkdir $views

read_libraries
read_db $build/6_final.odb

# parasitics
# Port budgets count from the register nearest the mean clock arrival, which is chosen when
# the SDC is read, so the extracted parasitics come first, as for the functional view.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $views/$design.spef
if {![file exists $spef]} {
  puts "FAIL  no parasitics at $spef"
  exit 1
}
read_spef $spef
# constraints of the shift mode
# A session holds one set of constraints, so this mode is written in a session of its own.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
write_sdc -no_timestamp $views/${design}_shift.sdc
puts "shift constraints: $views/${design}_shift.sdc"
