# Standard-cell area in a window of the die against the window's row area, and the units whose
# cells fill it: a measure of how packed a spot is that the global router's edge capacities miss.
# env: ODB; WINDOW "x1 y1 x2 y2" in um
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign $::env(WINDOW) x1 y1 x2 y2
set wx1 [expr {round($x1 * $dbu)}]; set wy1 [expr {round($y1 * $dbu)}]
set wx2 [expr {round($x2 * $dbu)}]; set wy2 [expr {round($y2 * $dbu)}]
proc overlap {a1 a2 b1 b2} {
  set lo [expr {max($a1, $b1)}]; set hi [expr {min($a2, $b2)}]
  return [expr {$hi > $lo ? $hi - $lo : 0}]
}
# row area inside the window: the placeable area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([overlap [$box xMin] [$box xMax] $wx1 $wx2]) * [overlap [$box yMin] [$box yMax] $wy1 $wy2]}]
}
if {$row_area <= 0} {
  puts "FAIL  no row inside the window $::env(WINDOW)"
  utl::error FLW 910 "no row inside the window"
}
set cell_area 0.0
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]} continue
  set box [$inst getBBox]
  set a [expr {double([overlap [$box xMin] [$box xMax] $wx1 $wx2]) * [overlap [$box yMin] [$box yMax] $wy1 $wy2]}]
  if {$a <= 0} continue
  set cell_area [expr {$cell_area + $a}]
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  dict incr units $unit
}
puts [format "window x %.0f..%.0f y %.0f..%.0f um: cell area %.0f um2 of %.0f um2 of rows, %.1f%%" \
  $x1 $x2 $y1 $y2 [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
set sorted [lsort -integer -decreasing -stride 2 -index 1 $units]
puts "cells by unit: [join [lrange $sorted 0 15] { }]"
