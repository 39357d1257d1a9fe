source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set eco_sdc $::env(TOP_SDC)
set eco_out $::env(TOP_OUT)

read_db $::env(TOP_IN)
set block [ord::get_db_block]
read_timing {SS FF}
read_liberty -corner SS $::env(BANK_LIB_SS)
read_liberty -corner FF $::env(BANK_LIB_FF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# repair limits
# hold aims 10 ps past zero, because this stage adds no delay cells on the
# routed hold figures (the mend stage judges them)
set slew_margin 20
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
set hold_buffer_percent 10
set route_drc_iterations 64
set misses_stop 0
set eco_name eco
# setup aims 20 ps past zero: the repair times what it changes by the
# placement estimate, and a 10 ps aim ended 3.8 ps short on the extracted
# wiring after the reroute (run record clean_run_2)
set setup_margin 20

# buffer removal is left out, since at the top it crashed on nets whose
# parasitics were estimates (signal 11 in estimateSlewsAfterBufferRemoval)
set skip_buffer_removal 1

# only the nets that the change touched are routed again. a full reroute of
# every signal net, once used here because the incremental route had stopped
# in pin access (DRT-1231), took func setup at SS from +5.8 to -30.7 ps on the
# clock-gate enables (run record clean_run_1). the stage now routes the nets
# of a pin-access stop again in a new attempt instead, and on the same routed
# database the incremental route gave +7.8 ps of setup and +9.5 ps of hold at
# FF, with no router violation, in one attempt (run record clean_run_2).
set full_reroute 0
set delay_cell_pass 0
# the touched nets alone, routed so, stopped the router in pin access on an
# untouched pin in three attempts in a row (run record clean_run_3), so every
# net is routed again from the guides of the first route, which keeps the
# wires near those of the routed top where the change left them
set route_from_guides 1

# registers on a branch of the tree
# the tree builder hung a few registers straight on branch buffers, whose
# other loads are buffers of the next level, so they are clocked a stage
# ahead of the rest (one register 40 ps before any other top register after
# global route, which set the domain's skew). each is moved to the nearest
# leaf of its column's tree, which the builder balanced as one, but only
# within leaf_reach of the register. a register with no leaf that near stays
# on its branch: the stage's earlier choice, the nearest leaf below the
# branch found one level at a time, took the core reset synchronizer's first
# stage at the south edge to a leaf 115 um away, and that leaf's wire broke
# the clock-pin slew limit at 11 pins (run record clean_run_2).
set leaf_reach 40.0
source $::env(FLOW_DIR)/gfd_top/clock_loads.tcl

# the column root above inst (cts.tcl names them clock_registers_N), or the
# highest clock buffer above it where there is none (pclk)
proc tree_root {inst} {
  while {1} {
    if {[string match clock_registers_* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      return $inst
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return $inst
    }
    set inst $driver
  }
}

# every leaf below inst: the buffers that drive registers and no other buffer
proc tree_leaves {inst} {
  lassign [clock_loads $inst] registers buffers
  if {[llength $buffers] == 0} {
    return [expr {[llength $registers] > 0 ? [list $inst] : {}}]
  }
  set leaves {}
  foreach buffer $buffers {
    lappend leaves {*}[tree_leaves $buffer]
  }
  return $leaves
}

proc nearest {insts x y} {
  set best {}
  set best_distance {}
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set moved 0
set kept 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [clock_buffers] {
  set net [[$inst findITerm Y] getNet]
  lassign [clock_loads $inst] registers buffers
  if {[llength $buffers] == 0 || [llength $registers] == 0} {
    continue
  }
  set leaves [tree_leaves [tree_root $inst]]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lassign [nearest $leaves $x $y] leaf distance
    set distance_um [expr {$distance / double($dbu)}]
    if {$leaf eq {} || $distance_um > $leaf_reach} {
      puts [format "clock pin of %s stays on %s: nearest leaf %.1f um away" \
        [[$iterm getInst] getName] [$inst getName] $distance_um]
      incr kept
      continue
    }
    # both nets lose their wires, so that the route below joins the pin to
    # its new net and leaves no stub on the old one
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach changed [list $net $leaf_net] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "clock pin of %s moved from %s to %s, %.1f um away" \
      [[$iterm getInst] getName] [$inst getName] [$leaf getName] $distance_um]
    incr moved
  }
}
puts "registers left on tree branches: $kept"
puts "registers moved from tree branches to leaves: $moved"

source $::env(FLOW_DIR)/common/eco.tcl
