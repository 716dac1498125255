source [file join [file dirname [info script]] load.tcl]

# Constraints of the scan shift mode, as a view of their own
#
# A session holds one constraint set, so the shift mode is written in a session of its own.
# The port budgets count from the register nearest the mean clock arrival, which is chosen
# when the SDC is read, so the extracted parasitics come first, as for the functional view.

set design $::env(DESIGN_NAME)
set views $build/views
file mkdir $views

read_libraries
read_db $build/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $views/$design.spef
if {![file exists $spef]} {
  puts "FAIL  no parasitics at $spef"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
write_sdc -no_timestamp $views/${design}_shift.sdc
puts "shift constraints: $views/${design}_shift.sdc"
