source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(BANK_IN)
read_timing SS
source $::env(FLOW_DIR)/gfd_bank/scan_stitch.tcl
read_constraints $::env(BANK_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
check_constraints
free_test_controls
global_connect
check_supplies

# repair at placement
# synthesis gives each constant one tie cell for the whole bank. every load
# gets a tie cell of its own beside it, so no constant net spans the bank.
repair_tie_fanout -separation 0.5 $tie_low_cell/L
repair_tie_fanout -separation 0.5 $tie_high_cell/H
# port buffers
# every port gets a buffer of its own, so that no port drives or loads logic
# directly and its timing does not follow the logic behind it
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $::env(BANK_OUT)
