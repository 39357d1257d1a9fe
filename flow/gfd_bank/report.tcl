source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)

# one corner a session
# timing as sign-off's func mode sees it, with the constraints as written. a
# session with both corners would mix their clock arrivals.
set stage $::env(BANK_STAGE)
set corner $::env(BANK_CORNER)
set reports $::env(BANK_REPORTS)/${stage}_[string tolower $corner]
file mkdir $reports
read_db $::env(BANK_IN)
read_timing $corner
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/rc.tcl

# Estimates take the clock nets as clocks only once the constraints have made
# them so, and the router needs the clocks too, so those stages read the
# constraints first. Routed stages read the parasitics, the constraints and
# the parasitics again, as sign-off does: the port budgets count from the
# register nearest the mean clock arrival, which needs the wires, and a load
# that the constraints set after the parasitics is timed from the old reduced
# model until they are read again.
switch $stage {
  place -
  cts {
    read_constraints $::env(BANK_SDC)
    estimate_parasitics -placement
  }
  grt {
    # guides read back carry no parasitics, so the routes are made again
    read_constraints $::env(BANK_SDC)
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(BANK_SPEF)
    read_constraints $::env(BANK_SDC)
    read_spef $::env(BANK_SPEF)
  }
}

set block [ord::get_db_block]

utl::redirectFileBegin $reports/area.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

# cells, area and shares
# fill, decap and taps are left out of the cells, and only fill and decap out
# of the utilization, as sign-off counts them
set cells 0
set cell_area 0.0
set used 0.0
set hold_area 0.0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  }
  set used [expr {$used + $area}]
  if {[$master isBlock] || [string match TAPCELL* $master_name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $master_name -> flavor]} {
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set lines {}
lappend lines "stage $stage"
lappend lines "corner $corner"
lappend lines "cells $cells"
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "utilization_pct %.1f" [expr {100.0 * $used / ([$core dx] * [$core dy] / 1.0e6)}]]
foreach flavor [lsort [dict keys $flavors]] {
  set number [dict get $flavors $flavor]
  lappend lines [format "vt_%s %d %.1f%%" $flavor $number [expr {100.0 * $number / $cells}]]
}
lappend lines [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]

# slack
lappend lines [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
lappend lines "setup_violations [sta::endpoint_violation_count max]"
lappend lines [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
lappend lines [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
lappend lines "hold_violations [sta::endpoint_violation_count min]"

# clock arrival at the registers and at the macro clock pins
if {$stage ne "place"} {
  proc arrivals {pins} {
    set values {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend values $arrival
      }
    }
    return $values
  }
  proc spread {values} {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
  }
  set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"]
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
    }
  }
  lassign [spread [arrivals $register_pins]] low mean high
  lappend lines [format "clock_register_ps %.1f %.1f %.1f (least, mean, most)" $low $mean $high]
  lappend lines [format "clock_register_skew_ps %.1f" [expr {$high - $low}]]
  lassign [spread [arrivals $macro_pins]] macro_low macro_mean macro_high
  lappend lines [format "clock_macro_ps %.1f %.1f %.1f (least, mean, most)" $macro_low $macro_mean $macro_high]
  lappend lines [format "clock_macro_from_register_mean_ps %.1f %.1f" \
    [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
  report_clock_skew > $reports/clock_skew.txt
  report_clock_latency > $reports/clock_latency.txt
}

set handle [open $reports/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

report_checks -path_delay max -group_path_count 30 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 20 -format summary > $reports/setup_worst.txt
report_checks -path_delay min -group_path_count 30 -format end > $reports/hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# layout picture, without the supply straps, once a stage
if {[info exists ::env(BANK_IMAGE)]} {
  save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(BANK_IMAGE)
}
