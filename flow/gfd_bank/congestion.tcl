source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl

# routing congestion of the global routes, gcell by gcell
# the heat map fills only in a GUI session, so this runs under -gui with an
# offscreen display and writes the map as a table for congestion_png.py
read_db $::env(BANK_IN)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(BANK_CONGESTION)
exit
