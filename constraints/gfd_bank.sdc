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
# The budgets are the top's share of each cycle, read from four placements of
# the top at SS and FF with ideal clocks over all eight bank copies (runs
# record top_place_2, section Bank port budgets). A maximum is the latest
# arrival at an input, or the time from an output to the top's capture, plus
# 30 ps for the skew between the top's registers and the bank's mean arrival,
# rounded up to 10 ps. A minimum is the earliest arrival at FF less 30 ps,
# rounded down to 10 ps and at least 0, so that hold repair pads only what
# the top does not already give.
# Three budgets were re-derived from the routed top, whose flat budget table
# (run record top_route_3) found the east banks' retire outputs using 495 ps
# and their scan inputs 635 ps in func and 4,538 ps in shift: ret_* 560,
# scan_in 700 in func and 4,600 in shift, each the measured figure plus the
# 30 ps of skew and about 35 ps for a rebuilt top. The bank's own paths to and
# from these ports had 270 ps or more to spare against the old budgets.
# The minimum of verdict_probe was re-derived by the rule above from the flat
# budget table of run record clean_run_1, whose earliest arrival was 27.3 ps
# (bank 5, shift, FF): 0 ps, so the bank pads those paths itself.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc bank_inputs {names min max} {
  global core
  set ports [get_ports $names]
  set_input_delay {*}$core -max $max $ports
  set_input_delay {*}$core -min $min $ports
}

proc bank_outputs {names max} {
  global core
  set ports [get_ports $names]
  set_output_delay {*}$core -max $max $ports
  set_output_delay {*}$core -min 0 $ports
}

# slot launch
bank_inputs {slot_valid slot_kind* slot_probe*} 0 400
bank_inputs {slot_port* slot_opcode* slot_shared} 30 660
bank_inputs {slot_host* slot_region* slot_block* slot_partition*} 30 840

# verdicts, credits, injection, reset
bank_inputs {verdict_valid verdict_grant} 30 580
bank_inputs verdict_probe* 0 580
bank_inputs evict_credit 0 440
bank_inputs {inject_valid inject_double inject_bit_*} 0 550
bank_inputs rst_n 40 560

# results, probe answers and reports
bank_outputs {result_*} 790
bank_outputs {verdict_out_*} 650
bank_outputs {table_rdata*} 690
bank_outputs {ret_*} 560
bank_outputs {error_* corrected_valid inject_done} 440
bank_outputs {fill_*} 250

# scan chains
# In shift the top's scan ports are timed at 4 ns and up to 600 ps of the
# top's wiring lie between them and the bank's, so the bank gives them 4.6 ns.
# In func the chains stand still and their ports take the measured budgets.
if {$mode eq "func"} {
  bank_inputs {scan_in*} 30 700
  bank_outputs {scan_out*} 630
} else {
  bank_inputs {scan_in*} 0 4600
  bank_outputs {scan_out*} 4500
}
