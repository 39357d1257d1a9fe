set design gfd_bank

# outline
# the floorplan derives the outline from the netlist, so that any way count
# from 3 to 6 fits. the core is as wide as the macro row (macro_row.tcl) plus
# the east keep-out, and as high as 54% utilization needs, counting cells,
# taps and macros over the core as sign-off does. the cells are taken after
# the scan swap, grown by the 1% that placement repair added on the four-way
# bank, and the taps take half a percent of the core at a 25 um pitch.
# at five ways the row is 16.72 + 12.80 (grant channel, 266 pins) + 2 x
# (16.72 + 13.18 + 16.72) + 2.16 (back gap) + 7.67 (single channel, 138 pins)
# + 16.72 = 149.30 um, so the core is 150.39 um wide. 3,857 um2 of cells
# after the scan swap and 4,916 um2 of macros then need
# (3,857 x 1.01 + 4,916) / (0.54 - 0.005) = 16,470 um2, a core 109.6 um
# high and a die of 152.55 x 111.78 um (aspect 1.36).
# six ways would pass an aspect of 1.5 at 54%: the height then rises to keep
# 1.5 and utilization falls to about 51%.
set core_margin 1.08
set utilization_target 54.0
set utilization_tolerance 6.0
set placement_growth 1.01
set tap_share 0.005
set max_aspect 1.5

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
# routed nets came out up to 10% slower in slew than their estimates, so
# repair keeps 20% below the limit
set slew_margin 20
set scan_chains 2

# clock tree
# BUFx12 drives the clusters on M5. Buffers and gates are SLVT, because in
# LVT the registers' insertion was 249 ps mean at SS against the bank's
# 200 ps share of the 600 ps limit.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL}
set clock_gate ICGx4_ASAP7_75t_SL
set clock_gate_large ICGx8DC_ASAP7_75t_SL
set gate_large_fanout 48
set cts_setup_margin 20
# hold repair aims 5 ps past zero, because flat timing at the top reads hold
# inside a bank about 5 ps worse than the bank alone. every ps more costs
# hundreds of buffers on the scan chains.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 30

# routing
set route_adjustment 0.25
# extraction took 10 ps of setup from the global routes' estimate, so repair
# on the global routes aims 30 ps past zero
set route_setup_margin 30
# detailed route starts only within this much of setup at SS
set route_setup_floor -25
set route_drc_iterations 64
# plain fillers only, since decaps added after routing can break spacing to the wires
set fill_cells {FILLER FILLERxp5}
