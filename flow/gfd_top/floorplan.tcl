source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)

read_physical
read_lef $::env(BANK_LEF)
read_timing SS
read_liberty $::env(BANK_LIB_SS)
read_verilog $::env(TOP_NETLIST)
link_design $design
read_constraints $::env(TOP_SDC)

set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster $bank_master]
if {$master eq "NULL"} {
  stage_fail "no LEF master $bank_master"
}
set bank_width [expr {[$master getWidth] / 1000.0}]
set bank_height [expr {[$master getHeight] / 1000.0}]

# bank pins by bus
proc pins_of {master pattern} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [string match $pattern [$mterm getName]]} {
      incr count
    }
  }
  return $count
}
set slot_pins [pins_of $master slot_*]
set result_pins [pins_of $master result_*]
set verdict_out_pins [pins_of $master verdict_out_*]
set verdict_in_pins [expr {[pins_of $master verdict_*] - $verdict_out_pins}]
set return_pins [pins_of $master ret_*]
set fill_pins [pins_of $master fill_*]
set report_pins [expr {[pins_of $master error_*] + [pins_of $master corrected_valid] + [pins_of $master inject_done]}]
set table_pins [pins_of $master table_rdata*]
set shared_inject_pins [expr {[pins_of $master inject_*] - [pins_of $master inject_valid] - [pins_of $master inject_done]}]

# spine height
# The cut runs through the channel east of banks 0 and 4. East of it stand six
# banks, whose slots, credits and injection strobes go east and whose returns,
# fill and error reports go west. Banks 0 and 4 send their results and
# verdicts east to the result crossbar and the verdict register in the middle,
# and get the verdict broadcast back. The table read data is merged to one
# word before it crosses, and the four result credits come back west.
set east_wires [expr {6 * $slot_pins + $ports * $context_bits + 2 * $result_pins + 2 * $verdict_out_pins \
  + 6 + 6 + $shared_inject_pins + $bank_reset_wires + $clock_and_test_wires}]
set west_wires [expr {6 * ($return_pins + $fill_pins + $report_pins) + $table_pins + $verdict_in_pins + $ports}]
set cut_wires [expr {$east_wires + $west_wires + $scan_wires}]
set tracks_per_um 0.0
foreach layer $spine_layers {
  set tracks_per_um [expr {$tracks_per_um + 1000.0 / [[$tech findLayer $layer] getPitch]}]
}
set usable_per_um [expr {$tracks_per_um * (1.0 - $routing_adjustment) * $bus_share}]
set row_height 0.27
set spine_rows [expr {int(ceil($cut_wires / $usable_per_um / $row_height))}]
set spine_height [expr {$spine_rows * $row_height}]
puts [format "spine: %d wires east, %d west, %d scan, %d at the cut" $east_wires $west_wires $scan_wires $cut_wires]
puts [format "spine: %.1f tracks an um on %s, %.1f usable for buses, %.2f um needed, %d rows, %.2f um" \
  $tracks_per_um $spine_layers $usable_per_um [expr {$cut_wires / $usable_per_um}] $spine_rows $spine_height]

# outline
set die_width [expr {2 * $die_margin + 4 * $bank_width + 3 * $channel_width}]
set die_height [expr {2 * $die_margin + 2 * $bank_height + $spine_height}]
set core_rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_y1 [expr {$core_margin + $core_rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_y1]
source $::env(FLOW_DIR)/common/tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, bank %.2f x %.2f um, spine %.2f um" \
  $die_width $die_height $bank_width $bank_height $spine_height]

set handle [open $::env(TOP_REPORTS)/floorplan.txt w]
puts $handle [format "die_um %.2f %.2f" $die_width $die_height]
puts $handle [format "bank_um %.2f %.2f" $bank_width $bank_height]
puts $handle "cut_wires_east $east_wires"
puts $handle "cut_wires_west $west_wires"
puts $handle "cut_wires_scan $scan_wires"
puts $handle "cut_wires $cut_wires"
puts $handle [format "usable_tracks_per_um %.2f" $usable_per_um]
puts $handle [format "spine_um %.2f" $spine_height]
close $handle

# scan flops
# Every plain flop takes its scan twin in place, with the same D, CLK and QN.
# SE joins scan_en now and SI is left open for stitching after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_fail "no scan_en net in the netlist"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> base flavor]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  stage_fail "$left flops have no scan twin"
}
puts "scan flops: $swapped"

write_db $::env(TOP_OUT)
