source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
source $::env(FLOW_DIR)/gfd_bank/macro_row.tcl
set_thread_count $::env(THREADS)

read_db $::env(BANK_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# macro row along the south edge
# the fakeram pins are M4 stubs at the pitch of the M4 tracks, and the router
# cannot reach a pin that lies between two tracks. the row is raised from the
# core edge until the grant macro's first pin is on a track.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
set pin_y 0
foreach mterm [[[ord::get_db] findMaster $grant_master] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [$mterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    break
  }
}
set steps [expr {int(ceil(double([$core yMin] + $pin_y - $track_origin) / $track_step))}]
set y0 [expr {($track_origin + $steps * $track_step - $pin_y) / double($dbu)}]
lassign [macro_row [expr {[$core xMin] / double($dbu)}]] placements channels x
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
    [expr {round(($cx1 - $macro_halo) * $dbu)}] [expr {[$core yMin] + round($height * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity [expr {100.0 * $channel_density}]
  puts [format "channel %.3f to %.3f um, blockage to %.0f%%" $cx0 $cx1 [expr {100.0 * $channel_density}]]
}

write_db $::env(BANK_OUT)
