proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc signal_pins {master_name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

proc snap_to_site {value} {
  return [expr {round($value / 0.054) * 0.054}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# macro row along the south edge, from x0 eastward
# the pins of a fakeram sit on its west edge (MY turns them east). the grant
# macro stands at the west edge facing east. the ways follow in pairs that face
# each other across one channel and stand back to back with the next pair, and
# an odd last way faces west across a channel of its own.
# returns the placements {name x orientation}, the channels {x0 x1 height} and
# the east end of the row.
proc macro_row {x0} {
  global grant_master way_master macro_halo channel_per_pin
  set grant [macros_of $grant_master]
  set ways [macros_of $way_master]
  if {[llength $grant] != 1} {
    stage_fail "expected one $grant_master, found [llength $grant]"
  }
  if {[llength $ways] < 1} {
    stage_fail "no $way_master found"
  }
  lassign [master_size $grant_master] grant_width grant_height
  lassign [master_size $way_master] way_width way_height
  set grant_channel [snap_to_site [expr {2 * $macro_halo + [signal_pins $grant_master] * $channel_per_pin}]]
  set pair_channel [snap_to_site [expr {2 * $macro_halo + 2 * [signal_pins $way_master] * $channel_per_pin}]]
  set single_channel [snap_to_site [expr {2 * $macro_halo + [signal_pins $way_master] * $channel_per_pin}]]
  set back_gap [snap_to_site [expr {2 * $macro_halo}]]

  set x $x0
  set placements [list [list [lindex $grant 0] $x MY]]
  set x [expr {$x + $grant_width}]
  set channels [list [list $x [expr {$x + $grant_channel}] $grant_height]]
  set x [expr {$x + $grant_channel}]
  for {set index 0} {$index < [llength $ways]} {incr index 2} {
    set first [lindex $ways $index]
    set second [lindex $ways [expr {$index + 1}]]
    if {$second eq ""} {
      lappend channels [list $x [expr {$x + $single_channel}] $way_height]
      set x [expr {$x + $single_channel}]
      lappend placements [list $first $x R0]
      set x [expr {$x + $way_width}]
      break
    }
    lappend placements [list $first $x MY]
    set x [expr {$x + $way_width}]
    lappend channels [list $x [expr {$x + $pair_channel}] $way_height]
    set x [expr {$x + $pair_channel}]
    lappend placements [list $second $x R0]
    set x [expr {$x + $way_width}]
    if {$index + 3 < [llength $ways]} {
      set x [expr {$x + $back_gap}]
    }
  }
  return [list $placements $channels $x]
}
