source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(BANK_REPORTS)

read_db $::env(BANK_IN)
read_timing {SS FF}
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
free_test_controls

# global route, M1 to M6 only
# the bank owns M1 to M6 and the top's M7 straps cross it, so nothing is
# routed above M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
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

# repair on the routed wires
# parasitics now follow the global routes. repair works on both corners, and
# the changed nets are routed again incrementally.
if {$overflow == 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
write_guides $::env(BANK_BUILD)/8_grt.guide
write_db $::env(BANK_OUT)
