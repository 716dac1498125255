source [file join [file dirname [info script]] load.tcl]

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set file [open $build/reset_sync_instances.txt]
set reset_syncs [split [string trim [read $file]] \n]
close $file

proc in_reset_sync {name} {
  foreach prefix $::reset_syncs {
    if {[string first $prefix. $name] == 0} {
      return 1
    }
  }
  return 0
}

# scan flops
# ASAP7's scan_replace fails, so every DFFHQN is rebuilt as the SDFH of the same drive and
# threshold voltage under its own name. SI is looped to the flop's own QN until the chains
# are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[in_reset_sync $name]} {
    lappend kept $name
    continue
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set out [open $reports/scan.rpt w]
puts $out "scan flops swapped in: $swapped"
puts $out "reset_sync flops kept: [llength $kept]"
foreach name $kept {
  puts $out "  $name"
}
close $out

write_db $build/2_2_scan.odb
