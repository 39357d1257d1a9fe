source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set eco_sdc $::env(TOP_SDC)
set eco_out $::env(TOP_OUT)

read_db $::env(TOP_IN)
read_timing {SS FF}
read_liberty -corner SS $::env(BANK_LIB_SS)
read_liberty -corner FF $::env(BANK_LIB_FF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# repair limits
# the reroute of the ECO stage moves wires that its repair had judged by
# their placement estimate. this pass judges slew and hold on the extracted
# wiring and routes only the nets it touched. its pass of delay cells is left
# out: in a trial the one delay cell that it added left every cell of the top
# unlocked for legalization, so 58,495 nets, the clock nets among them, were
# to be routed again.
set slew_margin 20
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
set hold_buffer_percent 2
set route_drc_iterations 64
set misses_stop 0
set eco_name mend
# setup aims 15 ps past zero, since this resizer too times the nets it
# examines by their estimate: it read +10.5 ps at an endpoint that sign-off
# then failed by 3.8 ps (run record clean_run_2)
set setup_margin 15
set skip_buffer_removal 1
set full_reroute 0
set route_from_guides 0
set delay_cell_pass 0

# clock-pin slew
# sign-off holds every register clock pin to 60 ps at TT, and the repair
# below leaves clock nets alone. in clean_run_3's sign-off 11 pins were over:
# the ten pclk registers at the south edge between banks 0 and 1, whose leaf
# buffer the tree builder had put in the spine, 87.3 um from the farthest of
# them (100.0 ps), and the core reset synchronizer's first stage, which the
# ECO stage leaves on a branch buffer 130 um from any leaf (63.4 ps). every
# other leaf reached its registers within 59.8 um, at 53.6 ps at most. so a
# leaf buffer whose farthest register lies more than leaf_span away is moved
# to the middle of its registers, and a register whose clock net also drives
# buffers gets a clock buffer of its own beside it. the nets of both lose
# their wires, so that the route below routes them again.
source $::env(FLOW_DIR)/gfd_top/clock_loads.tcl
set leaf_span 60.0
set pin_buffer BUFx4f_ASAP7_75t_SL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_changed {}
proc drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [clock_buffers] {
  set net [[$inst findITerm Y] getNet]
  lassign [clock_loads $inst] registers buffers
  set others [llength $buffers]
  if {[llength $registers] == 0} {
    continue
  }
  if {$others == 0} {
    # a leaf: its registers' box against the buffer
    lassign [$inst getLocation] bx by
    set xs {}
    set ys {}
    set far 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      set far [expr {max($far, abs($x - $bx) + abs($y - $by))}]
    }
    if {$far / double($dbu) <= $leaf_span} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $x $y
    drop_wire $net
    drop_wire [[$inst findITerm A] getNet]
    lappend clock_changed $inst
    puts [format "clock leaf %s moved to the middle of its %d registers, %.1f um from the farthest before" \
      [$inst getName] [llength $registers] [expr {$far / double($dbu)}]]
  } else {
    # registers on a branch: a buffer of their own beside each
    foreach iterm $registers {
      set register [$iterm getInst]
      set pin [get_pins [$register getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        stage_fail "clock pin of [$register getName] not found"
      }
      set name clock_pin_buffer_[llength $clock_changed]
      insert_buffer -buffer_cell $pin_buffer -load_pins $pin -buffer_name $name -net_name ${name}_net
      # insert_buffer may number the names it is given, so the buffer is
      # found as the driver of the register's new clock net
      set new_net [$iterm getNet]
      set buffer {}
      foreach driver [$new_net getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
      if {$new_net eq $net || $buffer eq {}} {
        stage_fail "no clock buffer was inserted in front of [$register getName]"
      }
      $new_net setSigType CLOCK
      $buffer setLocation {*}[$register getLocation]
      drop_wire $net
      drop_wire $new_net
      lappend clock_changed $buffer
      puts [format "clock pin of %s on branch %s now behind %s" [$register getName] [$inst getName] [$buffer getName]]
    }
  }
}
puts "clock cells moved or added for clock-pin slew: [llength $clock_changed]"
if {[llength $clock_changed] > 0} {
  # only these cells are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clock_changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $clock_changed {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach inst $clock_changed {
    lassign [$inst getLocation] x y
    puts [format "  %s at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

source $::env(FLOW_DIR)/common/eco.tcl
