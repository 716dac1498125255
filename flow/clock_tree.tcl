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
read_db $build/3_5_scan_chains.odb
read_constraints
free_scan_enable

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

# Obstruction-aware buffering moves the tree's leaf buffers off the SRAMs, up to 40 um from
# their sinks, which left 44 register clock pins over 60 ps of slew at the typical corner.
# Without it, and after legalization, no pin was over 60 ps at the slow corner.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -no_obstruction_aware -repair_clock_nets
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
free_scan_enable
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock balance
# The bank gates sit on the tree builder's macro tree, which balances them as if each drove
# a subtree. An SRAM pin therefore arrives up to 90 ps before or after the registers' mean.
# A late pin's gate moves up the tree one buffer at a time, then delay buffers ahead of the
# pin's buffer bring it to within 12 ps of the mean at the slow corner.
set register_mean [mean_clock_arrival clk slow]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
proc sram_offset {inst} {
  return [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $::register_mean}]
}

# Every round changes each unbalanced bank by one step, so the parasitics are estimated
# once a round.
dict for {inst gated_net} $sram_clocks {
  dict set moves $inst 0
  dict set delays $inst 0
}
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  dict for {inst gated_net} $sram_clocks {
    set offset [sram_offset $inst]
    if {$offset > 12} {
      set gate_clock [[[$gated_net getFirstOutput] getInst] findITerm CLK]
      set driver [[$gate_clock getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set upper [[$driver getInst] findITerm A]
      if {$upper eq "NULL" || [$upper getNet] eq "NULL"} continue
      $gate_clock disconnect
      $gate_clock connect [$upper getNet]
      dict incr moves $inst
      incr changed
    } elseif {$offset < -12} {
      set buffer [$block findInst [$gated_net getName]_buffer]
      set input [$buffer findITerm A]
      set net [$input getNet]
      set delay [odb::dbInst_create $block $delay_master [$buffer getName]_delay[dict get $delays $inst]]
      set delay_net [odb::dbNet_create $block [$delay getName]_out]
      $delay_net setSigType CLOCK
      $input disconnect
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $delay_net
      $input connect $delay_net
      lassign [$buffer getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      dict incr delays $inst
      incr changed
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

set out [open $reports/cts_sram_balance.rpt w]
dict for {inst gated_net} $sram_clocks {
  puts $out [format "%-40s gate moved up %d levels, %d delay buffers, %+.1f ps from the register mean" \
    [$inst getName] [dict get $moves $inst] [dict get $delays $inst] [sram_offset $inst]]
}
close $out
global_connect
detailed_placement
estimate_parasitics -placement
report_paths $reports/cts_before_repair_paths.rpt 3

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# hold
# The SRAM inputs need 50 ps of hold and the port inputs count from the mean arrival with a
# minimum delay of 0, so about 700 endpoints need delay. The HB delay cells, barred from
# placement and setup repair by the platform's *xp* pattern, are freed for hold repair, which
# takes one delay cell where three buffers were needed.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
global_connect
detailed_placement

# legalizing the hold cells costs setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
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
