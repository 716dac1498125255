set limit 30
set corners {slow fast typical}

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# inputs
foreach name {CHECK_ODB CHECK_SPEF SLOW_LIB_FILES FAST_LIB_FILES PROJECT_ROOT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "inputs: $name is not set"
  }
}
set odb $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]]
if {[dict get $libraries typical] eq [dict get $libraries slow]} {
  fail "inputs: no _SS_ library in SLOW_LIB_FILES to take the typical corner from"
}
set constraints [list $::env(PROJECT_ROOT)/constraints/func.sdc $::env(PROJECT_ROOT)/constraints/func_scan.sdc]
foreach file [concat $odb $spef {*}[dict values $libraries] $constraints] {
  if {![file isfile $file]} {
    fail "inputs: $file is missing"
  }
}

# corners
define_corners {*}$corners
dict for {corner files} $libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# functional mode on the extracted database
read_db $odb
set ::clock_tree_built 1
foreach file $constraints {
  read_sdc $file
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}

# parasitics
# The tree's dummy loads and the unused ports drive nothing, so they are never in the SPEF.
# Any other driver without parasitics means that the SPEF does not belong to this database.
set block [ord::get_db_block]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "parasitics: unannotated driver $name is not in the database"
  }
  if {[$pin is_top_level_port]} {
    set net [[$block findBTerm $name] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  } else {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  }
  if {$loads} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] loaded drivers without parasitics in $spef, first [lindex $unannotated 0]"
}

# port registers
# The scan ports have functional budgets too, but the chains' first and last flops need not
# sit near the pins, so they are left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^scan_(en|mode|in\[\d+\])$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out\[\d+\]$} [get_full_name $port]]} {
    lappend outputs $port
  }
}

set port_registers {}
set served {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000] {
  set pin [$path_end pin]
  if {[get_property $pin is_port]} continue
  set port [get_full_name [[[$path_end path] start_path] pin]]
  dict lappend port_registers [get_full_name [get_cells -of_objects $pin]] $port
  dict set served $port 1
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000] {
  set pin [[[$path_end path] start_path] pin]
  if {[get_property $pin is_port]} continue
  set port [get_full_name [$path_end pin]]
  dict lappend port_registers [get_full_name [get_cells -of_objects $pin]] $port
  dict set served $port 1
}
if {![dict size $port_registers]} {
  fail "port registers: no path from an input or to an output reaches a register"
}

set unserved {}
foreach port [concat $inputs $outputs] {
  if {![dict exists $served [get_full_name $port]]} {
    lappend unserved [get_full_name $port]
  }
}
if {[llength $unserved]} {
  puts "note  ports without a timed register: [join $unserved { }]"
}

# clock arrivals
lassign [::clock_arrival::measure clk] name latencies means
set arrivals {}
dict for {pin by_corner} $latencies {
  set cell [get_full_name [$pin instance]]
  if {[dict exists $port_registers $cell]} {
    dict set arrivals $cell $by_corner
  }
}

# Register port flops run on cfg_clk and serve the north edge only. A register off clk that
# serves a west or east pin cannot be measured, so it fails.
set die [$block getDieArea]
set other_clock 0
dict for {cell ports} $port_registers {
  if {[dict exists $arrivals $cell]} continue
  incr other_clock
  foreach port $ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
      fail "port registers: $cell of $port on the west or east edge has no arrival on clk"
    }
  }
}
if {$other_clock} {
  puts "note  $other_clock port registers off clk serve no west or east port and are not checked"
}

# offsets from the mean
set failed 0
foreach corner $corners {
  if {![dict exists $means $corner]} {
    puts "FAIL  $corner: no arrival of clk at this corner"
    set failed 1
    continue
  }
  set mean [expr {[dict get $means $corner] * 1e12}]
  set count 0
  set over 0
  set largest 0
  set largest_cell ""
  set missing {}
  dict for {cell by_corner} $arrivals {
    if {![dict exists $by_corner $corner]} {
      lappend missing $cell
      continue
    }
    set offset [expr {[dict get $by_corner $corner] * 1e12 - $mean}]
    incr count
    if {abs($offset) > $limit} {
      incr over
    }
    if {$largest_cell eq "" || abs($offset) > abs($largest)} {
      set largest $offset
      set largest_cell $cell
    }
  }
  set status [expr {$over || $count == 0 || [llength $missing] ? "FAIL" : "PASS"}]
  puts [format "%s  %-8s mean arrival %.1f ps, %d port registers, largest offset %+.1f ps at %s, %d over %d ps" \
    $status $corner $mean $count $largest $largest_cell $over $limit]
  if {[llength $missing]} {
    puts "FAIL  $corner: no arrival at [llength $missing] port registers, first [lindex $missing 0]"
  }
  if {$status eq "FAIL"} {
    set failed 1
  }
}
if {$failed} {
  exit 1
}
