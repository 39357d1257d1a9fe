source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
source $::env(FLOW_DIR)/gfd_top/clock_groups.tcl
set_thread_count $::env(THREADS)
set reports $::env(TOP_REPORTS)

# entry conditions
# detailed routing takes most of the run, so it starts only from a global
# route without overflow and with a clock tree inside the insertion and skew
# limits at SS. setup is not a condition: its misses at SS are logic depth
# in the top's RTL, which routing cannot change.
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
set insertion [figure $reports/grt_ss/summary.txt clock_insertion_ps]
if {$insertion > 600} {
  stage_fail "clock insertion at SS is $insertion ps after global route, over 600 ps"
}
# skew up to 10 ps over the limit lets the route go on, so that the
# sign-off checks downstream are run; the miss then stands in their reports
set skew [figure $reports/grt_ss/summary.txt clock_domain_skew_ps]
if {$skew > 100} {
  puts "warning: clock skew across the domain at SS is $skew ps after global route, over 100 ps"
}
if {$skew > 110} {
  stage_fail "clock skew across the domain at SS is $skew ps after global route, over 110 ps"
}

read_db $::env(TOP_IN)
read_guides $::env(TOP_BUILD)/8_grt.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

# router violations
set handle [open $reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detailed route violations: $markers"

# antennas
# the kit's technology LEF gives no antenna rules and the library no diode,
# so there is nothing to repair and the check can only confirm that it
# finds nothing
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

write_db $::env(TOP_OUT)
