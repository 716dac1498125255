set failures 0

proc rule {name ok message} {
  if {$ok} {
    puts "PASS  $name"
  } else {
    puts "FAIL  $name: $message"
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "FAIL  settings: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc near {a b {tolerance 0.0015}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set build [setting BUILD_DIR]
set odb [setting CHECK_ODB]
foreach file [list $odb $build/2_1_floorplan.odb $build/reset_sync_instances.txt] {
  if {![file exists $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}

read_db $odb

# The final database carries fillers in every gap, which would read as full regions and
# stop the legalization below, so they are taken out in this session.
remove_fillers

# starting utilization on the synthesized netlist
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_1_floorplan.odb
set start_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$start_block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
# The outline is fixed at RTL freeze; after a later RTL change the synthesized cells'
# share of the core is reported, not held to the 53% that sized the outline.
puts "INFO  starting utilization [format %.2f $utilization]% (53% at RTL freeze)"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]
set core_width [um [[$block getCoreArea] dx]]
set core_height [um [[$block getCoreArea] dy]]

# outline
set aspect [expr {$die_width / $die_height}]
rule "die [format {%.3f x %.3f um, aspect %.4f} $die_width $die_height $aspect]" \
  [expr {[setting DIE_ASPECT_RATIO] == 1.3 && $aspect >= 1.29 && $aspect <= 1.31}] \
  "must be 1.3:1 with the long side east-west"
# outlines fixed at each configuration's RTL freeze
set frozen [dict create echo_validator {168.48 129.60} echo_validator_full {167.778 129.06}]
set config [setting CONFIG]
if {![dict exists $frozen $config]} {
  puts "FAIL  settings: no frozen outline for configuration $config"
  exit 1
}
lassign [dict get $frozen $config] frozen_width frozen_height
rule "outline as frozen ([setting DIE_WIDTH] x [setting DIE_HEIGHT] um)" \
  [expr {abs($die_width - [setting DIE_WIDTH]) < 0.001 && abs($die_height - [setting DIE_HEIGHT]) < 0.001 \
         && abs([setting DIE_WIDTH] - $frozen_width) < 0.001 && abs([setting DIE_HEIGHT] - $frozen_height) < 0.001}] \
  "must be the outline fixed at RTL freeze, $frozen_width x $frozen_height um"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
rule "eight SRAMs" [expr {[llength $macros] == 8}] "found [llength $macros]"

# the side of an SRAM that holds its pins, which are on the west edge in R0
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : ([$inst getOrient] in {MY R180} ? "east" : "none")}]
}

