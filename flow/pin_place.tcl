source [file join [file dirname [info script]] load.tcl]

read_db $build/2_3_macros.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]

set horizontal $::env(HORIZONTAL_PIN_LAYER)
set vertical $::env(VERTICAL_PIN_LAYER)
set horizontal_grid [$block findTrackGrid [$tech findLayer $horizontal]]
set vertical_grid [$block findTrackGrid [$tech findLayer $vertical]]
set track_y0 [um [lindex [$horizontal_grid getGridY] 0]]
set track_x0 [um [lindex [$vertical_grid getGridX] 0]]
set track_pitch_y [expr {[um [lindex [$horizontal_grid getGridY] 1]] - $track_y0}]
set track_pitch_x [expr {[um [lindex [$vertical_grid getGridX] 1]] - $track_x0}]

proc on_track {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# a column of pins on the west or east edge, first name lowest
proc place_column {names edge y pitch} {
  set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
  foreach name $names {
    place_pin -pin_name $name -layer $::horizontal -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary -placed_status
    set y [expr {$y + $pitch}]
  }
}

# a row of pins on the north edge, first name westmost
proc place_row {names x pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer $::vertical -location [list $x $::die_height] \
      -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
}

proc bus {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# pass-through band
# Both edges use the same heights at two M4 tracks a bit, so the bus runs straight through
# neighbouring instances.
set pitch $::env(PASSTHROUGH_PIN_PITCH)
set band_y [on_track [expr {$core_y + 0.5}] $track_y0 $track_pitch_y]
place_column [concat [bus pt_in_data 256] pt_in_valid] west $band_y $pitch
place_column [concat [bus pt_out_data 256] pt_out_valid] east $band_y $pitch

# streams, mid west edge
set pitch $::env(PIN_PITCH)
set stream_pins [concat spec_tvalid spec_tready [bus spec_tdata 64] [bus spec_tuser 8] spec_tlast \
  peak_tvalid peak_tready [bus peak_tdata 32] [bus peak_tuser 8] peak_tlast]
set y [on_track [expr {$die_height / 2 - [llength $stream_pins] * $pitch / 2}] $track_y0 $track_pitch_y]
place_column $stream_pins west $y $pitch

# records, mid east edge
set record_pins [concat rec_valid [bus rec_data 64]]
set y [on_track [expr {$die_height / 2 - [llength $record_pins] * $pitch / 2}] $track_y0 $track_pitch_y]
place_column $record_pins east $y $pitch

# register port, north edge at the east end
set register_pins [concat cfg_clk cfg_rst_n reg_req reg_write reg_ack [bus reg_addr 8] \
  [bus reg_wdata 32] [bus reg_rdata 32]]
set x [expr {$die_width - $core_x - [llength $register_pins] * $pitch}]
place_row $register_pins [on_track $x $track_x0 $track_pitch_x] $pitch

# compute clock and reset, centre of the north edge
place_row {clk rst_n} [on_track [expr {$die_width / 2}] $track_x0 $track_pitch_x] $pitch

# scan, north edge west of the clock
set scan_pins [concat scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]
set x [expr {$die_width / 2 - 10.0 - [llength $scan_pins] * $pitch}]
place_row $scan_pins [on_track $x $track_x0 $track_pitch_x] $pitch

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# pass-through registers
# Stage one is fenced at the west end of the band and stage two at the east end, next to
# their pins, so that both stages are port registers close to the mean clock arrival.
proc is_flop {inst} {
  return [[$inst getMaster] isSequential]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the flops that a port's net reaches through buffers and inverters
proc flops_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {[single_input $inst] ne ""} {
      lappend found {*}[flops_after [output_net $inst]]
    }
  }
  return $found
}

proc flop_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input ne ""} {
      return [flop_before [$input getNet]]
    }
  }
  return ""
}

proc fence {name x1 y1 x2 y2 insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

set stage_one {}
set stage_two {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pt_in_* $name]} {
    lappend stage_one {*}[flops_after [$bterm getNet]]
  } elseif {[string match pt_out_* $name]} {
    lappend stage_two [flop_before [$bterm getNet]]
  }
}
if {[llength $stage_one] != 257 || [llength $stage_two] != 257} {
  error "pass-through: found [llength $stage_one] flops after pt_in and [llength $stage_two] before pt_out, not 257 each"
}

set stage_width $::env(PASSTHROUGH_STAGE_WIDTH)
set band_top [expr {$core_y + $::env(BAND_HEIGHT)}]
set core_east [expr {$die_width - $core_x}]
fence passthrough_in $core_x $core_y [expr {$core_x + $stage_width}] $band_top $stage_one
fence passthrough_out [expr {$core_east - $stage_width}] $core_y $core_east $band_top $stage_two

write_db $build/2_4_pins.odb
