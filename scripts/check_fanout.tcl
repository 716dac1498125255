set fanout_limit 24

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)x} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getType] eq "CORE" && ![string match ICG* [$master getName]]}]
}

# sync_2ff and reset_sync flops, known by their register names after flattening
proc is_synchronizer {inst} {
  return [regexp {\.stage_(first|second)\$} [$inst getName]]
}

proc is_pair_logic {inst} {
  return [regexp {^u_pair_(array|selector)\.} [$inst getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# load pins and ports of a net, through buffers
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [llength [output_nets $inst]]} {
      foreach out [output_nets $inst] {
        lassign [loads_of $out] count more
        incr loads $count
        lappend sinks {*}$more
      }
    } else {
      incr loads
      lappend sinks $iterm
    }
  }
  return [list $loads $sinks]
}

# A gate belongs to the pair array or selector when its logic cone reaches one of their
# registers or clock gates before any other register.
array set reaches_pairs {}
proc reaches_pairs {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return [expr {[is_pair_logic $inst] && [[$iterm getMTerm] getName] ni {CLK SE SI}}]
  }
  if {[info exists ::reaches_pairs($inst)]} {
    return $::reaches_pairs($inst)
  }
  set ::reaches_pairs($inst) 0
  foreach net [output_nets $inst] {
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [reaches_pairs $sink]} {
        set ::reaches_pairs($inst) 1
        return 1
      }
    }
  }
  return 0
}

proc check {odb limit} {
  if {![file exists $odb]} {
    error "$odb is missing"
  }
  read_db $odb
  set block [ord::get_db_block]

  set checked 0
  set pair_flops 0
  set largest 0
  set largest_name ""
  set offenders {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_synchronizer $inst]} continue
    set loads 0
    set sinks {}
    foreach net [output_nets $inst] {
      lassign [loads_of $net] count more
      incr loads $count
      lappend sinks {*}$more
    }
    set in_scope [is_pair_logic $inst]
    incr pair_flops $in_scope
    foreach sink $sinks {
      if {$in_scope} break
      set in_scope [reaches_pairs $sink]
    }
    if {!$in_scope} continue
    incr checked
    if {$loads > $largest} {
      set largest $loads
      set largest_name [$inst getName]
    }
    if {$loads > $limit} {
      lappend offenders [list $loads [$inst getName]]
    }
  }
  if {!$pair_flops} {
    error "no flop of u_pair_array or u_pair_selector in $odb"
  }

  foreach offender [lsort -integer -decreasing -index 0 $offenders] {
    puts [format "FAIL  %s drives %d loads" [lindex $offender 1] [lindex $offender 0]]
  }
  puts "flops checked: $checked ($pair_flops in u_pair_array and u_pair_selector)"
  puts "largest fanout: $largest ($largest_name)"
  return [llength $offenders]
}

if {![info exists ::env(CHECK_ODB)]} {
  puts "FAIL  inputs: CHECK_ODB is not set"
  exit 1
}
if {[catch {check $::env(CHECK_ODB) $fanout_limit} offenders]} {
  puts "FAIL  check_fanout: $offenders"
  exit 1
}
if {$offenders} {
  puts "check_fanout: $offenders flops over $fanout_limit loads"
  exit 1
}
puts "check_fanout: no flop over $fanout_limit loads"
