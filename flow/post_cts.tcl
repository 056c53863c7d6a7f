# After the tree, as the flow's sign-off notes say: root gates driven by strong buffers, both
# branches of each stoppable clock balanced,
# the SDC read again with the tree built (port budgets then count from the mean register arrival),
# then timing repair and legalization.
source $::env(FLOW_DIR_RSMP)/clock_drive.tcl
source $::env(FLOW_DIR_RSMP)/clock_balance.tcl
set ::clock_tree_built 1
source $::env(RSMP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR_RSMP)/supplies.tcl
