# detailed routing of the nets without wires
# On a routed block the router can stop with DRT-1231, a pin left without an access point by
# the new cells and wires, on a net that the repair did not touch (the full configuration's
# first pass: a scan flop's SE pin, 19 minutes into the first pass). The wires of every net
# on the named pins' cells are then removed as well, and both routers run again, three
# attempts at most.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    # The command is built as a list: in braces the report's name reached the router
    # unsubstituted, so the marker report was written to a file named "$drc_report" and the
    # stage failed on a missing report.
    set code [catch {tee -variable output [list detailed_route -output_drc $drc_report -verbose 1]} message]
    if {!$code} {
      return
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message] || ![info exists output]} {
      error $message
    }

    set removed 0
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error "DRT-1231 without a pin named in the router's output"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 on $pin, whose cell is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr removed
        }
      }
    }
    puts "eco route: DRT-1231 on [expr {[llength $pins] / 2}] pins in attempt $attempt,\
      $removed wires of their cells' nets removed"
    global_route -congestion_iterations 50 -verbose
  }
}
