# abstract LEF and the pin order (edge, then position along it)
# env: ODB, LEF, PINS
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [dict create \
    west [expr {$x - [$die xMin] / $dbu}] east [expr {[$die xMax] / $dbu - $x}] \
    south [expr {$y - [$die yMin] / $dbu}] north [expr {[$die yMax] / $dbu - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  lappend rows [list $edge $y $x [$bterm getName] [[$box getTechLayer] getName] [$bterm getIoType]]
}

# each edge from north to south, as the plan orders the interfaces
set out [open $::env(PINS) w]
puts $out "edge,pin,direction,layer,x_um,y_um"
foreach row [lsort -index 0 -dictionary [lsort -real -decreasing -index 1 $rows]] {
  lassign $row edge y x name layer direction
  puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $edge $name [string tolower $direction] $layer $x $y]
}
close $out
