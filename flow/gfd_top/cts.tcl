source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
source $::env(FLOW_DIR)/gfd_top/clock_groups.tcl
set_thread_count $::env(THREADS)
set reports $::env(TOP_REPORTS)
file mkdir $reports

# both corners, so that hold repair sees the fast one
read_db $::env(TOP_IN)
read_timing {SS FF}
read_liberty -corner SS $::env(BANK_LIB_SS)
read_liberty -corner FF $::env(BANK_LIB_FF)
read_constraints $::env(TOP_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
free_test_controls
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# bank insertion
lassign [bank_clock $::env(BANK_LIB_SS)] bank_first bank_mean bank_last bank_source
puts [format "bank insertion (%s): %.1f %.1f %.1f ps" $bank_source $bank_first $bank_mean $bank_last]

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# tree geometry
# The mirror puts each north bank's clock pin at its south partner's x. Each
# bank column gets a branch point on the spine's middle line at that x, and
# the H-tree above them is symmetric about the middle of the outer columns.
set spine_y0 [[[$block findInst u_bank0] getBBox] yMax]
set spine_y1 [[[$block findInst u_bank4] getBBox] yMin]
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set south [center_x [[[$block findInst u_bank$column] findITerm clk] getBBox]]
  set north [center_x [[[$block findInst u_bank[expr {$column + 4}]] findITerm clk] getBBox]]
  if {abs($south - $north) > $dbu} {
    stage_fail "clock pins of banks $column and [expr {$column + 4}] are [expr {abs($south - $north) / double($dbu)}] um apart in x"
  }
  lappend column_x [expr {($south + $north) / 2}]
}
set root_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]

proc nearest_column {x} {
  global column_x
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# clock gates split by location
# Each gate is split into copies that clock at most 20 registers within 30 um,
# and each copy stands at the middle of its own registers and drives them
# with no tree of its own. A gate's clock then comes about 35 ps ahead of its
# registers instead of 130, which the enable paths into the gates need, and
# no copy reaches across the spine.
set gate_loads 20
set gate_span [expr {30 * $dbu}]

proc load_clusters {loads} {
  global gate_loads gate_span
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $gate_loads && $width <= $gate_span && $height <= $gate_span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_clusters [lrange $sorted 0 [expr {$half - 1}]]] [load_clusters [lrange $sorted $half end]]]
}

set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set copies 0
foreach inst $gates {
  set output [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set part 0
  foreach cluster [load_clusters $loads] {
    if {$part == 0} {
      set gate $inst
    } else {
      incr copies
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$part"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_part$part"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x 0
    set y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] lx ly
      incr x $lx
      incr y $ly
    }
    $gate setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $gate setPlacementStatus PLACED
    incr part
  }
}
puts "clock gates: [llength $gates], copies added: $copies"

# every gate drives its registers directly
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# sinks off the clock net
# Registers and clock gates are sorted to the bank column nearest them. The
# bank clock pins are kept apart, because the tree builder would put them on
# a macro tree of their own and clock them well away from the registers.
set bank_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![regexp {^u_bank(\d)$} [$inst getName] -> index]} {
      stage_fail "clk reaches block [$inst getName], which is no bank"
    }
    dict set bank_pins $index $iterm
  } elseif {[string match ICG* [$master getName]] || [string match SDF* [$master getName]]} {
    lappend sinks $iterm
  } else {
    stage_fail "clk reaches [$inst getName] ([$master getName]), which is no register, gate or bank"
  }
  $iterm disconnect
}
if {[lsort -integer [dict keys $bank_pins]] ne {0 1 2 3 4 5 6 7}} {
  stage_fail "clk reaches the clock pins of banks [lsort [dict keys $bank_pins]], not 0 to 7"
}

