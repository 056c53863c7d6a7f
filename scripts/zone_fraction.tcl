# Share of each unit's cells inside its zone of the plan (west zone x < 700 um; east zone x > 3,610 um),
# by cell centre. openroad -exit scripts/zone_fraction.tcl, with ODB in the environment
read_db $::env(ODB)
set block [ord::get_db_block]
foreach {pre side edge} {u_lane0/ east 3610 u_lane1/ east 3610 u_lane2/ east 3610 u_lane3/ east 3610 u_xbar/ east 3610 u_ingest/u_fifo/ west 700 u_traj/ west 700 u_regs/ west 700} {
  set n 0; set in 0
  foreach inst [$block getInsts] {
    if {[string first $pre [$inst getName]] != 0} continue
    set b [$inst getBBox]; set x [expr {([$b xMin]+[$b xMax])/2000.0}]
    incr n
    if {($side eq "east" && $x > $edge) || ($side eq "west" && $x < $edge)} { incr in }
  }
  puts [format "%-18s %6d cells, %5.1f%% %s of x = %d um" $pre $n [expr {100.0*$in/max($n,1)}] $side $edge]
}
