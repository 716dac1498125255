proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  fail "inputs: CHECK_ODB is not set or names no file"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# clock gate on the path from the clock port to a flop's clock pin
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      fail "clock pin of [$inst getName] is not connected"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {![llength [$net getBTerms]]} {
        fail "clock net [$net getName] of [$inst getName] has no driver"
      }
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      fail "clock pin of [$inst getName] is reached through $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  fail "clock path of [$inst getName] is deeper than 64 cells"
}

# first flop: scan_in through any port buffers to an SI pin
proc first_flop {chain} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != 1} {
      fail "scan_in\[$chain\] reaches [llength $loads] pins on net [$net getName], not one"
    }
    set pin [lindex $loads 0]
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {![is_buffer $inst]} {
      fail "scan_in\[$chain\] reaches [[$pin getMTerm] getName] of [$inst getName]"
    }
    set net [[$inst findITerm Y] getNet]
  }
  fail "scan_in\[$chain\] passes more than 8 buffers"
}

# last flop: scan_out back through any port buffers to a flop output
proc last_flop {chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      fail "scan_out\[$chain\] has no driver"
    }
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      return $inst
    }
    if {![is_buffer $inst]} {
      fail "scan_out\[$chain\] is driven by [[$inst getMaster] getName] [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "scan_out\[$chain\] passes more than 8 buffers"
}

# both ends of every chain on the ungated tree
set failures 0
for {set chain 0} {$chain < 8} {incr chain} {
  foreach end {first last} {
    set inst [${end}_flop $chain]
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
      puts [format "chain %d %-5s %s ungated" $chain $end [$inst getName]]
    } else {
      puts [format "FAIL  chain %d %-5s %s behind clock gate %s" $chain $end [$inst getName] $gate]
      incr failures
    }
  }
}
if {$failures} {
  puts "CHAIN ENDS FAIL"
  exit 1
}
puts "CHAIN ENDS PASS"
