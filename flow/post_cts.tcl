# After the tree, as the flow's sign-off notes say: the trunk's taps matched to one arrival
# (flow/trunk_match.tcl), the SDC read again with the tree built (port budgets then count from the
# mean register arrival), then timing repair and legalization.
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR_RSMP)/trunk_match.tcl
set ::clock_tree_built 1
source $::env(RSMP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR_RSMP)/supplies.tcl
