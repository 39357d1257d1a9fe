# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "gfd_bank.sdc: SIGNOFF_MODE is $mode, not func or shift"
}

# clock
if {$mode eq "func"} {
  set clk_period 1000
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# test controls
if {$mode eq "func"} {
  # scan_en and scan_mode are low in functional operation, so no scan input is selected
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  # the tester holds scan_en and scan_mode high while it shifts, so every flop takes its scan input
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only macros
foreach macro {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
# the clock port gets no driver while the flow writes the bank's timing views
# (TIMING_VIEW set), because write_timing_model would add it to every arc
if {[info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
# every slot, verdict, credit and injection input comes from a register on the
# top's spine, one hop of about 560 um of buffered M4 or M6 from the farthest
# bank. At SS, with the platform's M4 resistance and capacitance and an LVT
# BUFx12f every 95 um, the hop takes about 365 ps including the launching
# flop, 385 ps with the late derate. Another 50 ps cover the skew between the
# top's launch register and the bank's registers and 65 ps the detour into the
# bank's pins, so the inputs get 500 ps. The outputs go back over a similar hop into the result crossbar and
# the top's port registers (335 ps of wire, 60 ps of crossbar, 20 ps of setup
# and the same 50 ps of skew), also rounded up to 500 ps. The bank keeps 470 ps
# at each side, where it has only its port registers and their hold buffers.
# The minimum delays are 0, so the bank closes hold by itself and the top's
# flop and wire delay stay as margin. These budgets stand until the top's
# spine is placed.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# spine interface
set spine_inputs [get_ports {rst_n slot_* verdict_valid verdict_probe* verdict_grant evict_credit inject_valid inject_double inject_bit_*}]
set spine_outputs [get_ports {verdict_out_* table_rdata* result_* ret_* error_* corrected_valid inject_done fill_*}]
set_input_delay {*}$core -max 500 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 500 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# scan chains
# the top's scan ports are timed at 4 ns in shift and up to 500 ps of the
# top's wiring lie between them and the bank's, so the bank gives them 4.5 ns.
# In func the chains stand still and their ports take the spine's budget.
if {$mode eq "func"} {
  set scan_budget 500
} else {
  set scan_budget 4500
}
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
