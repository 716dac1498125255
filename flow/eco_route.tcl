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

# state of the database before a repair: each cell's master and origin, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  return $cells
}
proc eco_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# A cell's layout: its master's name without the threshold-voltage flavour. ASAP7's L, R and
# SL flavours of a cell share one layout, so a swap between them moves no pin shape, and the
# cell's nets keep their wires (as in the Vt stage, flow/eco_vt_swap.tcl). In the full
# configuration's trial of padding, four scan flops swapped by the setup repair had put four
# leaf clock nets of 20 to 30 flops each among the nets to route again.
proc layout_of {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} layout
  return $layout
}

# Legalizes the new and resized cells only. Every cell that kept its layout is locked, so that
# the placer moves no routed neighbour. The others are padded by ECO_PADDING sites (default 1)
# on each side: unpadded, the full configuration's repair at 5 ps put them hard against routed
# neighbours, and its detailed route ended with 320 M1 spacing markers that routing from M2 up
# can't mend (runs/echo_validator_full/first_pass.rst). set_placement_padding looks cells up by
# name, which the escaped names of the cloned registers defeat, so the padding is set on the
# database's instances.
proc eco_legalize {block cells_before} {
  set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 1}]
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [layout_of [lindex [dict get $cells_before $name] 0]]
        eq [layout_of [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend padded $inst
    }
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst $padding $padding
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  puts "eco legalization: [llength $padded] cells placed with $padding sites of padding,\
    [llength $locked] locked"
  check_placement -verbose
}

# The cells that are new, changed layout or moved, and the nets to route again: those of these
# cells and those whose pins changed. Returns {cells nets}.
proc eco_changes {block cells_before nets_before} {
  set cells {}
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master origin
      if {[layout_of $master] eq [layout_of [[$inst getMaster] getName]]
          && $origin eq [$inst getOrigin]} continue
    }
    lappend cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set dirty $name 1
    }
  }
  return [list $cells [dict keys $dirty]]
}

# the changed cells and nets, for reading the stage afterwards
proc eco_write_changes {file block cells nets} {
  set out [open $file w]
  foreach name [lsort $cells] {
    puts $out "cell $name [[[$block findInst $name] getMaster] getName]"
  }
  foreach name [lsort $nets] {
    puts $out "net $name"
  }
  close $out
}

# Removes the wires of the nets to route again and prints what changed. Routing the
# neighbours' nets again as well (ECO_NEIGHBOR_BLOAT, in um) is left off: at 0.3 um on release
# 1.0's routed database it added 2,977 nets to the 579 changed ones and the first pass ended
# with 4,641 violations instead of 895. Returns the number of nets to route again.
proc eco_remove_wires {block cells nets label} {
  set dirty [dict create]
  foreach name $nets {
    dict set dirty $name 1
  }
  set bloat [expr {[info exists ::env(ECO_NEIGHBOR_BLOAT)] ? $::env(ECO_NEIGHBOR_BLOAT) : 0}]
  if {$bloat > 0} {
    foreach name [neighbor_nets $block $cells $bloat] {
      dict set dirty $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$label: [llength $cells] cells new, resized or moved; [llength $nets] nets changed and\
    [expr {[dict size $dirty] - [llength $nets]}] nets around them to route again ($destroyed wires removed)"
  return [dict size $dirty]
}
