# before the tree: root gates beside their pins, then the port registers onto nets of their own
source $::env(FLOW_DIR_RSMP)/clock_roots.tcl
source $::env(FLOW_DIR_RSMP)/clock_ports.tcl
