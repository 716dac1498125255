source [file join [file dirname [info script]] load.tcl]

set failures 0
proc rule {name ok message} {
  if {$ok} {
    puts "PASS  $name"
  } else {
    puts "FAIL  $name: $message"
    incr ::failures
  }
}

# warnings and errors among captured log lines
proc complaints {text} {
  return [lsearch -all -inline -regexp [split $text \n] {\[(WARNING|ERROR) }]
}

read_libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# constraints that match nothing
utl::teeStringBegin
set status [catch {read_constraints} result]
set messages [complaints [utl::teeStringEnd]]
if {$status} {
  lappend messages $result
}
rule "constraints read cleanly" [expr {![llength $messages]}] [join $messages "; "]
if {[info exists ::env(CHECK_AFTER_CONSTRAINTS)]} {
  source $::env(CHECK_AFTER_CONSTRAINTS)
}

# unconstrained endpoints, unclocked registers and loops
# The reset synchronizers' first stages are reached only from the reset pins, whose
# set_max_delay times them in the path delay group, and check_setup lists them anyway. A
# listed endpoint passes only if a path of that group reaches it.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set text [utl::teeStringEnd]
set lines {}
set bounded {}
foreach line [lsearch -all -inline -regexp [split $text \n] {\S}] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin]} {
      utl::teeStringBegin
      report_checks -to $pin -path_delay max -format end
      set report [utl::teeStringEnd]
      if {[string match "*max_delay/setup group path delay*" $report]} {
        lappend bounded $name
        continue
      }
    }
  }
  lappend lines $line
}
set unbounded [lsearch -all -inline -regexp $lines {^\s}]
if {![llength $unbounded]} {
  set lines [lsearch -all -inline -not -regexp $lines {unconstrained endpoints\.$}]
}
rule "timing checks cover every endpoint ([llength $bounded] by a maximum delay alone)" \
  [expr {![llength $lines]}] [join [lrange $lines 0 9] "; "]

# macros
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  rule "$name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "status [$inst getPlacementStatus]"
  rule "$name inside the core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "outside the core"
  rule "$name on the manufacturing grid" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "off the grid"
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      rule "$name clear of other SRAMs" 0 "overlaps [$other getName]"
    }
  }
}

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne ($type eq "POWER" ? "VDD" : "VSS")} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule "every supply pin on VDD or VSS" [expr {![llength $loose]}] "[llength $loose] loose, for example [lrange $loose 0 2]"
# The grid reaches cells only on their rows, so global placement is legalized in this session
# first. The database is not written.
detailed_placement
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} result]
  set messages [complaints [utl::teeStringEnd]]
  rule "$net grid reaches every instance" [expr {!$status && ![llength $messages]}] "$result [join [lrange $messages 0 4] {; }]"
}

if {$failures} {
  puts "check_place: $failures rules broken"
  exit 1
}
puts "check_place: all rules hold"
