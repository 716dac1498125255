# port buffers
# Every input port whose net reaches a cell other than a buffer or delay cell gets a buffer,
# named port_buffer_<port>. The scan inputs are stitched to their chains' first flops after
# the port buffers of synthesis, so they reach a flop's scan input directly until this runs;
# the full configuration's first pass signed off with eight scan inputs unbuffered. The
# routed repair's buffer removal had also taken the buffer off scan_in[7] in release 1.0.
# Returns the names of the ports buffered.
proc buffer_input_ports {block} {
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getIoType] ne "INPUT"} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} continue
    set name [$bterm getName]
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} {
      set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    }
    if {[llength $sta_net] != 1} {
      error "port net [$net getName] not found by the timer"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $sta_net \
      -buffer_name port_buffer_[regsub -all {\W} $name _]
    lappend buffered $name
  }
  return $buffered
}
