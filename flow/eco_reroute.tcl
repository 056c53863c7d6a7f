# Reroute from scratch the nets named in a file, on a routed database, and nothing else.
# The ECO on r18 (variant r19) left 15 trunk and spine nets of the clock trees split in two (sign-off:
# nets with partial parasitics), while every router pass ended at 0 violations. Each such net loses
# all its wires here and is routed again whole. The non-default rules stay on every net: this stage
# does not take them off, since taking them off and putting them back around the incremental
# global routes is the one step that the broken runs (r17, r19) had in common.
# env: ODB (routed, with fill), OUT, OUT_DIR, NETS (file, one net name a line), FLOW_DIR_RSMP, NUM_CORES
set route_end_iteration 30

read_db $::env(ODB)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set names {}
set fh [open $::env(NETS)]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend names $line }
}
close $fh
if {[llength $names] == 0} {
  utl::error FLW 939 "no net named in $::env(NETS)"
}

# Every net of the trunk's rule (flow/clock_trunk.tcl) is routed again too. The 15 nets that r20
# rerouted came out whole, and the other 17 trunk nets, whole in r19, came out split: a router
# pass on a routed database breaks the trunk nets that it does not route itself.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "rsmp_trunk" && [$net getName] ni $names} {
    lappend names [$net getName]
  }
}

remove_fillers
source $::env(FLOW_DIR_RSMP)/grt_setup.tcl
global_route -start_incremental
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 938 "net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 937 "reroute: $destroyed of [llength $names] nets lost their wires"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/reroute_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $::env(OUT_DIR)/reroute_antennas.log
write_db $::env(OUT_DIR)/reroute_routed.odb
source $::env(FLOW_DIR_RSMP)/padding.tcl
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
source $::env(FLOW_DIR_RSMP)/supplies.tcl
check_placement -verbose
write_db $::env(OUT)
