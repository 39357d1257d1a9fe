# clock wiring from M5 up
# With M4 open to the clock, the global router lays the trunk's east-west runs
# on M4, at nearly twice the resistance of M6. From M5 up, every east-west
# clock wire takes M6.
set clock_min_layer M5

# clock pins of the top's registers
proc register_clock_pins {{cells {}}} {
  if {$cells eq {}} {
    set cells [get_cells -filter "ref_name =~ SDF*"]
  }
  return [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
}

# registers on the fabric, result and invalidation port paths, as sign-off
# counts them for its port skew: every register that a port's input reaches,
# and every register that reaches a port's output
proc port_register_pins {} {
  set inputs [get_ports {fab*_valid fab*_addr* fab*_spid* fab*_opcode* fab*_tag* res*_ready inv_ready}]
  set outputs [get_ports {fab*_ready res*_valid res*_dpa* res*_partition* res*_tag* res*_status* inv_valid inv_block*
    inv_mask* inv_tag* inv_spid* inv_host* inv_partition* inv_kind*}]
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  set registers {}
  foreach cell $cells {
    if {[string match SDF* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  return [register_clock_pins [dict values $registers]]
}

# latest rising arrival at a pin, empty when the clock does not reach it
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || abs($arrival) > 1e6} {
    return {}
  }
  return $arrival
}

# least, mean and most arrival over pins, and their count
proc arrival_spread {pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne {}} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end] [llength $values]]
}

# the bank's earliest and latest register behind its clock pin, the rising
# min_ and max_clock_tree_path of the clock pin in a timing view
proc bank_insertion {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> clock_pin]} {
    stage_fail "$liberty has no clk pin"
  }
  set figures {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.eE]+)"\)}]
    if {![regexp $pattern $clock_pin -> value]} {
      stage_fail "$liberty gives no ${kind}_clock_tree_path at clk"
    }
    lappend figures $value
  }
  return $figures
}

# the bank's first, mean and last register behind its clock pin, and where
# the figures come from
# The mean is taken midway between the first and last register. A view
# written from the placed bank has an ideal clock and no such figures, so
# the routed bank's insertion, given in BANK_CLOCK_PLAN, stands in there.
proc bank_clock {liberty} {
  lassign [bank_insertion $liberty] first last
  if {$first > 0.0} {
    return [list $first [expr {($first + $last) / 2.0}] $last view]
  }
  if {![info exists ::env(BANK_CLOCK_PLAN)] || [llength $::env(BANK_CLOCK_PLAN)] != 3} {
    stage_fail "$liberty has an ideal clock (insertion 0 to $last ps) and BANK_CLOCK_PLAN gives no planned insertion"
  }
  puts "$liberty has an ideal clock, insertion 0 to $last ps; the planned insertion is used"
  return [concat $::env(BANK_CLOCK_PLAN) plan]
}

# tree balance
# The tree of the top's registers hangs below the four column roots, and
# the banks below one buffer in each column. Each buffer or gate below them
# is a node, whose registers are those it clocks directly. A bank counts as
# its registers at their mean insertion (::bank_mean).
proc clock_tree_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(registers_\d|banks_column\d)_buffer$} [$inst getName]]} {
      lappend roots $inst
    }
  }
  if {[llength $roots] != 8} {
    stage_fail "found [llength $roots] clock column roots and bank drivers, not 8"
  }
  return $roots
}

proc walk_tree {inst parent} {
  global children registers
  dict lappend children $parent $inst
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[[$load getMaster] isBlock] || [string match SDF* $master]} {
      dict lappend registers $inst $iterm
    } elseif {[string match ICG* $master] || [string match BUF* $master]} {
      walk_tree $load $inst
    } else {
      stage_fail "clock tree reaches [$load getName] ($master)"
    }
  }
}

proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[clock_arrival [get_pins $name/clk]] + $::bank_mean}]
  }
  return [clock_arrival [get_pins $name/CLK]]
}

# mean arrival of each node's registers
proc node_means {} {
  global children registers
  set children {}
  set registers {}
  foreach root [clock_tree_roots] {
    walk_tree $root {}
  }
  set means {}
  dict for {node iterms} $registers {
    set values [lmap iterm $iterms {sink_arrival $iterm}]
    dict set means $node [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc latest_node {} {
  return [tcl::mathfunc::max {*}[dict values [node_means]]]
}

proc clock_delay_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> index]} {
      lappend found $index
    }
  }
  return $found
}

# earliest and latest node mean in each subtree
proc subtree_spread {node means} {
  global children spread
  set low {}
  set high {}
  if {[dict exists $means $node]} {
    set low [dict get $means $node]
    set high $low
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lassign [subtree_spread $child $means] child_low child_high
      if {$low eq {} || $child_low < $low} {
        set low $child_low
      }
      if {$high eq {} || $child_high > $high} {
        set high $child_high
      }
    }
  }
  dict set spread $node [list $low $high]
  return [list $low $high]
}

# delay buffers
# An early node gets a BUFx2 in front of its input, so that its whole subtree
# moves. A node is delayed only when its earliest descendant is below the
# window and its latest one stays inside it, so most of the delay sits high
# in the tree. The first buffer in front of a node adds up to 35 ps where it
# takes over a long wire, a further one about 18, so one is added a round
# and the tree is measured again.
proc add_delay {inst} {
  global delay_index
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set pin [get_pins [string map {\\ {}} [$inst getName]]/$input]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  incr delay_index
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay_$delay_index -net_name clock_delay_$delay_index
}

proc pad_below {node} {
  global children spread window_low window_high
  lassign [dict get $spread $node] low high
  set input [expr {[string match ICG* [[$node getMaster] getName]] ? "CLK" : "A"}]
  set driver [[[$node findITerm $input] getNet] getFirstOutput]
  set step [expr {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]] ? 18.0 : 35.0}]
  if {$low < $window_low && $high + $step <= $window_high + 5.0} {
    add_delay $node
    return 1
  }
  set padded 0
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      incr padded [pad_below $child]
    }
  }
  return $padded
}

# Rounds of delay buffers, each routed incrementally and measured again on
# the global routes, until no node below the window can take one. Only delay
# is ever added.
proc balance_clock_tree {low high} {
  global spread window_low window_high delay_index
  set window_low $low
  set window_high $high
  set delay_index [tcl::mathfunc::max 0 {*}[clock_delay_buffers]]
  # insert_buffer places each buffer through the detailed placer, which
  # crashes (signal 8) in a session where it has not run yet
  detailed_placement
  for {set round 0} {$round < 10} {incr round} {
    set means [node_means]
    global_route -start_incremental
    set spread {}
    set padded 0
    foreach root [clock_tree_roots] {
      subtree_spread $root $means
      incr padded [pad_below $root]
    }
    set sorted [lsort -real [dict values $means]]
    puts [format "clock balance round %d: nodes %.1f to %.1f ps, window %.1f to %.1f, %d delay buffers added" \
      $round [lindex $sorted 0] [lindex $sorted end] $window_low $window_high $padded]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {$padded == 0} {
      break
    }
  }
}
