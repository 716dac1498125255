source [file join [file dirname [info script]] load.tcl]

# Detailed routing of a repair stage on the routed database, in a session of its own
# (eco_detailed_route in flow/eco_route.tcl). Reads ECO_ROUTE_IN, whose changed nets have no
# wires and have global-route guides, routes them, and writes ECO_ROUTE_OUT only if the router
# leaves no marker and no net unrouted. The markers go to ECO_ROUTE_DRC and the antenna check
# to ECO_ROUTE_ANTENNAS.
foreach name {ECO_ROUTE_IN ECO_ROUTE_OUT ECO_ROUTE_DRC ECO_ROUTE_ANTENNAS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(ECO_ROUTE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $::env(ECO_ROUTE_DRC)
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  error "no DRC report from the router"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco detailed route: $violations violations"
if {$violations > 0} {
  error "$violations violations remain after the detailed route, see $drc_report"
}
if {![design_is_routed -verbose]} {
  error "nets left unrouted after the detailed route"
}
check_antennas -report_file $::env(ECO_ROUTE_ANTENNAS)
report_design_area
report_wire_length -detailed_route -summary
write_db $::env(ECO_ROUTE_OUT)
