source $::env(FLOW_DIR)/common/load.tcl

read_db $::env(VIEW_SOURCE)

# The bank owns M1 to M6 over its whole outline, so every layer it uses is
# written as one full obstruction and the top routes nothing through it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
