# Before global routing. Fewer tracks offered on the crowded lower layers, so that detailed routing
# converges sooner; the placer never sees these, since they are set only here. The sign-off notes'
# 0.6, 0.45, 0.2 and 0.15 kept overflow for 30 rounds on this strip (run r2), whose west cluster and
# centre channel are dense while the trial route at 0.2 overflowed at 22 places only.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
source $::env(FLOW_DIR_RSMP)/padding.tcl
