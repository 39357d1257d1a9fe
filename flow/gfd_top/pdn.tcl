source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(TOP_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 feed M5 and M6 straps in the spine and channels. M7
# straps run over the whole die and cross the banks' M6 pins. The mesh on M8
# and M9 carries the current from the bumps. The spine's M5 and M6 straps are
# twice the bank's pitch, because every M6 track there is wanted by the buses.
# V6 and V8 arrays get wider cut pitches than pdngen's default, which leaves
# 34 nm between V6 cuts where the deck wants 45, and V8 cuts that fail the
# wire check.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# bank grid
# The banks' supply pins are their M6 straps. The core's M7 straps pass over
# each bank and drop via arrays onto every M6 pin they cross.
# A bank's current enters the grid near the middle of its M6 pins, and the
# M7 strap above carried up to 4 mA from there to the nearest M8 strap. M8
# therefore runs at half the M9 pitch, which halves that distance.
#
# The core grid stops this halo short of each bank. It is one row less than
# the placement halo, because the rail on the last row's outer edge got no
# via stack where the straps ended on it, and the spine's first and last
# rows then drew their ground from the channels, up to 155 um away.
set rows [$block getRows]
set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / double($dbu)}]
set grid_halo [expr {$bank_halo - $row_height}]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# rail taps
# Every row rail must meet a via stack to the straps at least every two strap
# pitches, so that no cell is fed along the thin rails alone.
set tap_gap_limit [expr {2 * 10.8}]
set taps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getTechVia] ne "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend taps $y [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set worst_gap 0
set bare_rails 0
foreach row $rows {
  set box [$row getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    set xs [list [$box xMin]]
    if {[dict exists $taps $y]} {
      foreach x [dict get $taps $y] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          lappend xs $x
        }
      }
    }
    lappend xs [$box xMax]
    set xs [lsort -integer $xs]
    set gap 0
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      set gap [expr {max($gap, $b - $a)}]
    }
    set gap [expr {$gap / double($dbu)}]
    if {$gap > $tap_gap_limit} {
      if {$bare_rails < 5} {
        puts [format "rail at y %.3f um in row %s: %.1f um without a via stack" [expr {$y / double($dbu)}] \
          [$row getName] $gap]
      }
      incr bare_rails
    }
    set worst_gap [expr {max($worst_gap, $gap)}]
  }
}
puts [format "rail taps: longest gap %.1f um, %d rails over %.1f um" $worst_gap $bare_rails $tap_gap_limit]
if {$bare_rails > 0} {
  stage_fail "$bare_rails row rails go over $tap_gap_limit um without a via stack to the straps"
}

# The top has no supply pins: it is fed at the bumps below, so the check
# needs no terminals.
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} result] || $result == 0} {
    stage_fail "power grid of $net is not connected"
  }
}

# bumps as supply sources
# Each rail's bumps stand on a 50 um grid, VSS offset from VDD by half a pitch
# in both directions. A bump's 16 um pad sits on the M9 straps below it, so
# every strap of its net under the pad gets three feed points, at the pad's
# middle and 6 um either side.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set m9 [[ord::get_db_tech] findLayer M9]
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach {net offset} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  for {set y $offset} {$y + $pad_size / 2 <= $die_y1 + 0.5} {set y [expr {$y + $bump_pitch}]} {
    for {set x $offset} {$x + $pad_size / 2 <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
      set under 0
      foreach strap $straps {
        if {abs($strap - $x) <= $pad_size / 2} {
          foreach dy {-6.0 0.0 6.0} {
            dict lappend points $net [list $strap [expr {$y + $dy}]]
          }
          incr under
        }
      }
      if {$under == 0} {
        stage_fail [format "no %s strap on M9 under the bump at %.1f %.1f" $net $x $y]
      }
      dict incr bumps $net
    }
  }
}
set handle [open $::env(TOP_REPORTS)/power_sources.toml w]
puts $handle "# generated by flow/gfd_top/pdn.tcl: feed points of the bump grid on the M9 straps"
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set entries [lmap point [dict get $points $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $handle "sources.$net = \[[join $entries {, }]\]"
  puts [format "bumps %s: %d, %d feed points" $net [dict get $bumps $net] [llength [dict get $points $net]]]
}
close $handle

write_db $::env(TOP_OUT)
