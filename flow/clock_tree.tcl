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

# registers on branch nets
# A few registers sit on a branch net of a gated tree beside its leaf buffers, on a wire that
# spans the whole subtree (u_pair_selector.group_first at 80 ps of slew at SS). Each moves to
# the nearest leaf buffer's net on the same branch, a level down like its neighbours.
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf_buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaf_buffers [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaf_buffers] || ![llength $registers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance Inf
    foreach buffer $leaf_buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] >= 30} continue
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      incr moved_registers
    }
  }
}
puts "registers moved from branch nets to leaf nets: $moved_registers"

# far leaf sinks
# The gated trees of the pair selector leave some leaf buffers up to 85 um from part of their
# sinks, at up to 92 ps of clock slew at SS. Sinks over 30 um from their leaf buffer get a
# copy of that buffer at their centre, on the same input net, so their depth stays the same.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf [$driver getInst]
  set leaf_input [$leaf findITerm A]
  if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} continue
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]] > 30} {
      lappend far $iterm
    }
  }
  # far sinks in groups of at most 25 um from each group's first sink
  set groups {}
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {[ord::dbu_to_microns [expr {abs($x - $seed_x) + abs($y - $seed_y)}]] <= 25} {
        lset groups $index 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  set count 0
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set copy [odb::dbInst_create $block $leaf_master [$leaf getName]_far$count]
    set copy_net [odb::dbNet_create $block [$net getName]_far$count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [$leaf_input getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr count
    incr split_leaves
  }
}
puts "leaf buffers copied for far sinks: $split_leaves"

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

# port registers
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^scan_(en|mode)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 5000] {
  set cell [get_cells -of_objects [$path_end pin]]
  dict set port_registers [get_full_name $cell] $cell
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000] {
  set cell [get_cells -of_objects [[[$path_end path] start_path] pin]]
  dict set port_registers [get_full_name $cell] $cell
}

# port register clock
# The port registers are ungated, so they sit on the tree builder's register tree, whose root
# hangs below a chain of delay buffers that balances it against the gated branches of the
# macro tree. Most registers are gated, and that chain left every port register late, 7 to
# 25 ps after the register mean at the slow corner. The register tree's root is therefore
# moved along the chain, one buffer at a time, until the port registers straddle the mean.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}

proc single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] == 2}]
}

proc port_register_offsets {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set low Inf
  set high -Inf
  dict for {pin corners} $latencies {
    if {![dict exists $::port_registers [get_full_name [$pin instance]]]} continue
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  return [list $low $high]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots {}
dict for {name cell} $port_registers {
  if {$cell eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set path {}
  set driver [clock_driver $clock_pin]
  while {$driver ne "NULL" && [$driver findITerm A] ne "NULL" && [$driver findITerm Y] ne "NULL"} {
    lappend path $driver
    set driver [clock_driver [$driver findITerm A]]
  }
  while {[llength $path] > 1 && [single_load [lindex $path end]]} {
    set path [lrange $path 0 end-1]
  }
  if {[llength $path]} {
    dict incr roots [lindex $path end]
  }
}
set register_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
puts "register tree root [$register_root getName], above [dict get $roots $register_root] port registers"

set chain_master [$register_root getMaster]
for {set round 0} {$round < 4} {incr round} {
  lassign [port_register_offsets] low high
  set centre [expr {($low + $high) / 2}]
  set root_input [$register_root findITerm A]
  set upper [clock_driver $root_input]
  set step_inst [expr {$upper ne "NULL" && [single_load $upper] ? $upper : $register_root}]
  set step [expr {([get_property [get_pins [$step_inst getName]/Y] arrival_max_rise] \
    - [get_property [get_pins [$step_inst getName]/A] arrival_max_rise])}]
  puts [format "port registers %+.1f to %+.1f ps from the register mean, chain buffer %.1f ps" $low $high $step]
  if {$centre > $step / 2 && $step_inst eq $upper} {
    set upper_output [[$upper findITerm Y] getNet]
    set net [[$upper findITerm A] getNet]
    $root_input disconnect
    odb::dbInst_destroy $upper
    odb::dbNet_destroy $upper_output
    $root_input connect $net
  } elseif {$centre < -$step / 2} {
    set net [$root_input getNet]
    set delay [odb::dbInst_create $block $chain_master [$register_root getName]_delay$round]
    set delay_net [odb::dbNet_create $block [$delay getName]_out]
    $delay_net setSigType CLOCK
    $root_input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $root_input connect $delay_net
    lassign [$register_root getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  } else {
    break
  }
  estimate_parasitics -placement
}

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

# The first hold pass can leave a few shift paths of the ungated registers unrepaired
# (RSZ-0064). A second pass on the legalized database repairs them with a few dozen cells.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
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
