source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN_NAME)
set views $build/views
file mkdir $views

# The hand-off view by default; the timing repair on the routed database names its own
# database and parasitics file.
set odb $build/6_final.odb
set spef $views/$design.spef
if {[info exists ::env(EXTRACT_ODB)]} {
  set odb $::env(EXTRACT_ODB)
  set spef $::env(EXTRACT_SPEF)
}

read_libraries
read_db $odb
set block [ord::get_db_block]

# routed database only
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  puts "FAIL  [llength $unrouted] signal nets have no wire, for example [lrange $unrouted 0 2]"
  exit 1
}

# extraction
# Extraction drops the router's patches from the database in memory, so this session never
# writes the database. The SPEF is written under a temporary name and renamed when complete.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef.partial
if {![file exists $spef.partial] || ![file size $spef.partial]} {
  puts "FAIL  extraction wrote no parasitics"
  exit 1
}
file rename -force $spef.partial $spef
puts "parasitics: $spef"
