# Zones of the plan for global placement: the four lanes east of the banks, and the ingest unit with
# its FIFO west of them. Each zone is an inclusive region: its units' cells stay inside it, and other
# cells may still use it. Buffers that placement and repair add join no zone.
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set zones {
  west {u_ingest}
  east {u_lane0 u_lane1 u_lane2 u_lane3}
}
set bank_clearance 20.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# the banks' extent from west to east
set banks_lx inf
set banks_ux -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set banks_lx [expr {min($banks_lx, [[$inst getBBox] xMin] / $dbu)}]
  set banks_ux [expr {max($banks_ux, [[$inst getBBox] xMax] / $dbu)}]
}
set bounds [dict create \
  west [list [expr {[$core xMin] / $dbu}] [expr {$banks_lx - $bank_clearance}]] \
  east [list [expr {$banks_ux + $bank_clearance}] [expr {[$core xMax] / $dbu}]]]

dict for {zone units} $zones {
  lassign [dict get $bounds $zone] x1 x2
  set region [odb::dbRegion_create $block $zone]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [$core yMin] [expr {round($x2 * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region $zone]
  set count 0
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] /] 0] in $units} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 931 "zone $zone: no cell of $units"
  }
  utl::info FLW 932 "zone $zone: $count cells of $units in x [format {%.1f to %.1f} $x1 $x2] um"
}
