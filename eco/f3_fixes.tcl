# The last open net of variant f3 (runs/full-r13.rst), fixed on its routed database. Sourced by
# flow/eco_timing.tcl (ECO_SCRIPT) after the incremental route has started. Run: make eco
# ECO_FROM=f3 FLOW_VARIANT=f4 ECO_REPAIRS=0 ECO_SCRIPT=eco/f3_fixes.tcl.
set fix_block [ord::get_db_block]

# 1. test_mode open between its port and eco_test_mode_port_buf64975/A in f2 and f3. The buffer
# sits 12 um from the port pin, within one global-route cell, and the incremental global route
# gives such a net no guides, so the detailed router never routes it (f3's stage had put the pin
# back, and the net still had no guide). Moved 40 um east, the net spans cells: a trial of the
# incremental route on f3's database then gave it 4 guides.
set port_buffer [$fix_block findInst eco_test_mode_port_buf64975]
if {$port_buffer eq "NULL"} {
  utl::error FLW 873 "ECO fix 1: eco_test_mode_port_buf64975 not found"
}
set fix_move_dbu 40000
lassign [$port_buffer getLocation] x y
$port_buffer setPlacementStatus PLACED
$port_buffer setLocation [expr {$x + $fix_move_dbu}] $y
utl::info FLW 872 "ECO fix 1: eco_test_mode_port_buf64975 moved 40 um east, away from the test_mode port"
