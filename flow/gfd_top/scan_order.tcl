# The top's chains were stitched by location before the tree existed, so a
# chain could step between two leaves whose clocks arrive far apart (84 ps
# on the worst hold path of an earlier run). Each chain keeps its registers
# and ports, and is ordered again leaf by leaf: the leaves in a nearest-first
# walk from the chain's first register, and the registers of each leaf in a
# nearest-first walk from where the last leaf ended. Buffers left driving
# nothing on the old scan nets are removed.

proc scan_input_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest_walk {items start} {
  set order {}
  set position $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $items]} {incr index} {
      set item_distance [distance $position [lindex $items $index 1]]
      if {$best_distance eq {} || $item_distance < $best_distance} {
        set best $index
        set best_distance $item_distance
      }
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set position [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# removes buffers that no longer drive anything, other than port buffers
proc drop_dead_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] \
        && ![regexp {^(input|output)\d+$} [$driver getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      incr removed
      if {$input ne "NULL"} {
        lappend names [$input getName]
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

proc register_output {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
    $pin connect $net
  }
  return $net
}

set scan_reordered 0
set scan_buffers_removed 0
for {set chain 16} {$chain < 20} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    stage_fail "scan chain $chain has no output gate"
  }
  set gate_pin [$gate findITerm A]

  # registers in their present order
  set flops {}
  set net $head
  set first_pin {}
  while {1} {
    set loads [scan_input_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      stage_fail "scan chain $chain forks at [$net getName]"
    }
    set pin [lindex $loads 0]
    if {$first_pin eq {}} {
      set first_pin $pin
    }
    set inst [$pin getInst]
    if {[lsearch -exact $flops $inst] >= 0} {
      stage_fail "scan chain $chain loops at [$inst getName]"
    }
    lappend flops $inst
    set net [$inst findITerm QN]
    set net [$net getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {[llength $flops] == 0} {
    stage_fail "scan chain $chain has no registers"
  }

  # leaves and their registers
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    lappend leaf_items [list $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
  }
  set position [[lindex $flops 0] getLocation]
  set order {}
  foreach leaf [nearest_walk $leaf_items $position] {
    set items [lmap inst [dict get $leaves $leaf] {list $inst [$inst getLocation]}]
    set walked [nearest_walk $items $position]
    lappend order {*}$walked
    set position [[lindex $walked end] getLocation]
  }

  # a chain must not end on a synchronizer's first stage
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # restitch
  set head_net [$first_pin getNet]
  set old_nets [list [[$gate_pin getNet] getName]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  $gate_pin disconnect
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [register_output $inst]
  }
  $gate_pin connect $previous
  incr scan_buffers_removed [drop_dead_buffers $old_nets]

  set steps 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if {[[[$a findITerm CLK] getNet] getName] ne [[[$b findITerm CLK] getNet] getName]} {
      incr steps
    }
  }
  puts [format "scan chain %d: %d registers on %d leaves, %d leaf changes" $chain [llength $order] \
    [dict size $leaves] $steps]
  incr scan_reordered [llength $order]
}
puts "scan registers reordered: $scan_reordered, repair buffers removed: $scan_buffers_removed"
