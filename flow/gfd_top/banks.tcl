source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(TOP_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# banks by index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    if {![regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
      stage_fail "bank instance [$inst getName] is not named u_bank<index>"
    }
    dict set banks $index [$inst getName]
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  stage_fail "expected u_bank0 to u_bank7, found [lsort [dict values $banks]]"
}

# two rows facing the spine
# Banks 0 to 3 form the south row, west to east, with their pins on the north
# edge. Banks 4 to 7 stand above them across the spine, mirrored about the x
# axis (MX), so their pins face south and every clock pin sits at the same x
# as its partner's. place_macro snaps each copy so that its pins land on the
# top's routing tracks.
set spine_y0 [expr {$die_margin + $bank_height}]
set die [$block getDieArea]
set spine_y1 [expr {[$die yMax] / double($dbu) - $die_margin - $bank_height}]
set column_pitch [expr {$bank_width + $channel_width}]
dict for {index name} $banks {
  set column [expr {$index % 4}]
  set x [expr {$die_margin + $column * $column_pitch}]
  if {$index < 4} {
    set y $die_margin
    set orientation R0
  } else {
    set y $spine_y1
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[$block findInst $name] getBBox]
  puts [format "bank %s %s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
check_macros

# channels as placed
set channels {}
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 2] east [lrange $row 1 3] {
    set west_box [[$block findInst [dict get $banks $west]] getBBox]
    set east_box [[$block findInst [dict get $banks $east]] getBBox]
    set width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    if {$width > 12.0} {
      stage_fail [format "channel between banks %d and %d is %.3f um, over 12 um" $west $east $width]
    }
    lappend channels [list [$west_box xMax] [$east_box xMin] [$west_box yMin] [$west_box yMax]]
    puts [format "channel %d to %d: %.3f um" $west $east $width]
  }
}
set south_top [[[$block findInst [dict get $banks 0]] getBBox] yMax]
set north_bottom [[[$block findInst [dict get $banks 4]] getBBox] yMin]
puts [format "spine between the rows: %.3f um" [expr {($north_bottom - $south_top) / double($dbu)}]]

# keep-outs and taps
# Rows are cut a halo away from every bank, so cells keep clear of the bank
# edge and of its pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# channel blockages
# The channels carry the south-edge pins and the bank-to-bank wires north.
# Soft blockages keep global placement in the spine and still let repair put
# buffers there.
set halo [expr {round($bank_halo * $dbu)}]
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set blockage [odb::dbBlockage_create $block [expr {$x0 + $halo}] $y0 [expr {$x1 - $halo}] $y1]
  $blockage setSoft
}

# margin obstructions
# No row fits between a bank row and the die edge, so a wire along that
# margin cannot be buffered. The horizontal layers are closed there, because
# the router had sent scan outputs 156 um along the south margin.
set die_y1 [[$block getDieArea] yMax]
foreach name [dict values $banks] {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] < $die_y1 - [$box yMax]} {
    set y0 0
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 $die_y1
  }
  foreach layer {M2 M4 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
}

write_db $::env(TOP_OUT)
