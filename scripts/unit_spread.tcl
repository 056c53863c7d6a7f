# Where a unit's cells lie along the strip: count, and x at the minimum, median and maximum, in um.
# Used to judge the zones of the plan (west zone x < 700 um) on a placed database.
# openroad -exit scripts/unit_spread.tcl, with ODB and PREFIX (an instance name prefix) in the environment
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set xs {}
foreach inst [$block getInsts] {
  if {[string first $::env(PREFIX) [$inst getName]] != 0} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 976 "[$inst getName] is not placed"
  }
  lappend xs [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
}
if {[llength $xs] == 0} {
  utl::error FLW 977 "no instance under $::env(PREFIX)"
}
set xs [lsort -real $xs]
set n [llength $xs]
puts [format "%s: %d cells, x min %.1f, median %.1f, max %.1f um" $::env(PREFIX) $n \
  [lindex $xs 0] [lindex $xs [expr {$n / 2}]] [lindex $xs end]]
