set design gfd_bank

# outline
# the bank is a fixed outline of the top's floorplan, 135 x 100 um (aspect 1.35),
# sized for 22,000 cells of 0.14 um2 and 4,213 um2 of macros at 54% utilization.
set die_width 135.0
set die_height 100.0
set core_margin 1.08
set utilization_target 54.0
set utilization_tolerance 6.0

# macros
# a channel carries every pin's wire north on M3 and M5, 48.6 tracks an um,
# half of them free of local wiring and straps: 0.04 um a pin, plus the keep-outs.
set macro_halo 1.08
set channel_per_pin 0.04
set grant_master fakeram_256x128
set way_master fakeram_256x64
set channel_density 0.35

# pins
set pin_layers {M5 M3}
set pin_length 0.4
set pin_group_gap 2.0

# layers
set min_routing_layer M2
set max_routing_layer M6
set clock_min_layer M4

# placement
set tap_distance 25
set place_density 0.62
# repair aims past zero slack, for the tree's skew and the routed wires to come
set setup_margin 50
set scan_chains 2
