# after global placement: the scan chains by location, then every new cell on the supplies
source $::env(FLOW_DIR_RSMP)/scan_stitch.tcl
source $::env(FLOW_DIR_RSMP)/supplies.tcl
