# Where the crossbar's register stages and multiplexers, the history unit's registers and lanes 0 and 3
# lie: count, and x and y at the minimum, median and maximum, in um. Used to judge the plan's zones for
# the crossbar (gather stage in the centre channel, select stage in the east zone).
# openroad -exit scripts/xbar_spread.tcl, with ODB in the environment
read_db $::env(ODB)
set block [ord::get_db_block]
set groups {bank_q u_xbar/bank_q lanewin u_xbar/lane_window selq u_xbar/select_q hist_rd u_history/ lane0 u_lane0/ lane3 u_lane3/}
foreach {tag pre} $groups { set xs($tag) {}; set ys($tag) {} }
set xs(mux) {}; set ys(mux) {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  set b [$inst getBBox]
  set x [expr {([$b xMin]+[$b xMax])/2000.0}]; set y [expr {([$b yMin]+[$b yMax])/2000.0}]
  set hit 0
  foreach {tag pre} $groups {
    if {[string first $pre $n] == 0 && ($tag ne "hist_rd" || [$inst findITerm CLK] ne "NULL")} { lappend xs($tag) $x; lappend ys($tag) $y; set hit 1; break }
  }
  if {!$hit && [string first u_xbar/ $n] == 0} { lappend xs(mux) $x; lappend ys(mux) $y }
}
foreach tag [array names xs] {
  set l [lsort -real $xs($tag)]; set m [lsort -real $ys($tag)]; set k [llength $l]
  if {$k == 0} continue
  puts [format "%-8s %5d  x %7.1f %7.1f %7.1f  y %6.1f %6.1f %6.1f" $tag $k [lindex $l 0] [lindex $l [expr $k/2]] [lindex $l end] [lindex $m 0] [lindex $m [expr $k/2]] [lindex $m end]]
}
