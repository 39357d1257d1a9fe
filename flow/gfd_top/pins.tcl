source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(TOP_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

proc bus_of {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set ports {}
foreach bterm [$block getBTerms] {
  dict lappend ports [bus_of [$bterm getName]] [$bterm getName]
}

# pins of the named buses, bit 0 first
set used {}
proc members {buses} {
  global ports used
  set members {}
  foreach bus $buses {
    if {![dict exists $ports $bus]} {
      stage_fail "pin list names $bus, which is not a port"
    }
    lappend members {*}[lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} [dict get $ports $bus]]
    lappend used $bus
  }
  return $members
}

proc on_track {layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position [expr {round($value * $dbu)}]
  return [expr {($origin + round(double($position - $origin) / $step) * $step) / double($dbu)}]
}

# Places a list of groups evenly along one edge between two coordinates,
# alternating the layers pin by pin and leaving a gap between groups.
proc place_groups {edge groups layers start end} {
  global pin_length pin_group_gap die_x1 tech dbu
  set count 0
  foreach {group members} $groups {
    incr count [llength $members]
  }
  set gaps [expr {[llength $groups] / 2 - 1}]
  set pitch [expr {($end - $start - $gaps * $pin_group_gap) / max($count - 1, 1)}]
  set position $start
  set index 0
  foreach {group members} $groups {
    set first $position
    foreach name $members {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
      set along [on_track $layer $position]
      switch $edge {
        west {
          set location [list [expr {$pin_length / 2}] $along]
          set size [list $pin_length $width]
        }
        east {
          set location [list [expr {$die_x1 - $pin_length / 2}] $along]
          set size [list $pin_length $width]
        }
        south {
          set location [list $along [expr {$pin_length / 2}]]
          set size [list $width $pin_length]
        }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
      set position [expr {$position + $pitch}]
      incr index
    }
    puts [format "pins %s %s: %d from %.2f to %.2f um, pitch %.3f um" $edge $group [llength $members] \
      $first [expr {$position - $pitch}] $pitch]
    set position [expr {$position + $pin_group_gap}]
  }
}

proc bank_box {index} {
  set box [[[ord::get_db_block] findInst u_bank$index] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# spine edges
# The west and east pins must stay between the bank rows, because no
# east-west wire of the top can cross a bank.
set spine_y0 [expr {[lindex [bank_box 0] 3] + $bank_halo}]
set spine_y1 [expr {[lindex [bank_box 4] 1] - $bank_halo}]

# west edge, south to north
# The fabric ports feed the port stages and decoders at the west end of the
# spine. The invalidation port sits between them, next to the probe merge and
# the output queue that fill it from both bank rows.
proc fabric {p} {
  return [members [list fab${p}_valid fab${p}_ready fab${p}_addr fab${p}_spid fab${p}_opcode fab${p}_tag]]
}
set west [list fab0 [fabric 0] fab1 [fabric 1] \
  inv [members {inv_valid inv_ready inv_block inv_mask inv_tag inv_spid inv_host inv_partition inv_kind}] \
  fab2 [fabric 2] fab3 [fabric 3]]
place_groups west $west $side_pin_layers $spine_y0 $spine_y1

# east edge, result ports 0 to 3 south to north
set east {}
for {set p 0} {$p < 4} {incr p} {
  lappend east res$p [members [list res${p}_valid res${p}_ready res${p}_dpa res${p}_partition res${p}_tag res${p}_status]]
}
place_groups east $east $side_pin_layers $spine_y0 $spine_y1

# south edge
# APB with its clock and reset in the channel between banks 0 and 1, next to
# the APB interface at the west end. Core reset and test pins in the channel
# between banks 1 and 2. Each group keeps a halo from the banks on both sides.
set apb [list apb [members {pclk presetn apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr}]]
place_groups south $apb $south_pin_layers \
  [expr {[lindex [bank_box 0] 2] + $bank_halo}] [expr {[lindex [bank_box 1] 0] - $bank_halo}]
set test [list test [members {rst_n scan_en scan_mode scan_in scan_out}]]
place_groups south $test $south_pin_layers \
  [expr {[lindex [bank_box 1] 2] + $bank_halo}] [expr {[lindex [bank_box 2] 0] - $bank_halo}]

# clock at the southwest corner
# clk comes from the device clock generator beside the link PHYs. It enters
# the south edge west of bank 0 and its trunk runs north on M7 to the spine.
set clock_x [on_track M7 [expr {$die_margin / 2}]]
place_pin -pin_name clk -layer M7 -location [list $clock_x [expr {$pin_length / 2}]] \
  -pin_size [list [expr {[[$tech findLayer M7] getWidth] / double($dbu)}] $pin_length] -placed_status
lappend used clk
puts [format "pin clk: south edge at %.3f um on M7" $clock_x]

foreach bus [dict keys $ports] {
  if {[lsearch -exact $used $bus] < 0} {
    stage_fail "port $bus belongs to no pin group"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stage_fail "pin [$bterm getName] was not placed"
  }
}

write_db $::env(TOP_OUT)
