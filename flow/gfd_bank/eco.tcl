source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(BANK_BUILD)
set reports $::env(BANK_REPORTS)

read_db $::env(BANK_IN)
read_timing {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set eco_sdc $::env(BANK_SDC)
set eco_out $::env(BANK_OUT)

# repair limits
# hold is held to the repair's margin, because flat timing reads hold inside
# the bank 4 to 6 ps worse than the bank alone
set eco_name eco
set setup_margin 10
set misses_stop 1
set full_reroute 0
set route_from_guides 0
set delay_cell_pass 1
set skip_buffer_removal 0

source $::env(FLOW_DIR)/common/eco.tcl
