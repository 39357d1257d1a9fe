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
# a buffer in front of one load pin, found as the driver of the pin's new net,
# since insert_buffer may number the names it is given
proc buffer_before {pin cell name} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
  set new_net [$iterm getNet]
  set buffer {}
  foreach driver [$new_net getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  if {$new_net eq $net || $buffer eq {}} {
    stage_fail "no buffer was inserted in front of [get_full_name $pin]"
  }
  return $buffer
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
      set buffer [buffer_before $pin $pin_buffer clock_pin_buffer_[llength $clock_changed]]
      set new_net [$iterm getNet]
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

# bank port budgets
# the flat run holds every bank copy's pins to the bank's port budgets, which
# the top's own analysis does not see: it times a bank pin through the bank's
# view, against the bank's own registers. in clean_run_3 two pins were over:
# u_bank4/slot_port[1] took 661.6 ps of its 660.0 ps at SS in func, and
# u_bank5/verdict_valid had 29.3 ps of its 30.0 ps minimum in shift at FF.
# the top's part of the first path is the launch register
# g_launch[4].u_launch.chosen_source[2], an SDFHx1 whose QN drives 12 loads
# at 145 ps of slew, and a BUFx3 behind it that drives 32 loads at 117 ps.
#
# this pass finds such pins itself. the figure of a bank input is its arrival
# in the top's analysis, on the ECO stage's extracted parasitics, counted
# from the clock at the copy's clk pin plus the bank's mean insertion in its
# view: the latest at SS against the input's maximum, the earliest at FF
# against its minimum, in func. on clean_run_3's ECO database these figures
# lay 8.9 to 18.2 ps later than the flat table's func setup figures of the
# same bank and pin group (152 groups, after the mend stage), and within
# 3.5 ps of its shift hold figures either way. scan_in is left out, since
# the flat table times its func figures through the scan multiplexers that
# func holds closed (30 ps apart from this figure).
#
# each cell on the worst setup path into a pin within budget_setup_margin of
# its maximum whose output slew is over budget_slew at SS gets the smallest
# cell of its family with at least twice its drive (in a trial on the ECO
# stage's database and parasitics, SDFHx2 took 23.8 ps off the arrival at
# slot_port[1] and BUFx6f 21.5 ps). a pin within budget_hold_margin of its
# minimum gets a buffer of its own at the pin, which adds its delay to the
# early arrival there, where the late arrival leaves budget_hold_room to its
# maximum.
source $::env(FLOW_DIR)/gfd_top/clock_groups.tcl
set budget_setup_margin 20.0
set budget_hold_margin 15.0
set budget_hold_room 60.0
set budget_sdc [file join [file dirname $eco_sdc] gfd_bank.sdc]
set budget_spef $build/eco_after.spef
if {![file exists $budget_spef]} {
  stage_fail "$budget_spef, the ECO stage's parasitics, is missing"
}

# the inputs' minimum and maximum by port name, from the bank's constraints
proc bank_input_budgets {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set budgets {}
  foreach {-> names min max} [regexp -all -inline -line \
      {^\s*bank_inputs\s+\{?([^\}\d]+?)\}?\s+(\d+)\s+(\d+)\s*$} $text] {
    lappend budgets [list $names $min $max]
  }
  if {[llength $budgets] == 0} {
    stage_fail "$sdc gives no bank_inputs budgets"
  }
  return $budgets
}

proc input_budget {budgets port} {
  foreach entry $budgets {
    lassign $entry names min max
    foreach name $names {
      if {[string match $name $port]} {
        return [list $min $max]
      }
    }
  }
  return {}
}

