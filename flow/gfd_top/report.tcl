set block [ord::get_db_block]

utl::redirectFileBegin $reports/area.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

set cells 0
set flavors {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(\w+)$} $master_name -> flavor] && ![string match TAPCELL* $master_name]} {
    incr cells
    dict incr flavors $flavor
  }
}
set handle [open $reports/summary.txt w]
puts $handle "cells $cells"
dict for {flavor number} $flavors {
  puts $handle [format "vt_%s %d %.1f%%" $flavor $number [expr {100.0 * $number / $cells}]]
}
puts $handle "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $handle "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "violating_endpoints [sta::endpoint_violation_count max]"
close $handle
puts [exec cat $reports/summary.txt]

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary > $reports/setup_summary.txt
report_checks -path_delay max -group_path_count 40 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
