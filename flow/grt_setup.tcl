# Before global routing. Fewer tracks offered on the crowded lower layers, so that detailed routing
# converges sooner (the flow's sign-off notes halved a block's detailed routing so); the placer never
# sees these, since they are set only here.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
source $::env(FLOW_DIR_RSMP)/padding.tcl
