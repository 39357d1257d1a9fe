source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(BANK_REPORTS)
file mkdir $reports

# timing as sign-off's func mode sees it, with the constraints as written
read_db $::env(BANK_IN)
read_timing SS
read_constraints $::env(BANK_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

utl::redirectFileBegin $reports/area.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

set cells 0
set flavors {}
set used 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set used [expr {$used + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
  if {[regexp {_ASAP7_75t_(\w+)$} $master_name -> flavor] && ![string match TAPCELL* $master_name]} {
    incr cells
    dict incr flavors $flavor
  }
}
set handle [open $reports/summary.txt w]
set core [$block getCoreArea]
puts $handle "cells $cells"
puts $handle [format "utilization_pct %.1f" [expr {100.0 * $used / ([$core dx] * [$core dy] / 1.0e6)}]]
dict for {flavor number} $flavors {
  puts $handle [format "vt_%s %d %.1f%%" $flavor $number [expr {100.0 * $number / $cells}]]
}
puts $handle "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $handle "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "violating_endpoints [sta::endpoint_violation_count max]"
close $handle
puts [exec cat $reports/summary.txt]

report_checks -path_delay max -group_path_count 30 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 20 -format summary > $reports/setup_worst.txt
report_checks -path_delay min -group_path_count 20 -format summary > $reports/hold_worst.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# layout picture, without the supply straps
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BANK_BUILD)/gfd_bank_placed.png
