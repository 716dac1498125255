source [file join [file dirname [info script]] load.tcl]

# A pass without the routed repair (ROUTED_REPAIR = 0)
# The repair stages on the routed database then keep their input as it is, so that a pass
# whose repair can't route still reaches fill, the final database and a whole sign-off run.
# Every timing miss of the routed database is left in that database.
foreach name {KEEP_FROM KEEP_TO} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $build/$::env(KEEP_FROM).odb
write_db $build/$::env(KEEP_TO).odb
puts "$::env(KEEP_TO): routed repair left out (ROUTED_REPAIR = 0), $::env(KEEP_FROM).odb kept"
