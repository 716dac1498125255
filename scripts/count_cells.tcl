if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  inputs: CHECK_ODB is not set or missing"
  exit 1
}
read_db $::env(CHECK_ODB)

# standard cells, taps and fillers not counted
set cells 0
set taps 0
set fillers 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    incr macros
  } elseif {[string match TAPCELL* $name]} {
    incr taps
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fillers
  } else {
    incr cells
  }
}
puts "cells $cells taps $taps fillers $fillers macros $macros"