# latest or earliest arrival at a pin over both edges; with both corners
# loaded the latest is the SS corner's and the earliest the FF corner's
proc pin_arrival {pin side} {
  set found {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
      continue
    }
    if {$found eq {} || ($side eq "max" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  return $found
}

foreach corner {SS FF} {
  read_spef -corner $corner $budget_spef
}
set ::SIGNOFF_MODE func
read_constraints $eco_sdc
set budgets [bank_input_budgets $budget_sdc]
lassign [bank_clock $::env(BANK_LIB_SS)] - bank_mean_ss -
lassign [bank_clock $::env(BANK_LIB_FF)] - bank_mean_ff -
puts [format "budget: bank mean insertion %.1f ps at SS, %.1f ps at FF" $bank_mean_ss $bank_mean_ff]
set budget_setup_pins {}
set budget_hold_pins {}
set budget_pins 0
set banks [get_cells u_bank*]
if {[llength $banks] != 8} {
  stage_fail "found [llength $banks] bank copies, not 8"
}
foreach bank $banks {
  set bank_name [get_full_name $bank]
  set clock_pin [get_pins $bank_name/clk]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set clock_early [get_property $clock_pin arrival_min_rise]
  if {![string is double -strict $clock_late] || ![string is double -strict $clock_early]} {
    stage_fail "clk does not reach $bank_name"
  }
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en scan_mode} || [string match scan_in* $port]} {
      continue
    }
    set budget [input_budget $budgets $port]
    if {$budget eq {}} {
      stage_fail "$budget_sdc gives $port no budget"
    }
    lassign $budget min max
    set late [pin_arrival $pin max]
    set early [pin_arrival $pin min]
    if {$late eq {} || $early eq {}} {
      stage_fail "[get_full_name $pin] is not timed"
    }
    incr budget_pins
    set pin_setup_room [expr {$max - ($late - $clock_late - $bank_mean_ss)}]
    set pin_hold_room [expr {$early - $clock_early - $bank_mean_ff - $min}]
    if {$pin_setup_room < $budget_setup_margin} {
      lappend budget_setup_pins [get_full_name $pin]
      puts [format "budget: %s setup %.1f ps to its maximum of %d" [get_full_name $pin] $pin_setup_room $max]
    }
    if {$pin_hold_room < $budget_hold_margin} {
      if {$pin_setup_room < $budget_hold_room} {
        puts [format "budget: %s hold %.1f ps past its minimum of %d, but setup %.1f ps: no buffer" \
          [get_full_name $pin] $pin_hold_room $min $pin_setup_room]
      } else {
        lappend budget_hold_pins [get_full_name $pin]
        puts [format "budget: %s hold %.1f ps past its minimum of %d" [get_full_name $pin] $pin_hold_room $min]
      }
    }
  }
}
puts "budget: [llength $budget_setup_pins] setup and [llength $budget_hold_pins] hold pins of $budget_pins"
set budget_slew 100.0
set budget_hold_cell BUFx2_ASAP7_75t_R
set budget_changed {}
proc drop_cell_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# the smallest cell of a master's family and threshold voltage with at least
# twice its drive, or nothing where the family has none
proc stronger_cell {master} {
  if {![regexp {^(.*)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> family drive vt]} {
    return {}
  }
  set best {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_$vt\$" $name -> other] && $other >= 2 * $drive
        && ($best eq {} || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}
# the buffers at the hold pins go in first, since insert_buffer stops on the
# placement estimate that the resized cells leave behind (EST-0104)
foreach pin_name $budget_hold_pins {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    stage_fail "budget pin $pin_name not found"
  }
  set buffer [buffer_before $pin $budget_hold_cell budget_hold_[string map {/ _ [ _ ] _} $pin_name]]
  set iterm [sta::sta_to_db_pin $pin]
  # beside the pin, outside the bank; legalization below finds the site
  set box [$iterm getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  drop_cell_wires $buffer
  lappend budget_changed $buffer
  puts "budget: $pin_name now behind [$buffer getName]"
}

if {[llength $budget_setup_pins]} {
  # the slews are judged on the placement estimate, which the ECO stage
  # below replaces with the extracted wiring before its own figures
  estimate_parasitics -placement
  set ::SIGNOFF_MODE func
  read_constraints $eco_sdc
}
foreach pin_name $budget_setup_pins {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    stage_fail "budget pin $pin_name not found"
  }
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner SS -group_path_count 1] 0]
  if {$path eq {}} {
    stage_fail "no setup path into $pin_name"
  }
  puts [format "budget: %s arrival %.1f ps at SS from %s" $pin_name \
    [get_property [lindex [get_property $path points] end] arrival] [get_full_name [get_property $path startpoint]]]
  foreach point [get_property $path points] {
    set out [get_property $point pin]
    if {[get_property $out direction] ne "output" || [get_property $out is_hierarchical]} {
      continue
    }
    set slew [get_property $out slew_max]
    set inst [[sta::sta_to_db_pin $out] getInst]
    set master [[$inst getMaster] getName]
    if {$slew <= $budget_slew || [string match u_bank* [$inst getName]] || $inst in $budget_changed} {
      continue
    }
    set target [stronger_cell $master]
    if {$target eq {}} {
      puts [format "budget:   %s %s slew %.1f ps, no stronger cell" [$inst getName] $master $slew]
      continue
    }
    drop_cell_wires $inst
    replace_cell [get_cells [$inst getName]] $target
    drop_cell_wires $inst
    lappend budget_changed $inst
    puts [format "budget:   %s %s slew %.1f ps, now %s" [$inst getName] $master $slew $target]
  }
}
puts "cells resized or added for the bank port budgets: [llength $budget_changed]"

set clock_changed [concat $budget_changed $clock_changed]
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
