set design gfd_top
set bank_master gfd_bank

# outline
# The die is built around the bank's abstract, whatever its size: 2.16 um
# (8 rows) from the die edge to the banks, and 8.64 um channels between bank
# columns. A channel carries the 87 APB pins (with pclk and presetn) north at
# 18 pins an um on every second M5 and M7 track, 4.8 um, plus a 1.08 um row
# halo on each side and clearance, and stays under the 12 um limit.
set die_margin 2.16
set core_margin 1.08
set channel_width 8.64
set bank_halo 1.08

# spine
# Every east-west wire runs in the spine on M4 and M6, because the banks own
# M1 to M6 and M7 is vertical. Global routing counts 0.75 of each track, and
# 85% of those go to the buses at the cut, the rest to the spine's cells,
# repeaters, grid vias and clock trunk.
set spine_layers {M4 M6}
set routing_adjustment 0.25
set bus_share 0.85

# wires at the cut beside the west banks that are not bank pins
# Each port's context line is 87 bits and its valid (gfd_context_line). The
# scan wires are the chains of banks 0 and 4 from the test pins east of the
# cut, and the top's four chains, which may cross it once each way.
set context_bits 88
set ports 4
set scan_wires 16
set clock_and_test_wires 3
set bank_reset_wires 1

# layers
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4

# pins
# West and east edge pins alternate between M4 and M6 inside the spine, south
# edge pins between M5 and M7 inside their channel.
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set pin_length 0.4
set pin_group_gap 1.0

# placement
set tap_distance 25
set place_density 0.45
set timing_net_weight_max 4
