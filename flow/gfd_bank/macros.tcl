source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(BANK_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054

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

proc snap {value} {
  global site_width
  return [expr {round($value / $site_width) * $site_width}]
}

set grant [macros_of $grant_master]
set ways [macros_of $way_master]
if {[llength $grant] != 1} {
  stage_fail "expected one $grant_master, found [llength $grant]"
}
if {[llength $ways] < 1} {
  stage_fail "no $way_master found"
}
set grant_width [expr {[[[ord::get_db] findMaster $grant_master] getWidth] / double($dbu)}]
set way_width [expr {[[[ord::get_db] findMaster $way_master] getWidth] / double($dbu)}]
set grant_channel [snap [expr {2 * $macro_halo + [signal_pins $grant_master] * $channel_per_pin}]]
set pair_channel [snap [expr {2 * $macro_halo + 2 * [signal_pins $way_master] * $channel_per_pin}]]
set single_channel [snap [expr {2 * $macro_halo + [signal_pins $way_master] * $channel_per_pin}]]
set back_gap [snap [expr {2 * $macro_halo}]]

# macro row along the south edge
# the pins of a fakeram sit on its west edge (MY turns them east). the grant
# macro stands at the west edge facing east. the ways follow in pairs that face
# each other across one channel and stand back to back with the next pair.
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x $x0
set channels {}
set placements [list [list [lindex $grant 0] $x MY]]
set x [expr {$x + $grant_width}]
lappend channels [list $x [expr {$x + $grant_channel}] [[[ord::get_db] findMaster $grant_master] getHeight]]
set x [expr {$x + $grant_channel}]
set way_height [[[ord::get_db] findMaster $way_master] getHeight]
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
  if {$index + 2 < [llength $ways]} {
    set x [expr {$x + $back_gap}]
  }
}
set x_limit [expr {[$core xMax] / double($dbu) - $macro_halo}]
if {$x > $x_limit} {
  stage_fail [format "the macro row needs %.2f um and the core ends at %.2f um: widen the bank" $x $x_limit]
}
foreach placement $placements {
  lassign $placement name mx orientation
  place_macro -macro_name $name -location [list $mx $y0] -orientation $orientation -exact
  puts [format "macro %s %s at %.3f %.3f" $name $orientation $mx $y0]
}
check_macros

# keep-outs and taps
# rows are cut a halo away from every macro, so no cell stands against a
# macro edge and the pin side keeps room for the router.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel blockages
# the placer would fill the pin channels and choke their mouths with logic.
# partial blockages hold it to a third of each channel, enough for the read
# registers and the hold buffers at the macro pins, and leave the rest to wires.
foreach channel $channels {
  lassign $channel cx0 cx1 height
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($cx0 + $macro_halo) * $dbu)}] [$core yMin] \
    [expr {round(($cx1 - $macro_halo) * $dbu)}] [expr {[$core yMin] + $height}]]
  $blockage setSoft
  $blockage setMaxDensity [expr {100.0 * $channel_density}]
  puts [format "channel %.3f to %.3f um, blockage to %.0f%%" $cx0 $cx1 [expr {100.0 * $channel_density}]]
}

write_db $::env(BANK_OUT)
