source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(TOP_IN)
read_timing SS
read_liberty $::env(BANK_LIB_SS)
read_constraints $::env(TOP_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
check_constraints 1
free_test_controls
check_macros
check_supplies

# The arbitration cone reaches from the port stages at the west edge to every
# bank's launch unit, and with the stock net weights the placer spread it over
# 250 um, putting 140 to 170 ps of wire into its worst paths. The critical
# nets get up to four times the weight of the others.
global_placement -timing_driven -density $place_density -timing_driven_net_weight_max $timing_net_weight_max

write_db $::env(TOP_OUT)
