source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)

# both corners, so that hold repair sees the fast one
read_db $::env(BANK_IN)
read_timing {SS FF}
read_constraints $::env(BANK_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
free_test_controls
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# sram clock pins off the tree
# the tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, which costs hold buffers at every macro input. their clock
# pins leave the net now and join a register leaf once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    stage_fail "[$inst getName]/clk is not on the clk net"
  }
  $iterm disconnect
  lappend macro_clocks $iterm
}

# clock gates
# each gate is resized by its fanout before the tree is built. the wrapper's
# ICGx1 drives its subtree so slowly that the tree builder, which balances
# the gates on a tree of their own, left the gated registers 84 ps apart at
# SS, against 53 ps with the gates resized.
set db [ord::get_db]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  set size [expr {$loads > $gate_large_fanout ? $clock_gate_large : $clock_gate}]
  $inst swapMaster [$db findMaster $size]
  incr gates
}
puts "clock gates resized: $gates"
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# sram clock pins onto the register tree
# each macro takes the nearest leaf buffer of the ungated tree whose loads
# are registers, so it is clocked with the registers that feed it.
proc ungated_leaf {net clock_net} {
  set seen 0
  while {$net ne $clock_net} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]] || [incr seen] > 32} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {$net eq $clock_net} {
    continue
  }
  set registers 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne {} && [string match BUF* [[$driver getMaster] getName]] \
      && [ungated_leaf $net $clock_net]} {
    lappend leaves [list $net $driver]
  }
}
if {[llength $leaves] == 0} {
  stage_fail "the tree has no ungated leaf with registers"
}
set dbu [$block getDbUnitsPerMicron]
foreach iterm $macro_clocks {
  set pin [$iterm getBBox]
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] lx ly
    set distance [expr {abs($lx - [$pin xMin]) + abs($ly - [$pin yMin])}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best net driver
  $iterm connect $net
  puts [format "macro clock: %s on %s (%s), %.1f um away" [[$iterm getInst] getName] [$net getName] \
    [$driver getName] [expr {$best_distance / double($dbu)}]]
}

# timing with the built tree
# the constraints are read again, now with propagated clocks and the port
# budgets counted from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
free_test_controls
estimate_parasitics -placement

# repair after the tree
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
# the HB delay cells are freed for hold repair alone. they give more delay for
# their area than a buffer, which keeps the hold buffers within their share.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $::env(BANK_OUT)