# buffer centred on a point, driving a new clock net
proc clock_buffer {name master x y input} {
  global block db
  set cell [$db findMaster $master]
  set inst [odb::dbInst_create $block $cell ${name}_buffer]
  $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# trunk
# clk enters at the southwest corner. Its wire runs north on M7 over the
# channel west of bank 0 to the spine's middle line and then east to the
# root. The trunk and the H-tree take the largest SLVT buffer, about 160 um
# apart, which was the fastest spacing on the global routes.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_step [expr {160.0 * $dbu}]
set trunk_nets {}
set core [$block getCoreArea]
set x [expr {[$core xMin] + 2 * $dbu}]
set net [clock_buffer clock_trunk_0 $trunk_buffer $x $spine_y $clock_net]
lappend trunk_nets $net
set stops [expr {int(ceil(($root_x - $x) / $trunk_step))}]
set start $x
for {set stop 1} {$stop < $stops} {incr stop} {
  set x [expr {$start + ($root_x - $start) * $stop / $stops}]
  set net [clock_buffer clock_trunk_$stop $trunk_buffer $x $spine_y $net]
  lappend trunk_nets $net
}
set root_net [clock_buffer clock_root $trunk_buffer $root_x $spine_y $net]
lappend trunk_nets $root_net

# H-tree to the column branch points
# At each half the tree splits in two buffers. One feeds the column roots of
# the top's registers, the other a buffer at each column's branch point that
# drives the clock pins of the column's two banks, so that the banks, whose
# own tree takes about 200 ps, are clocked a stage earlier than the top.
set column_nets {}
foreach half {0 1} {
  set half_net [clock_buffer clock_half_$half $trunk_buffer [lindex $half_x $half] $spine_y $root_net]
  set bank_net [clock_buffer clock_banks_$half $trunk_buffer [lindex $half_x $half] [expr {$spine_y - 1.08 * $dbu}] \
    $root_net]
  lappend trunk_nets $half_net $bank_net
  lappend column_nets $half_net $half_net
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set net [clock_buffer clock_banks_column$column $trunk_buffer [lindex $column_x $column] \
      [expr {$spine_y - 1.08 * $dbu}] $bank_net]
    lappend trunk_nets $net
    foreach index [list $column [expr {$column + 4}]] {
      [dict get $bank_pins $index] connect $net
    }
  }
}

# column roots of the top's registers
# Every register and clock gate of the top hangs on the root of the nearest
# column, beside the banks' own branch.
set column_buffer BUFx16f_ASAP7_75t_SL
set top_nets {}
for {set column 0} {$column < 4} {incr column} {
  set net [clock_buffer clock_registers_$column $column_buffer [lindex $column_x $column] \
    [expr {$spine_y + 1.08 * $dbu}] [lindex $column_nets $column]]
  lappend top_nets $net
}
foreach iterm $sinks {
  $iterm connect [lindex $top_nets [nearest_column [center_x [[$iterm getInst] getBBox]]]]
}

# trunk wires at three times the minimum width and twice the spacing on M6
# and M7. the deck forbids a width that is an even multiple of the minimum
# (M6.W.3, M7.W.3): twice the width left two markers of M7.W.3 where the
# trunk crosses the spine's middle line (run record clean_run_2).
create_ndr -name clock_trunk -spacing {M6:M7 0.064} -width {M6:M7 0.096}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# register trees below the column roots
# Only the column roots and pclk are built, so the trunk, the bank branches
# and the gates' own nets stay as they are. The builder does not balance the
# gates against the registers here; that is done below.
set tree_nets [concat [lmap net $top_nets {$net getName}] pclk]
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load -apply_ndr none
detailed_placement

