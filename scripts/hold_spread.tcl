foreach name {CHECK_ODB CHECK_SPEF SIGNOFF_TSV FAST_LIB_FILES PROJECT_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  settings: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(SIGNOFF_TSV)] {
  if {![file exists $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}
set count [expr {[info exists ::env(HOLD_ENDPOINTS)] ? $::env(HOLD_ENDPOINTS) : 20}]

# the worst hold endpoints of sign-off's functional mode at FF
set rows {}
set file [open $::env(SIGNOFF_TSV)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min" || [lindex $fields 2] ne "hold"} continue
  if {[llength $fields] < 6 || ![string is double -strict [lindex $fields 4]]} {
    puts "FAIL  inputs: unreadable slack row: $line"
    exit 1
  }
  lappend rows [list [lindex $fields 4] [lindex $fields 5]]
}
close $file
if {[llength $rows] < $count} {
  puts "FAIL  inputs: [llength $rows] hold rows in $::env(SIGNOFF_TSV), fewer than $count"
  exit 1
}
set worst [dict create]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack pin
  if {![dict exists $worst $pin]} {
    dict set worst $pin $slack
  }
  if {[dict size $worst] == $count} break
}

# the same endpoints in the flow's own extraction, one corner loaded as in sign-off
foreach file $::env(FAST_LIB_FILES) {
  read_liberty $file
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
# The port budgets count from the register nearest the clock's mean arrival, picked when the
# constraints are read (constraints/interfaces.sdc), so they are read on the extracted clock
# tree, as in sign-off, and the parasitics once more after them. Read before the parasitics,
# they put the paths from ports about 10 ps better than sign-off on the full configuration's
# first pass.
read_spef $::env(CHECK_SPEF)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

puts [format "%-60s %9s %9s %9s" endpoint signoff_ps flow_ps diff_ps]
set spread 0.0
dict for {name slack} $worst {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts "FAIL  endpoint $name not found in the final database"
    exit 1
  }
  set flow [get_property $pin slack_min]
  if {![string is double -strict $flow]} {
    puts "FAIL  endpoint $name has no hold slack in the flow's timing"
    exit 1
  }
  set difference [expr {$flow - $slack * 1e3}]
  set spread [expr {max($spread, abs($difference))}]
  puts [format "%-60s %9.1f %9.1f %+9.1f" $name [expr {$slack * 1e3}] $flow $difference]
}
puts [format "largest difference %.1f ps over %d endpoints" $spread $count]
