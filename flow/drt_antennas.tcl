# Antenna rounds after detailed routing. The flow's own round stays off (SKIP_ANTENNA_REPAIR_POST_DRT):
# it runs with the clock tree's non-default rules on, and its incremental global route stopped
# twice on GRT-0183 in run full-r8 (r10). Here the rules come off first, as in the ECO stage,
# whose three rounds on r13 (variant r16) met no GRT-0183 and took the nets over the ratio from
# 266 to 36 and 7, each round's router pass ending at 0 violations. The trunk's routed wires keep
# their width; only a net that the router routes again loses it. flow/grt_setup.tcl gives
# repair_antennas its margin and -allow_congestion, and lifts the holds that a diode can't join.
source $::env(FLOW_DIR_RSMP)/grt_setup.tcl

set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr ndr_nets
}
utl::info FLW 982 "non-default rule taken off $ndr_nets nets before the antenna rounds"

# all_args: the detailed router's arguments in the flow's detail_route.tcl
for {set round 1} {$round <= $::env(RSMP_DRT_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  utl::info FLW 981 "antenna round $round after detailed routing"
  if {![repair_antennas]} {
    break
  }
  detailed_route {*}$::all_args
}
