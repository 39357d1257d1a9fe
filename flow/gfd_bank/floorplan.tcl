source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
source $::env(FLOW_DIR)/gfd_bank/macro_row.tcl
set_thread_count $::env(THREADS)

read_physical
read_timing SS
read_verilog $::env(BANK_NETLIST)
link_design $design
read_constraints $::env(BANK_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# every plain flop takes its scan twin in place, with the same D, CLK and QN.
# SE joins scan_en now and SI is left open for stitching after placement.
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

# outline
# width from the macro row, height from the utilization target, and the
# height raised where the aspect would pass its limit
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [macro_row $core_margin] placements channels row_end
set core_width [expr {ceil(($row_end - $core_margin + $macro_halo) / 0.054 - 1e-6) * 0.054}]
set core_area [expr {($cell_area * $placement_growth + $macro_area) / ($utilization_target / 100.0 - $tap_share)}]
set rows [expr {int(ceil($core_area / $core_width / 0.27))}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$rows * 0.27 + 2 * $core_margin}]
if {$die_width > $max_aspect * $die_height} {
  set rows [expr {int(ceil(($die_width / $max_aspect - 2 * $core_margin) / 0.27))}]
  set die_height [expr {$rows * 0.27 + 2 * $core_margin}]
}
if {$die_height > $max_aspect * $die_width} {
  stage_fail [format "the macro row is %.1f um wide and the cells need %.1f um of height" $die_width $die_height]
}
set die_width [expr {round($die_width * 1000) / 1000.0}]
set die_height [expr {round($die_height * 1000) / 1000.0}]
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$core_margin + $rows * 0.27}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $::env(FLOW_DIR)/common/tracks.tcl
puts [format "outline: %d ways, macro row %.2f um, die %.3f x %.3f um, aspect %.2f" \
  [llength [macros_of $way_master]] [expr {$row_end - $core_margin}] $die_width $die_height \
  [expr {max($die_width / $die_height, $die_height / $die_width)}]]

# utilization estimate
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set utilization [expr {100.0 * ($cell_area * $placement_growth + $macro_area) / $core_area + 100.0 * $tap_share}]
puts [format "floorplan: core %.1f um2, cells %.1f um2, macros %.1f um2, utilization after repair %.1f%%" \
  $core_area $cell_area $macro_area $utilization]

write_db $::env(BANK_OUT)
