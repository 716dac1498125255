source [file join [file dirname [info script]] load.tcl]

read_db $build/5_5_vt_swap.odb
set block [ord::get_db_block]

# fillers
# Only the plain fillers go in after routing, since decap cells placed now can break spacing
# to the wires. The placer fills each gap in the flavour of its neighbours, so every flavour
# in use needs its own, and FILLERxp5 is one site wide, so every gap can be closed.
set fillers {}
foreach vt $::env(PLACE_VT) {
  set tag [string range $vt 0 end-2]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# unfilled sites
# check_placement passes a row with gaps, so the rows are measured here: every site must lie
# under a cell, a macro or a filler.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
set covers {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set first [expr {int(ceil(double([$box yMin] - $row_base) / $row_height))}]
  for {set y [expr {$row_base + $first * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend covers $y [list [$box xMin] [$box xMax]]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set unfilled 0
set places {}
dict for {y row_list} $rows {
  set intervals {}
  if {[dict exists $covers $y]} {
    set intervals [lsort -integer -index 0 [dict get $covers $y]]
  }
  foreach row $row_list {
    lassign $row row_start row_end
    set x $row_start
    foreach interval $intervals {
      lassign $interval start end
      if {$end <= $x || $start >= $row_end} continue
      if {$start > $x} {
        incr unfilled [expr {max(1, ($start - $x) / $site_width)}]
        lappend places [format "(%.3f, %.3f)" [um $x] [um $y]]
      }
      set x [expr {max($x, $end)}]
    }
    if {$x < $row_end} {
      incr unfilled [expr {max(1, ($row_end - $x) / $site_width)}]
      lappend places [format "(%.3f, %.3f)" [um $x] [um $y]]
    }
  }
}
if {$unfilled > 0} {
  error "$unfilled row sites left unfilled, first at [lrange $places 0 9]"
}
puts "fill: every row site is covered"

report_design_area
write_db $build/6_1_fill.odb
