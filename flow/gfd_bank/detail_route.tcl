source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(BANK_REPORTS)

# entry conditions
# detailed routing takes most of the run, so it starts only from a global
# route without overflow and with setup nearly met at SS
proc figure {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key (\\S+)" $text -> value]} {
    stage_fail "$file has no $key"
  }
  return $value
}
set overflow [figure $reports/grt_overflow.txt overflow]
if {$overflow != 0} {
  stage_fail "global route left an overflow of $overflow"
}
set setup [figure $reports/grt_ss/summary.txt setup_wns_ps]
if {$setup < $route_setup_floor} {
  stage_fail "setup at SS is $setup ps after global route, below $route_setup_floor ps"
}

read_db $::env(BANK_IN)
read_guides $::env(BANK_BUILD)/8_grt.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_drc_iterations -save_guide_updates -verbose 1

# router violations
set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detailed route violations: $markers"

# antennas
# the kit's technology LEF gives no antenna rules, so the check can only
# confirm that it finds nothing
utl::teeStringBegin
check_antennas -report_file $reports/antenna.rpt -verbose
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $text -> antenna_nets]} {
  set antenna_nets unread
}
puts "antenna net violations: $antenna_nets"

set handle [open $reports/route_summary.txt w]
puts $handle "router_violations $markers"
puts $handle "antenna_net_violations $antenna_nets"
close $handle

write_db $::env(BANK_OUT)
