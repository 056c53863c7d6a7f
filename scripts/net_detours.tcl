# Routed nets that leave their pins' bounding box: for each routed signal net, the half-perimeter
# of its wire's bounding box against that of its pins. A net routed round an SRAM row shows as
# a large excess. Reports the worst LIMIT nets and the count over EXCESS_UM.
# env: ODB (routed database); LIMIT (default 30); EXCESS_UM (default 200)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 30}]
set excess_um [expr {[info exists ::env(EXCESS_UM)] ? $::env(EXCESS_UM) : 200.0}]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  # pins: cell pins and ports
  set px {}; set py {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend px $x; lappend py $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend px [$box xMin]; lappend py [$box yMin]
  }
  if {[llength $px] < 2} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set wx {}; set wy {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend wx $x; lappend wy $y
    }
  }
  if {[llength $wx] == 0} continue
  set px [lsort -integer $px]; set py [lsort -integer $py]
  set wx [lsort -integer $wx]; set wy [lsort -integer $wy]
  set pin_hp [expr {([lindex $px end] - [lindex $px 0] + [lindex $py end] - [lindex $py 0]) / $dbu}]
  set wire_hp [expr {([lindex $wx end] - [lindex $wx 0] + [lindex $wy end] - [lindex $wy 0]) / $dbu}]
  set excess [expr {$wire_hp - $pin_hp}]
  lappend rows [list $excess $pin_hp $wire_hp [$net getName] \
    [format "x %.0f..%.0f y %.0f..%.0f" [expr {[lindex $wx 0]/$dbu}] [expr {[lindex $wx end]/$dbu}] \
       [expr {[lindex $wy 0]/$dbu}] [expr {[lindex $wy end]/$dbu}]]]
}
if {$routed == 0} {
  puts "FAIL  no routed signal net in $::env(ODB)"
  utl::error FLW 904 "no routed signal net in $::env(ODB)"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $excess_um} { incr over }
}
puts [format "%-10s %-10s %-10s %-40s %s" "excess_um" "pins_hp_um" "wire_hp_um" "net" "wire extent (um)"]
foreach row [lrange $rows 0 [expr {$limit - 1}]] {
  lassign $row excess pin_hp wire_hp name extent
  puts [format "%-10.0f %-10.0f %-10.0f %-40s %s" $excess $pin_hp $wire_hp $name $extent]
}
puts "summary: $over of $routed routed signal nets reach more than $excess_um um beyond their pins' bounding box (half-perimeter)"
