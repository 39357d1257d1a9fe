source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(TOP_REPORTS)
file mkdir $reports

read_db $::env(TOP_IN)
read_timing SS
read_liberty $::env(BANK_LIB_SS)
source $::env(FLOW_DIR)/gfd_top/scan_stitch.tcl
read_constraints $::env(TOP_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
check_constraints
free_test_controls
global_connect
check_supplies

# port buffers and tie cells
# Every switching port gets a buffer of its own at the pin. The one tie cell
# that synthesis leaves would reach constant outputs on all edges, so each
# load gets a tie beside it.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_high_cell/H]

# repair at placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $::env(TOP_OUT)

# reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/gfd_top/report.tcl
