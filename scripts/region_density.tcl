if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  inputs: CHECK_ODB is not set or missing"
  exit 1
}
foreach name {SRAM_BLOCK_X BAND_HEIGHT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  settings: $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# regions: the pass-through band along the south edge, and above it the logic west of the
# SRAM block, the SRAM block with its channels, and the logic east of it
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
set band_top [expr {$core_y + $::env(BAND_HEIGHT)}]
set sram_west $core_east
set sram_east $core_x
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set sram_west [expr {min($sram_west, [um [$box xMin]])}]
  set sram_east [expr {max($sram_east, [um [$box xMax]])}]
}
if {$sram_west >= $sram_east} {
  puts "FAIL  inputs: no SRAM in the database"
  exit 1
}
set regions [list \
  band $core_x $core_y $core_east $band_top \
  west $core_x $band_top $sram_west $core_north \
  sram $sram_west $band_top $sram_east $core_north \
  east $sram_east $band_top $core_east $core_north]

set names {}
foreach {name x1 y1 x2 y2} $regions {
  lappend names $name
  dict set region_area $name [expr {($x2 - $x1) * ($y2 - $y1)}]
  dict set region_macro $name 0.0
  dict set region_cells $name 0.0
  dict set region_count $name 0
  dict set region_box $name [list $x1 $y1 $x2 $y2]
}
proc region_of {x y} {
  foreach {name x1 y1 x2 y2} $::regions {
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set width [um [$bbox getDX]]
  set height [um [$bbox getDY]]
  if {[$master getType] eq "BLOCK"} {
    set region [region_of [um [$bbox xMin]] [um [$bbox yMin]]]
    dict set region_macro $region [expr {[dict get $region_macro $region] + $width * $height}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] \
      || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set region [region_of [expr {[um [$bbox xMin]] + $width / 2}] [expr {[um [$bbox yMin]] + $height / 2}]]
  if {$region eq ""} {
    puts "FAIL  placement: [$inst getName] lies outside the core"
    exit 1
  }
  dict set region_cells $region [expr {[dict get $region_cells $region] + $width * $height}]
  dict incr region_count $region
}

puts [format "%-6s %-30s %9s %9s %8s %8s" region box_um free_um2 cells_um2 cells density]
foreach name $names {
  set free [expr {[dict get $region_area $name] - [dict get $region_macro $name]}]
  set density [expr {100.0 * [dict get $region_cells $name] / $free}]
  puts [format "%-6s %-30s %9.1f %9.1f %8d %7.1f%%" $name \
    [join [lmap v [dict get $region_box $name] {format %.1f $v}] " "] $free [dict get $region_cells $name] \
    [dict get $region_count $name] $density]
}
