# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "gfd_top.sdc: SIGNOFF_MODE is $mode, not func or shift"
}

# clocks
# in shift the tester drives clk and pclk at 100 MHz
if {$mode eq "func"} {
  set clk_period 1000
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "func"} {
  # scan_en and scan_mode are low in functional operation, so no scan input is selected and the scan outputs stay low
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
# the banks hold the fakerams, so they are found here only when the banks are read flat
foreach macro {fakeram_256x64 fakeram_256x128} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
if {$mode eq "func"} {
  set fabric_budget 450
  set result_budget 500
  set invalidation_budget 400
  set apb_budget 5000
} else {
  set fabric_budget 4000
  set result_budget 4000
  set invalidation_budget 4000
  set apb_budget 4000
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# fabric request ports
set fabric_inputs [get_ports {fab*_valid fab*_addr* fab*_spid* fab*_opcode* fab*_tag*}]
set_input_delay {*}$core -max $fabric_budget $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max $fabric_budget [get_ports fab*_ready]
set_output_delay {*}$core -min 0 [get_ports fab*_ready]

# result ports
set result_outputs [get_ports {res*_valid res*_dpa* res*_partition* res*_tag* res*_status*}]
set_input_delay {*}$core -max $result_budget [get_ports res*_ready]
set_input_delay {*}$core -min 0 [get_ports res*_ready]
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# invalidation port
set invalidation_outputs [get_ports {inv_valid inv_block* inv_mask* inv_tag* inv_spid* inv_host* inv_partition* inv_kind*}]
set_input_delay {*}$core -max $invalidation_budget [get_ports inv_ready]
set_input_delay {*}$core -min 0 [get_ports inv_ready]
set_output_delay {*}$core -max $invalidation_budget $invalidation_outputs
set_output_delay {*}$core -min 0 $invalidation_outputs

# apb
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$bus -max $apb_budget $apb_inputs
set_input_delay {*}$bus -min 0 $apb_inputs
set_output_delay {*}$bus -max $apb_budget $apb_outputs
set_output_delay {*}$bus -min 0 $apb_outputs

# scan chains
# chains 0 to 18 (0 to 15 through the banks) shift on clk and chain 19 on
# pclk. In func the chains stand still and their ports get a nominal 100 ps,
# which leaves 400 ps of the top's wiring inside the 500 ps that a bank
# allows at its own scan pins.
if {$mode eq "func"} {
  set scan_budget 100
} else {
  set scan_budget 4000
}
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports $clk_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$core -max $scan_budget [get_ports $clk_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$bus -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$bus -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[19]}]

# clock crossings
# clk and pclk are asynchronous. Each path from pclk to clk is the APB side's
# request into its two-flop synchronizer, or the address, write data and
# direction that the request qualifies. Those words change only while the
# request is low and the core's copy of it is seen low, and the core takes them
# only after two clk cycles of synchronization, so 1 ns bounds the request's
# path and keeps the words settled well before they are used.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the edges of two asynchronous clocks have no fixed relation, so no hold check applies
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# each path from clk to pclk is the core side's acknowledge, copy of the
# request or out-of-reset flag into the APB side's synchronizer, or the read
# data and error flag that the acknowledge qualifies and that stay unchanged
# until the core has seen the request withdrawn. The same 1 ns bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no fixed edge relation here either
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# reset inputs
# rst_n and presetn are asynchronous to their clocks and reach only the first
# flop of their own two-flop synchronizer, which samples them as data. Their
# input delays only name that clock, and the bound below times the wire.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$bus 0 [get_ports presetn]
# 1 ns keeps the raw reset's wire short, so the first stage gets nearly its whole cycle to settle
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# a reset may change at any time against its clock, so no hold check applies
set_false_path -hold -from [get_ports {rst_n presetn}]
