read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set boxes [file rootname $::env(IMAGE_PNG)].boxes
set out [open $boxes w]

proc box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    box $out macro [$inst getBBox]
  } elseif {[string match *SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    box $out flop [$inst getBBox]
  } elseif {$type eq "CORE"} {
    box $out cell [$inst getBBox]
  }
}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    box $out region $boundary
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box $out pin [$pin getBBox]
  }
}
close $out

exec $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_image.py] $boxes $::env(IMAGE_PNG)
