# Standard-cell area inside a region of a placed database, as a share of the region's free row area.
# env: ODB, REGIONS ("x1 y1 x2 y2" in um, several separated by ';'). Fill, tap and macro cells are
# left out. Used to read whether the placer kept to a partial blockage (run records).
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach region [split $::env(REGIONS) ";"] {
  lassign [lmap v [string trim $region] {expr {round($v * $dbu)}}] rx1 ry1 rx2 ry2
  if {$rx2 <= $rx1 || $ry2 <= $ry1} {
    utl::error FLW 976 "region density: empty region '$region'"
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} continue
    set box [$inst getBBox]
    set ox [expr {min([$box xMax], $rx2) - max([$box xMin], $rx1)}]
    set oy [expr {min([$box yMax], $ry2) - max([$box yMin], $ry1)}]
    if {$ox <= 0 || $oy <= 0} continue
    set cell_area [expr {$cell_area + double($ox) * $oy}]
    incr cells
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ox [expr {min([$box xMax], $rx2) - max([$box xMin], $rx1)}]
    set oy [expr {min([$box yMax], $ry2) - max([$box yMin], $ry1)}]
    if {$ox <= 0 || $oy <= 0} continue
    set row_area [expr {$row_area + double($ox) * $oy}]
  }
  if {$row_area == 0} {
    utl::error FLW 977 "region density: no rows in '$region'"
  }
  puts [format "region %s: %d cells, %.1f%% of the row area" [string trim $region] $cells [expr {100.0 * $cell_area / $row_area}]]
}
