set build $::env(BUILD_DIR)
set reports $build/reports
suppress_message STA 1212

proc read_libraries {} {
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
  }
}

proc read_constraints {} {
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  set_dont_use $::env(PLACE_DONT_USE)
}

# Sign-off holds scan_en by case analysis in each mode. The flow leaves it free, so that its
# net gets a buffer tree from repair_design and the shift paths into SI get hold repair. Its
# paths into SE and the clock gates are static in both modes and are not timed.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set_false_path -from [get_ports {scan_en scan_mode}]
}

# fitted placement wire values, scaled by a measured routed-to-estimated ratio
proc scale_signal_wires {scale} {
  lassign $::signal_wire_rc resistance capacitance
  set_wire_rc -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
}

proc load_stage {name} {
  read_libraries
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# worst paths with their logic depth
proc report_paths {file count} {
  set out [open $file w]
  puts $out [format "worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "total negative slack %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $out ""
  set path_ends [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack]
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set path [$path_end path]
    set levels 0
    foreach pin [$path pins] {
      if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
        incr levels
      }
    }
    set start [[$path start_path] pin]
    if {[get_property $start is_port] == 0} {
      incr levels -1
    }
    puts $out [format "%8.1f ps %3d levels  %s -> %s" [expr {[$path_end slack] * 1e12}] $levels \
      [get_full_name $start] [get_full_name [$path_end pin]]]
  }
  close $out
}

# threshold-voltage mix of the standard cells
proc report_vt_mix {file} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set out [open $file w]
  dict for {vt count} $counts {
    puts $out [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $out
}

# signal nets of the cells next to the given ones
# An ECO cell lands between routed neighbours. Their short nets are routed again with the
# changed ones, so that the router can move them instead of working round them, which had
# left several hundred violations for three more passes over the whole die. Clock nets, nets
# with a routing rule, on an SRAM or clock pin, and nets of over 12 pins keep their wires.
proc neighbor_nets {block names bloat} {
  set bin 2.0
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set x [expr {int([um [$box xMin]] / $bin)}]} {$x <= int([um [$box xMax]] / $bin)} {incr x} {
      for {set y [expr {int([um [$box yMin]] / $bin)}]} {$y <= int([um [$box yMax]] / $bin)} {incr y} {
        dict lappend bins "$x $y" $inst
      }
    }
  }
  set nets [dict create]
  foreach name $names {
    set center [$block findInst $name]
    if {$center eq "NULL"} continue
    set box [$center getBBox]
    set x1 [expr {[um [$box xMin]] - $bloat}]
    set y1 [expr {[um [$box yMin]] - $bloat}]
    set x2 [expr {[um [$box xMax]] + $bloat}]
    set y2 [expr {[um [$box yMax]] + $bloat}]
    for {set x [expr {int($x1 / $bin)}]} {$x <= int($x2 / $bin)} {incr x} {
      for {set y [expr {int($y1 / $bin)}]} {$y <= int($y2 / $bin)} {incr y} {
        if {![dict exists $bins "$x $y"]} continue
        foreach inst [dict get $bins "$x $y"] {
          set other [$inst getBBox]
          if {[um [$other xMax]] < $x1 || [um [$other xMin]] > $x2 \
              || [um [$other yMax]] < $y1 || [um [$other yMin]] > $y2} continue
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getNonDefaultRule] ne "NULL" || [$net getITermCount] + [$net getBTermCount] > 12} continue
            set name [$net getName]
            if {[string match clknet* $name] || [dict exists $nets $name]} continue
            set macro 0
            foreach pin [$net getITerms] {
              if {[[[$pin getInst] getMaster] getType] eq "BLOCK" || [[$pin getMTerm] getSigType] eq "CLOCK"} {
                set macro 1
                break
              }
            }
            if {!$macro} {
              dict set nets $name 1
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}
