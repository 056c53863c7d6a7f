# Antenna rounds after detailed routing. The flow's own round stays off (SKIP_ANTENNA_REPAIR_POST_DRT):
# its incremental global route stopped twice on GRT-0183 in run full-r8 (r10). Here the tree's
# non-default rules come off for each round's repair and its incremental global route, and go back
# on before the router runs (rsmp_ndr in flow/grt_setup.tcl): left off, the router broke the
# trunk's wide wires (variant r17). flow/grt_setup.tcl also gives repair_antennas its margin and
# -allow_congestion, and lifts the holds that a diode can't join.
source $::env(FLOW_DIR_RSMP)/grt_setup.tcl

# all_args: the detailed router's arguments in the flow's detail_route.tcl
for {set round 1} {$round <= $::env(RSMP_DRT_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  utl::info FLW 981 "antenna round $round after detailed routing"
  utl::info FLW 982 "non-default rule taken off [rsmp_ndr::take_off] nets for the repair"
  set repaired [repair_antennas]
  if {$repaired} {
    utl::info FLW 936 "trunk nets unrouted for the router: [rsmp_ndr::unroute_trunk]"
  }
  utl::info FLW 978 "non-default rule put back on [rsmp_ndr::put_back] nets"
  if {!$repaired} {
    break
  }
  detailed_route {*}$::all_args
}
