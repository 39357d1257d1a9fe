source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
source $::env(FLOW_DIR)/gfd_top/clock_groups.tcl
set_thread_count $::env(THREADS)
set reports $::env(TOP_REPORTS)

read_db $::env(TOP_IN)
read_timing {SS FF}
read_liberty -corner SS $::env(BANK_LIB_SS)
read_liberty -corner FF $::env(BANK_LIB_FF)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
free_test_controls

# global route, M2 to M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt \
  -allow_congestion -verbose
set text [utl::teeStringEnd]

# overflow, from the router's usage table
proc overflow_of {text} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
    stage_fail "the global router printed no usage table"
  }
  return $total
}
set overflow [overflow_of $text]
puts "global route overflow: $overflow"

# tree trim and repair on the routed wires
# parasitics now follow the global routes. the tree is first brought back
# into its 24 ps window on them, then repair works on both corners, and the
# changed nets are routed again incrementally.
if {$overflow == 0} {
  estimate_parasitics -global_routing
  lassign [bank_clock $::env(BANK_LIB_SS)] bank_first bank_mean bank_last bank_source
  set window_high [latest_node]
  balance_clock_tree [expr {$window_high - 24.0}] $window_high
  global_route -start_incremental
  repair_design -slew_margin 20
  # buffer removal is left out: on the incremental routes it crashed
  # (signal 11 in estimateSlewsAfterBufferRemoval) on nets not yet rerouted
  repair_timing -setup -setup_margin 30 -repair_tns 50 -skip_buffer_removal
  set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement
  check_placement -verbose
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt -verbose
  set overflow [overflow_of [utl::teeStringEnd]]
  puts "global route overflow after repair: $overflow"
}
global_connect
check_supplies

set handle [open $reports/grt_overflow.txt w]
puts $handle "overflow $overflow"
close $handle
write_guides $::env(TOP_BUILD)/8_grt.guide
write_db $::env(TOP_OUT)
