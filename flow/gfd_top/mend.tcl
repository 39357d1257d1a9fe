source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set eco_sdc $::env(TOP_SDC)
set eco_out $::env(TOP_OUT)

read_db $::env(TOP_IN)
read_timing {SS FF}
read_liberty -corner SS $::env(BANK_LIB_SS)
read_liberty -corner FF $::env(BANK_LIB_FF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# repair limits
# the reroute of the ECO stage moves wires that its repair had judged by
# their placement estimate. this pass judges slew and hold on the extracted
# wiring and routes only the nets it touched. its pass of delay cells is left
# out: in a trial the one delay cell that it added left every cell of the top
# unlocked for legalization, so 58,495 nets, the clock nets among them, were
# to be routed again.
set slew_margin 20
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
set hold_buffer_percent 2
set route_drc_iterations 64
set misses_stop 0
set eco_name mend
# setup aims 15 ps past zero, since this resizer too times the nets it
# examines by their estimate: it read +10.5 ps at an endpoint that sign-off
# then failed by 3.8 ps (run record clean_run_2)
set setup_margin 15
set skip_buffer_removal 1
set full_reroute 0
set route_from_guides 0
set delay_cell_pass 0

source $::env(FLOW_DIR)/common/eco.tcl