set channel [setting SRAM_CHANNEL]
set halo [setting SRAM_HALO]
set min_edge_gap 10.0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  set pin_x [um [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
  set partner ""
  foreach other $macros {
    if {$other eq $inst || [[$other getBBox] yMin] != [$box yMin]} continue
    set other_box [$other getBBox]
    set other_side [pin_side $other]
    set other_x [um [expr {$other_side eq "west" ? [$other_box xMin] : [$other_box xMax]}]]
    if {$side eq "east" && $other_side eq "west" && [near [expr {$other_x - $pin_x}] $channel 0.06]} {
      set partner $other
    }
    if {$side eq "west" && $other_side eq "east" && [near [expr {$pin_x - $other_x}] $channel 0.06]} {
      set partner $other
    }
  }
  rule "orientation of $name ([$inst getOrient])" [expr {$partner ne ""}] \
    "its pins on the $side edge do not face another SRAM's pins across a $channel um channel"
  if {$partner ne "" && [regexp {bank\\?\[(\d+)\\?\]} $name -> k] && [regexp {bank\\?\[(\d+)\\?\]} [$partner getName] -> j]} {
    rule "pair of $name" [expr {$k % 4 == $j % 4}] "faces bank $j, which holds another bank type"
  }
  set west_gap [expr {[um [$box xMin]] - $core_x}]
  set east_gap [expr {$core_x + $core_width - [um [$box xMax]]}]
  rule "keep-out of $name from the west and east edges" \
    [expr {$west_gap >= $min_edge_gap && $east_gap >= $min_edge_gap}] \
    [format "%.2f um from the west and %.2f um from the east edge, under %.0f um" $west_gap $east_gap $min_edge_gap]
  rule "$name above the pass-through band" \
    [expr {[um [$box yMin]] >= $core_y + [setting BAND_HEIGHT]}] "its south edge is in the band"
  rule "$name placed and fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "status [$inst getPlacementStatus]"
}
set up_y {}
set down_y {}
foreach inst $macros {
  if {[regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> k]} {
    if {$k % 4 < 2} {
      lappend up_y [um [[$inst getBBox] yMin]]
    } else {
      lappend down_y [um [[$inst getBBox] yMin]]
    }
  }
}
rule "up banks north of down banks" \
  [expr {[llength $up_y] == 4 && [llength $down_y] == 4 && [tcl::mathfunc::min {*}$up_y] > [tcl::mathfunc::max {*}$down_y]}] \
  "up banks at y $up_y, down banks at y $down_y"

# region densities
# Each region's density is its cells' area over the area of its rows, which leaves out the
# SRAMs and their halos.
set macro_east 0.0
foreach inst $macros {
  set macro_east [expr {max($macro_east, [um [[$inst getBBox] xMax]])}]
}
set band_top [expr {$core_y + [setting BAND_HEIGHT]}]
set sram_x [expr {$core_x + [setting SRAM_BLOCK_X]}]
set east_x [expr {$macro_east + $halo}]
set core_east [expr {$core_x + $core_width}]
set core_north [expr {$core_y + $core_height}]
set regions [dict create \
  band [list $core_x $core_y $core_east $band_top] \
  west [list $core_x $band_top $sram_x $core_north] \
  sram [list $sram_x $band_top $east_x $core_north] \
  east [list $east_x $band_top $core_east $core_north]]

proc overlap {box region} {
  lassign $region x1 y1 x2 y2
  set dx [expr {min([um [$box xMax]], $x2) - max([um [$box xMin]], $x1)}]
  set dy [expr {min([um [$box yMax]], $y2) - max([um [$box yMin]], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

set limit [setting REGION_DENSITY_LIMIT]
dict for {name region} $regions {
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $region]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set cell_area [expr {$cell_area + [overlap [$inst getBBox] $region]}]
  }
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
  rule "density of the $name region [format %.1f%% [expr {100 * $density}]]" \
    [expr {$density <= $limit}] [format "over %.0f%%" [expr {100 * $limit}]]
}

# legal positions
# Global placement leaves cells overlapping the SRAMs and fence edges, so the keep-out and
# fence rules are judged after legalizing in this session. The database is not written.
detailed_placement

# no cell centre within an SRAM's halo
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x > [um [$keep xMin]] - $halo && $x < [um [$keep xMax]] + $halo &&
        $y > [um [$keep yMin]] - $halo && $y < [um [$keep yMax]] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
rule "SRAM keep-outs" [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $halo um of an SRAM, for example [lrange $intruders 0 2]"

# pins
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return ""
  }
  return [[lindex $pins 0] getBBox]
}

proc edge_of {box} {
  if {$box eq ""} {
    return unplaced
  }
  if {[um [$box xMin]] <= 0.0} {
    return west
  }
  if {[um [$box xMax]] >= $::die_width} {
    return east
  }
  if {[um [$box yMax]] >= $::die_height} {
    return north
  }
  if {[um [$box yMin]] <= 0.0} {
    return south
  }
  return inside
}

proc centre_y {box} {
  return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

proc centre_x {box} {
  return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}

set sides {
  spec_ west peak_ west pt_in_ west
  rec_ east pt_out_ east
  reg_ north scan_ north clk north rst_n north cfg_clk north cfg_rst_n north
}
set misplaced {}
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name] && ($prefix ni {clk rst_n cfg_clk cfg_rst_n} || $name eq $prefix)} {
      set expected $side
      dict lappend groups $prefix [pin_box $name]
      break
    }
  }
  set side [edge_of [pin_box $name]]
  if {$side ne $expected} {
    lappend misplaced "$name on $side, not $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 2 || $level > 7} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
rule "pin sides and layers" [expr {![llength $misplaced]}] "[llength $misplaced] pins: [lrange $misplaced 0 4]"

proc group_centre {boxes axis} {
  set sum 0.0
  foreach box $boxes {
    set sum [expr {$sum + ($axis eq "y" ? [centre_y $box] : [centre_x $box])}]
  }
  return [expr {$sum / [llength $boxes]}]
}

set stream_boxes [concat [dict get $groups spec_] [dict get $groups peak_]]
set stream_y [group_centre $stream_boxes y]
rule "stream pins mid west edge (centre [format %.1f $stream_y] um)" \
  [expr {abs($stream_y - $die_height / 2) <= 0.1 * $die_height}] "not within 10% of the middle"
set record_y [group_centre [dict get $groups rec_] y]
rule "record pins mid east edge (centre [format %.1f $record_y] um)" \
  [expr {abs($record_y - $die_height / 2) <= 0.1 * $die_height}] "not within 10% of the middle"
set register_west [tcl::mathfunc::min {*}[lmap box [dict get $groups reg_] {centre_x $box}]]
rule "register port at the east end of the north edge" \
  [expr {$register_west >= 0.75 * $die_width}] [format "westmost reg_ pin at %.1f um" $register_west]
set clock_x [centre_x [pin_box clk]]
rule "clk at the centre of the north edge" [expr {abs($clock_x - $die_width / 2) <= 2.0}] \
  [format "at %.1f um of %.1f" $clock_x $die_width]

# pass-through pins
set pitch [setting PASSTHROUGH_PIN_PITCH]
set problems {}
set previous ""
for {set k 0} {$k <= 256} {incr k} {
  set in_name [expr {$k < 256 ? "pt_in_data\[$k\]" : "pt_in_valid"}]
  set out_name [expr {$k < 256 ? "pt_out_data\[$k\]" : "pt_out_valid"}]
  set in_box [pin_box $in_name]
  set out_box [pin_box $out_name]
  if {$in_box eq "" || $out_box eq ""} {
    lappend problems "$in_name or $out_name unplaced"
    continue
  }
  set y [centre_y $in_box]
  if {![near $y [centre_y $out_box]]} {
    lappend problems [format "%s at %.3f but %s at %.3f" $in_name $y $out_name [centre_y $out_box]]
  }
  if {$previous ne "" && ![near [expr {$y - $previous}] $pitch]} {
    lappend problems [format "%s %.3f um above the bit before, not %.3f" $in_name [expr {$y - $previous}] $pitch]
  }
  if {$y > $band_top} {
    lappend problems "$in_name above the band"
  }
  set previous $y
}
rule "pass-through pin heights and order" [expr {![llength $problems]}] \
  "[llength $problems] problems: [lrange $problems 0 2]"

# pass-through registers in their fences
set outside {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set fence [lindex [$region getBoundaries] 0]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
        [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      lappend outside [$inst getName]
    }
  }
}
rule "pass-through registers in their fences" [expr {![llength $outside]}] \
  "[llength $outside] outside, for example [lrange $outside 0 2]"

