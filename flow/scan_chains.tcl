source [file join [file dirname [info script]] load.tcl]

load_stage 3_4_detail_place
set block [ord::get_db_block]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# clock gate ahead of a flop, through any buffers and inverters, or "" if it has none
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      error "clock pin of [$inst getName] is driven by $master, not a buffer or a clock gate"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# scan flops by clock domain
# A flop whose D is launched by the other clock, or that is named as a synchronizer's first
# stage, captures a crossing. It must not end a chain, because the scan_out port buffer would
# then load a synchronizer stage and the crossing check rejects that.
# A gated flop must not take either end of a chain. The scan ports' budgets count from the
# port registers' mean clock arrival, and a flop behind a clock gate can sit on a branch
# far longer than the ungated tree.
set flops [dict create clk {} cfg_clk {}]
set captures [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set name [$inst getName]
  set domain [lmap clock [get_property [get_pins $name/CLK] clocks] {get_full_name $clock}]
  if {![dict exists $flops $domain]} {
    error "scan flop $name is clocked by {$domain}, not by clk or cfg_clk alone"
  }
  dict lappend flops $domain [list $inst {*}[center $inst]]
  if {[clock_gate_of $inst] ne ""} {
    dict set gated $inst 1
  }
  set launches [lmap clock [get_property [get_pins $name/D] clock_domains] {get_full_name $clock}]
  if {[string match *stage_first* $name] || [llength [lsearch -all -not -exact $launches $domain]]} {
    dict set captures $inst 1
  }
}

# chain order
# Each chain runs down the west half of its flops and back up the east half, in bands of
# rows taken in alternate directions, so both its ends lie near the north edge with the
# scan ports.
proc serpentine {flops band_height} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
    vertical {-decreasing -increasing} {
    set bands [dict create]
    foreach flop $side {
      dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    # the west half ends and the east half starts beside the split
    set horizontal -increasing
    if {$vertical eq "-decreasing" && [dict size $bands] % 2 == 0} {
      set horizontal -decreasing
    }
    foreach band [lsort -integer $vertical [dict keys $bands]] {
      lappend order {*}[lsort -integer -index 1 $horizontal [dict get $bands $band]]
      set horizontal [expr {$horizontal eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
  }
  return [lmap flop $order {lindex $flop 0}]
}

# Chains 0 to 6 share the clk flops in vertical stripes of equal count, west to east.
# bands of eight rows
set band_height [dbu 2.16]
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [serpentine [lrange $clk_flops $first $last] $band_height]
}
lappend chains [serpentine [dict get $flops cfg_clk] $band_height]

# chain ends
# The last ungated flop that captures no crossing moves to the end, and the first ungated
# flop to the start.
set ordered {}
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && ([dict exists $captures [lindex $order $last]] || [dict exists $gated [lindex $order $last]])} {
    incr last -1
  }
  if {$last < 0} {
    error "no flop of a chain is ungated and free of crossings"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set first 0
  while {[dict exists $gated [lindex $order $first]]} {
    incr first
  }
  if {$first == [llength $order] - 1} {
    error "a chain has one ungated flop only"
  }
  lappend ordered [concat [list [lindex $order $first]] [lreplace $order $first $first]]
}
set chains $ordered

# stitching
# SI of each flop takes the previous flop's QN, so the chain inverts at every flop. The last
# QN takes the place of the constant at the input of the scan_out port buffer.
set domains [concat [lrepeat 7 clk] cfg_clk]
set out [open $reports/scan_chain_order.txt w]
set rows {}
set total_wire 0
foreach order $chains domain $domains chain {0 1 2 3 4 5 6 7} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$port_in getNet]
  set previous [center $port_in]
  set wire 0
  set position 0
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_QN]
      $output connect $net
    }
    set here [center $inst]
    set wire [expr {$wire + [distance $previous $here]}]
    set previous $here
    puts $out "$chain $position [$inst getName]"
    incr position
  }

  set buffer ""
  foreach pin [[$port_out getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set buffer [$pin getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set pin [$buffer findITerm A]
  $pin disconnect
  $pin connect $net

  # port buffer beside its pin, legalized below
  set port [center $port_out]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {[lindex $port 0] - $width / 2}] [expr {[[$block getCoreArea] yMax] - $height}]
  $buffer setPlacementStatus PLACED
  set here [center $buffer]
  set wire [expr {$wire + [distance $previous $here] + [distance $here $port]}]
  set total_wire [expr {$total_wire + $wire}]
  lappend rows [list $chain $domain [llength $order] [format %.1f [um $wire]] \
    [[lindex $order 0] getName] [[lindex $order end] getName] [$buffer getName]]
}
close $out

detailed_placement
check_placement -verbose
global_connect

# chain report
set out [open $reports/scan_chains.rpt w]
puts $out "chain domain length wire_um first last port_buffer"
foreach row $rows {
  puts $out [join $row " "]
}
puts $out ""
puts $out "scan flops: [expr {$count + [llength [dict get $flops cfg_clk]]}] on 8 chains"
puts $out "crossing captures kept off the chain ends: [dict size $captures]"
puts $out "gated flops kept off the chain ends: [dict size $gated]"
puts $out [format "wire estimate: %.1f um (Manhattan, scan_in port to scan_out port through every flop)" [um $total_wire]]
puts $out "shift: every flop inverts, so scan_out shows the bit that entered scan_in a chain length of"
puts $out "clock edges earlier, inverted when the length is odd"
close $out

write_db $build/3_5_scan_chains.odb
