source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
source $::env(FLOW_DIR)/gfd_top/clock_groups.tcl
set_thread_count $::env(THREADS)

# one corner a session
# timing as sign-off's func mode sees it, with the banks by their view of
# the same corner. a session with both corners would mix their arrivals.
set stage $::env(TOP_STAGE)
set corner $::env(TOP_CORNER)
set reports $::env(TOP_REPORTS)/${stage}_[string tolower $corner]
file mkdir $reports
read_db $::env(TOP_IN)
read_timing $corner
read_liberty $::env(BANK_LIB)
source $::env(FLOW_DIR)/common/rc.tcl
set ::clock_tree_built 1

# the tree and the global-route stage are read on global routes, because the
# placement estimate takes every clock wire as M5 and overstates the trunk.
# guides read back carry no parasitics, so the routes are made again. the
# router needs the clocks, so these stages read the constraints first.
# Later stages read the parasitics, the constraints and the parasitics again,
# as sign-off does: the port budgets count from the register nearest the mean
# clock arrival, which needs the wires, and a load that the constraints set
# after the parasitics is timed from the old reduced model until they are
# read again.
if {$stage in {cts grt}} {
  read_constraints $::env(TOP_SDC)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef $::env(TOP_SPEF)
  read_constraints $::env(TOP_SDC)
  read_spef $::env(TOP_SPEF)
}
set block [ord::get_db_block]

# cells, area and shares
# banks, fill, decap and taps are left out of the cells
set cells 0
set cell_area 0.0
set hold_area 0.0
set clock_buffers 0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {^(clkbuf|clock_|delaybuf)} [$inst getName]]} {
    incr clock_buffers
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $master_name -> flavor]} {
    dict incr flavors $flavor
  }
}
set lines {}
lappend lines "stage $stage"
lappend lines "corner $corner"
lappend lines "cells $cells"
lappend lines [format "cell_area_um2 %.1f" $cell_area]
foreach flavor [lsort [dict keys $flavors]] {
  set number [dict get $flavors $flavor]
  lappend lines [format "vt_%s %d %.1f%%" $flavor $number [expr {100.0 * $number / $cells}]]
}
lappend lines [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
lappend lines "clock_buffers $clock_buffers"

# slack
lappend lines [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
lappend lines "setup_violations [sta::endpoint_violation_count max]"
lappend lines [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
lappend lines [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
lappend lines "hold_violations [sta::endpoint_violation_count min]"

# port registers against the mean arrival, with the derates
set domain_pins {}
foreach pin [register_clock_pins] {
  if {[get_property [lindex [get_property $pin clocks] 0] full_name] eq "clk"} {
    lappend domain_pins $pin
  }
}
lassign [arrival_spread $domain_pins] low mean high count
lassign [arrival_spread [port_register_pins]] port_low port_mean port_high
set port_lines [list [format "clock_port_register_ps %.1f %.1f %.1f (least, mean, most)" $port_low $port_mean $port_high]]
lappend port_lines [format "clock_port_register_from_mean_ps %.1f %.1f" [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
report_clock_skew -include_internal_latency > $reports/clock_skew.txt
report_clock_latency -include_internal_latency > $reports/clock_latency.txt

report_checks -path_delay max -group_path_count 30 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 20 -format summary > $reports/setup_worst.txt
report_checks -path_delay min -group_path_count 30 -format end > $reports/hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# clock arrivals
# The insertion delay and the skew are read from the latest edge at each
# register without the derates, which are a margin of the timing checks and
# no part of the tree's delay. The view's insertion delay has no derates
# either, so the banks' registers count as their clock pin plus that figure:
# the earliest bank register as the view's earliest edge, the latest as its
# latest. The flat clock check measures the same on both netlists.
unset_timing_derate
lassign [arrival_spread $domain_pins] low mean high count
lappend lines [format "clock_register_ps %.1f %.1f %.1f (least, mean, most of %d)" $low $mean $high $count]
lappend lines [format "clock_register_skew_ps %.1f" [expr {$high - $low}]]
lappend lines {*}$port_lines
lassign [arrival_spread [get_pins u_bank*/clk]] bank_low bank_mean bank_high
lassign [bank_clock $::env(BANK_LIB)] bank_first bank_middle bank_last bank_source
lappend lines [format "clock_bank_pin_ps %.1f %.1f %.1f (least, mean, most)" $bank_low $bank_mean $bank_high]
lappend lines [format "clock_bank_insertion_ps %.1f %.1f (first, last register; %s)" $bank_first $bank_last $bank_source]
lappend lines [format "clock_bank_register_ps %.1f %.1f" [expr {$bank_low + $bank_first}] [expr {$bank_high + $bank_last}]]
lappend lines [format "clock_bank_from_register_mean_ps %.1f" [expr {$bank_mean + $bank_middle - $mean}]]
set first [expr {min($low, $bank_low + $bank_first)}]
set last [expr {max($high, $bank_high + $bank_last)}]
lappend lines [format "clock_domain_skew_ps %.1f" [expr {$last - $first}]]
lappend lines [format "clock_insertion_ps %.1f" $last]

set handle [open $reports/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
