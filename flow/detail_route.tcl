source [file join [file dirname [info script]] load.tcl]

read_db $build/5_1_global_route.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock nets without the root rule (flow/detail_route.mk)
# The global route has already set room aside for their double spacing; the detailed router
# now keeps only the layer's own spacing to them.
if {$::env(PLAIN_CLOCK_NETS) ne "none"} {
  set plain 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach pattern $::env(PLAIN_CLOCK_NETS) {
      if {[string match $pattern [$net getName]]} {
        $net setNonDefaultRule NULL
        incr plain
        break
      }
    }
  }
  if {$plain == 0} {
    error "no net with a rule matches PLAIN_CLOCK_NETS ($::env(PLAIN_CLOCK_NETS))"
  }
  puts "detailed route: rule taken off $plain clock nets"
}

# A lower DETAILED_ROUTE_END_ITERATION (64 by default) ends a block that can't route clean sooner.
set arguments {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set drc_report $reports/detail_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$arguments

# remaining violations
# The router writes its last markers to the report, one "violation type" line each, and the
# stage fails on any of them. A missing report fails it too.
if {![file exists $drc_report]} {
  error "no DRC report from the router"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "detailed route: $violations violations"
if {$violations > 0} {
  error "$violations violations remain after detailed routing, see $drc_report"
}

check_antennas -report_file $reports/detail_route_antennas.rpt
if {![design_is_routed -verbose]} {
  error "nets left unrouted after detailed routing"
}

report_wire_length -detailed_route -summary
report_design_area

write_db $build/5_2_detail_route.odb
