# reset_sync instances
# Flattening drops module names, so the hierarchical path of every reset_sync is written
# here for the scan swap, which must leave those flops as they are.
proc instances_of {module type prefix} {
  set found {}
  foreach child [tee -q -s result.string select -list-mod =*] {
    foreach cell [tee -q -s result.string select -list =$module/t:$child] {
      set path $prefix[string trimleft [string range $cell [string length $module/] end] \\]
      if {$child eq $type} {
        lappend found $path
      }
      lappend found {*}[instances_of $child $type $path.]
    }
  }
  return $found
}

set reset_syncs [instances_of $::env(DESIGN_NAME) reset_sync {}]
if {![llength $reset_syncs]} {
  error "no reset_sync instance below $::env(DESIGN_NAME)"
}
set file [open $::env(RESULTS_DIR)/reset_sync_instances.txt w]
puts $file [join $reset_syncs \n]
close $file
