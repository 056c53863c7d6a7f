# before the tree: root gates beside their pins, the ingest input registers beside theirs, then a
# trunk for each branch of the stoppable clocks
source $::env(FLOW_DIR_RSMP)/clock_roots.tcl
source $::env(FLOW_DIR_RSMP)/input_registers.tcl
source $::env(FLOW_DIR_RSMP)/clock_trunk.tcl
