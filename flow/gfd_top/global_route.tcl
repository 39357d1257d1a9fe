source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(TOP_REPORTS)

read_db $::env(TOP_IN)
read_timing SS
read_liberty $::env(BANK_LIB_SS)
read_constraints $::env(TOP_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
write_guides $::env(TOP_GUIDES)

# wires across the spine
# Every net whose guide crosses a vertical cut on a horizontal layer inside
# the spine is counted there, against that layer's tracks. The cuts are the
# middles of the three channels, where the plan sizes the spine at the first
# one, and the middle of each bank column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cuts {}
for {set column 0} {$column < 4} {incr column} {
  lassign [box_of u_bank$column] x0 y0 x1 y1
  lappend cuts "bank$column" [expr {($x0 + $x1) / 2}]
  if {$column < 3} {
    lappend cuts "channel$column[expr {$column + 1}]" [expr {($x1 + [lindex [box_of u_bank[expr {$column + 1}]] 0]) / 2}]
  }
}
set spine_y0 [lindex [box_of u_bank0] 3]
set spine_y1 [lindex [box_of u_bank4] 1]
set layers {M2 M4 M6}
set crossing {}
set handle [open $::env(TOP_GUIDES)]
set net ""
while {[gets $handle line] >= 0} {
  if {$line eq "(" || $line eq ")"} {
    continue
  }
  set fields [split $line]
  if {[llength $fields] == 1} {
    set net $line
    continue
  }
  lassign $fields x0 y0 x1 y1 layer
  if {$layer ni $layers || $y1 < $spine_y0 || $y0 > $spine_y1} {
    continue
  }
  foreach {cut x} $cuts {
    if {$x0 <= $x && $x1 >= $x} {
      dict set crossing $cut $layer $net 1
    }
  }
}
close $handle
set tech [ord::get_db_tech]
set spine_um [expr {($spine_y1 - $spine_y0) / double($dbu)}]
set report [open $reports/spine_cut.txt w]
puts $report [format "spine_um %.3f" $spine_um]
puts $report [format "%-10s %8s %5s %5s %5s %5s %7s %7s" cut x_um M2 M4 M6 nets M4_use M6_use]
foreach {cut x} $cuts {
  set counts {}
  set nets {}
  foreach layer $layers {
    set names {}
    if {[dict exists $crossing $cut $layer]} {
      set names [dict keys [dict get $crossing $cut $layer]]
    }
    dict set counts $layer [llength $names]
    foreach name $names {
      dict set nets $name 1
    }
  }
  set uses {}
  foreach layer {M4 M6} {
    set tracks [expr {$spine_um * $dbu / [[$tech findLayer $layer] getPitch]}]
    lappend uses [format %.1f%% [expr {100.0 * [dict get $counts $layer] / $tracks}]]
  }
  puts $report [format "%-10s %8.2f %5d %5d %5d %5d %7s %7s" $cut [expr {$x / double($dbu)}] \
    [dict get $counts M2] [dict get $counts M4] [dict get $counts M6] [dict size $nets] {*}$uses]
}
close $report
puts [exec cat $reports/spine_cut.txt]

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary > $reports/groute_setup_summary.txt

# congestion picture
# The heat map reads the router's own grid, so it is drawn in this session.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(TOP_PICTURES)/gfd_top_congestion.png

write_db $::env(TOP_OUT)
