source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN_NAME)
set views $build/views
file mkdir $views

read_libraries
read_db $build/6_final.odb
set block [ord::get_db_block]

# parasitics
# Port delays count from the register nearest the mean clock arrival, which is chosen when
# the SDC is read, so the parasitics come first, as in sign-off.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $views/$design.spef
if {[file exists $spef]} {
  puts "parasitics: $spef"
  read_spef $spef
} else {
  puts "parasitics: placement estimate, no $spef"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# constraints of the functional mode, with the scan ports' budgets
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc
write_sdc -no_timestamp $views/$design.sdc

# netlist without physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
write_verilog -remove_cells $physical_only $views/$design.v
puts "netlist: [expr {[llength [$block getInsts]] - $removed}] instances, $removed physical-only left out"

# abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# straps as the only obstructions on M8 and M9
# The writer covers every layer in use with one rectangle. M8 and M9 carry only the grid,
# and the SoC may route over the block between its straps, so those two layers get the
# strap shapes instead. The M9 straps are the supply pins and need no obstruction.
set straps [dict create M8 {} M9 {}]
foreach net [$block getNets] {
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {![dict exists $straps $layer]} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni $pin_boxes} {
        dict lappend straps $layer [lmap value $shape {format %.3f [um $value]}]
      }
    }
  }
}
set file [open $views/$design.lef]
set lines [split [read $file] \n]
close $file
set out [open $views/$design.lef w]
set in_obstructions 0
set layer ""
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [string trim $line] eq "END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {[dict exists $straps $layer]} {
      if {[llength [dict get $straps $layer]]} {
        puts $out $line
        foreach shape [dict get $straps $layer] {
          puts $out "     RECT  [join $shape] ;"
        }
      }
      continue
    }
  } elseif {$in_obstructions && [dict exists $straps $layer]} {
    continue
  }
  puts $out $line
}
close $out

# abstract against the die and the RTL
set failures 0
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - $::env(DIE_WIDTH)) > 0.001 || abs($die_height - $::env(DIE_HEIGHT)) > 0.001} {
  puts "FAIL  die is $die_width x $die_height um, not $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)"
  incr failures
}

set file [open $views/$design.lef]
set lef [read $file]
close $file
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> lef_width lef_height]} {
  puts "FAIL  no SIZE in $views/$design.lef"
  exit 1
}
if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
  puts "FAIL  LEF size $lef_width x $lef_height um, die $die_width x $die_height um"
  incr failures
}

# RTL port bits, from the ANSI header
set file [open $::env(PROJECT_ROOT)/rtl/$design.v]
set port_bits 0
set in_header 0
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp "^module $design\\M" $line]} {
    set in_header 1
  } elseif {$in_header && $line eq ");"} {
    break
  } elseif {$in_header && [regexp {^(input|output|inout)\M} $line]} {
    if {![regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+),?$} $line -> direction msb lsb name]} {
      puts "FAIL  RTL port line not understood: $line"
      exit 1
    }
    incr port_bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
  }
}
close $file
if {!$port_bits} {
  puts "FAIL  no ports of $design found in the RTL"
  exit 1
}

set lef_pins [llength [regexp -all -inline -line {^\s*USE\s+SIGNAL\s*;} $lef]]
if {$lef_pins != $port_bits} {
  puts "FAIL  LEF has $lef_pins signal pins, RTL $port_bits port bits"
  incr failures
}
puts [format "abstract: %.2f x %.2f um, %d signal pins, %d RTL port bits" $lef_width $lef_height $lef_pins $port_bits]
if {$failures} {
  exit 1
}