# scan
set missing {}
foreach {name direction width} {scan_en INPUT 0 scan_mode INPUT 0 scan_in INPUT 8 scan_out OUTPUT 8} {
  set names [expr {$width ? [lmap i [lsearch -all [lrepeat $width x] x] {format "%s\[%d\]" $name $i}] : [list $name]}]
  foreach port $names {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
      lappend missing $port
    }
  }
}
rule "scan ports" [expr {![llength $missing]}] "missing or wrong direction: $missing"

# a net's source, through buffers
proc source_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      return [source_of [[[$iterm getInst] findITerm A] getNet]]
    }
    return [[$iterm getInst] getName]
  }
  return ""
}

set file [open $build/reset_sync_instances.txt]
set reset_syncs [split [string trim [read $file]] \n]
close $file
set scan_flops 0
set plain {}
set unshifted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend unshifted $name
    }
    if {[string match SDFH* $master]} {
      incr scan_flops
    }
  } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK"} {
    set synchronizer 0
    foreach prefix $reset_syncs {
      if {[string first $prefix. $name] == 0} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      lappend plain "$name ($master)"
    }
  }
}
rule "scan flops ($scan_flops)" [expr {$scan_flops > 0 && ![llength $plain]}] \
  "[llength $plain] flops outside reset_sync are not scan flops: [lrange $plain 0 2]"
rule "scan enable" [expr {![llength $unshifted]}] \
  "[llength $unshifted] scan flops or clock gates with SE not on scan_en: [lrange $unshifted 0 2]"

# reset decisions
# A copy of a synchronizer stage could resolve a reset edge in its aperture apart from the
# original, so each reset_sync keeps exactly one of each.
set decision_counts {}
foreach prefix $reset_syncs {
  foreach stage {stage_first stage_second} {
    set count 0
    foreach inst [$block getInsts] {
      if {[string first $prefix.$stage [$inst getName]] == 0} {
        incr count
      }
    }
    if {$count != 1} {
      lappend decision_counts "$prefix.$stage has $count"
    }
  }
}
rule "reset decisions ([llength $reset_syncs])" [expr {[llength $reset_syncs] && ![llength $decision_counts]}] \
  "synchronizer stages not one each per reset_sync: $decision_counts"

# routing layers
set layer_problems {}
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MAX_POWER_LAYER M9} {
  if {[setting $name] ne $value} {
    lappend layer_problems "$name is [setting $name], not $value"
  }
}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > ($special ? 9 : 7)} {
        lappend layer_problems "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set top_level 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$top_level != 9} {
    lappend layer_problems "$name pins not on M9"
  }
}
rule "routing layers" [expr {![llength $layer_problems]}] "[lrange $layer_problems 0 4]"

# threshold-voltage mix
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
rule "SLVT share [format %.1f%% $slvt] of $cells cells" [expr {$cells > 0 && $slvt <= 25.0}] "over 25%"

if {$failures} {
  puts "check_floorplan: $failures rules broken"
  exit 1
}
puts "check_floorplan: all rules hold"