# far sinks of a leaf
# The builder can give one leaf registers that lie far apart, such as the APB
# registers beside the south-edge pins and others in the spine, 113 um
# further north. Such a leaf's slew broke the 60 ps bar at its clock pins.
# Sinks are split into groups as the gates were above, and every group but
# the nearest gets a buffer of its own beside it, fed from the leaf's input.
set leaf_span [expr {40 * $dbu}]
set splits 0
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || !([string match SDF* [$master getName]] || [string match ICG* [$master getName]])} {
      set loads {}
      break
    }
    lappend loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $loads] < 2} {
    continue
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $leaf_span} {
    continue
  }
  set leaf [$driver getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  set clusters [load_clusters $loads]
  set nearest 0
  set best {}
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    set distance 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] x y
      incr distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    }
    set distance [expr {$distance / [llength $cluster]}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set input [[$leaf findITerm A] getNet]
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set cluster [lindex $clusters $index]
    set x 0
    set y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] lx ly
      incr x $lx
      incr y $ly
    }
    incr splits
    set split_net [clock_buffer clock_split_$splits [[$leaf getMaster] getName] \
      [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}] $input]
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $split_net
    }
  }
  # the group that stays can itself lie far from the leaf buffer: in record
  # top_route_3 three APB registers stayed 56 to 76 um south of theirs, and
  # their clock pins had the worst slew of the top (70.9 ps at TT). the
  # buffer then moves to the middle of that group.
  set kept [lindex $clusters $nearest]
  set x 0
  set y 0
  foreach iterm $kept {
    lassign [[$iterm getInst] getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set x [expr {$x / [llength $kept]}]
  set y [expr {$y / [llength $kept]}]
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > $leaf_span / 2} {
    $leaf setLocation $x $y
    incr moved_leaves
  }
  puts [format "leaf %s: sinks over %.1f by %.1f um, split in %d" [$net getName] [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}] [llength $clusters]]
}
puts "leaf buffers added for far sinks: $splits, leaf buffers moved to the group they kept: $moved_leaves"
detailed_placement

# scan chains by clock leaf
source $::env(FLOW_DIR)/gfd_top/scan_order.tcl

# timing with the built tree
# the constraints are read again, now with propagated clocks and the port
# budgets counted from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
free_test_controls

# balance on global routes
# The window ends at the latest node and is 24 ps wide, which keeps the port
# registers within the 30 ps bar and leaves the bank's own 64 ps spread room
# inside the 100 ps skew limit.
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set window_high [latest_node]
balance_clock_tree [expr {$window_high - 24.0}] $window_high
set delays [llength [clock_delay_buffers]]
puts "clock delay buffers: $delays"

# clock report at SS, before repair
proc domain_pins {} {
  set pins {}
  foreach pin [register_clock_pins] {
    if {[get_property [lindex [get_property $pin clocks] 0] full_name] eq "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}
set lines {}
lassign [arrival_spread [domain_pins]] low mean high count
lappend lines [format "top_registers_ps %.1f %.1f %.1f (least, mean, most of %d)" $low $mean $high $count]
lassign [arrival_spread [port_register_pins]] port_low port_mean port_high port_count
lappend lines [format "port_registers_ps %.1f %.1f %.1f (least, mean, most of %d)" $port_low $port_mean $port_high \
  $port_count]
lappend lines [format "port_registers_from_mean_ps %.1f %.1f" [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
lappend lines [format "bank_insertion_ps %.1f %.1f %.1f (%s)" $bank_first $bank_mean $bank_last $bank_source]
set first $low
set last $high
foreach index [lsort -integer [dict keys $bank_pins]] {
  set bank u_bank$index
  set arrival [clock_arrival [get_pins $bank/clk]]
  lappend lines [format "%s_clk_ps %.1f (registers %.1f to %.1f)" $bank $arrival [expr {$arrival + $bank_first}] \
    [expr {$arrival + $bank_last}]]
  set first [expr {min($first, $arrival + $bank_first)}]
  set last [expr {max($last, $arrival + $bank_last)}]
}
lappend lines [format "domain_ps %.1f %.1f (skew %.1f)" $first $last [expr {$last - $first}]]
lappend lines "clock_delay_buffers $delays"
set handle [open $reports/clock_tree.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# timing repair with the tree
# Repair works on the placement estimate, as the global routes are made again
# in the next stage and repair is repeated there on them.
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 50
# the HB delay cells are freed for hold repair alone, as in the bank
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $::env(TOP_OUT)
