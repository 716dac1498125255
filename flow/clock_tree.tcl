source [file join [file dirname [info script]] load.tcl]

# corners
define_corners slow fast typical
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
foreach file [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] {
  read_liberty -corner typical $file
}
read_db $build/3_3_detail_place.odb
read_constraints

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, so M5's
# 19 ohm/um is the closer estimate, and a tree sized for the stock value gets too deep.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well before the registers,
# so the SRAM pins leave the tree here and get their buffer after it.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# SRAM clock buffers
# Each bank's clock gate is a sink of the register tree and drives one strong buffer placed
# in the channel beside the SRAM's clock pin, to keep the 25 fF pin off a shared leaf.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {inst gated_net} $sram_clocks {
  set name [$gated_net getName]
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  set sram_net [odb::dbNet_create $block ${name}_sram]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $sram_net
  set pin [$inst findITerm clk]
  $pin connect $sram_net

  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [$pin_box yMin]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [dbu 3]}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu 2]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# timing after the tree
# Port delays count from the registers' mean clock arrival, so the SDC is read again now
# that the tree exists. Reading it also restores the platform's wire values.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_paths $reports/cts_before_repair_paths.rpt 3

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin 5
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/4_1_cts.odb

# reports
estimate_parasitics -placement
report_paths $reports/cts_paths.rpt 3
report_vt_mix $reports/cts_vt.rpt
report_design_area
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# clock pin slew
# The property gives the worst of the loaded corners, which is the slow one.
set out [open $reports/cts_clock_slew.rpt w]
set worst 0
set worst_pin ""
set sinks [concat [all_registers -clock_pins] [get_pins -hierarchical */clk]]
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "worst clock pin slew %.1f ps at %s, over %d pins" $worst $worst_pin [llength $sinks]]
foreach pin [get_pins -hierarchical */clk] {
  puts $out [format "%-60s slew %.1f ps arrival %.1f ps" [get_full_name $pin] \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}
close $out

# port register arrivals
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^scan_(en|mode)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 5000] {
  dict set port_registers [get_full_name [get_cells -of_objects [$path_end pin]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000] {
  set start [[[$path_end path] start_path] pin]
  dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
}
lassign [::clock_arrival::measure clk] name latencies means
set out [open $reports/cts_port_skew.rpt w]
dict for {corner mean} $means {
  set spread 0
  set count 0
  dict for {pin corners} $latencies {
    set cell [get_full_name [$pin instance]]
    if {![dict exists $port_registers $cell] || ![dict exists $corners $corner]} continue
    set spread [expr {max($spread, abs([dict get $corners $corner] - $mean))}]
    incr count
  }
  puts $out [format "%-8s mean arrival %.1f ps, %d port registers, largest offset %.1f ps" \
    $corner [expr {$mean * 1e12}] $count [expr {$spread * 1e12}]]
}
close $out
