# openroad -exit scripts/place_congestion.tcl, with ODB, GUIDES and REPORT in the environment: a trial global route
# of the placed design on met1 to met4, for its overflow; nothing is written back
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -allow_congestion -congestion_report_file $::env(REPORT) -guide_file $::env(GUIDES) -verbose
