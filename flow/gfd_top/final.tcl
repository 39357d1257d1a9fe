source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(TOP_BUILD)

read_db $::env(TOP_IN)
read_timing SS
read_liberty $::env(BANK_LIB_SS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill
# every gap in the rows is filled, so each n-well reaches a tap. plain fillers
# only, of every flavor, since decaps added after routing can break spacing
# to the wires and the filler placer matches each gap's neighbours.
set fillers {}
foreach cell {FILLER FILLERxp5} {
  foreach flavor $vt_flavors {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
set row_width {}
foreach row [$block getRows] {
  dict incr row_width [[$row getBBox] yMin] [[$row getBBox] dx]
}
set cell_width {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict incr cell_width [[$inst getBBox] yMin] [[$inst getBBox] getDX]
  }
}
set gaps 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
    incr gaps
  }
}
if {$gaps > 0} {
  stage_fail "$gaps rows are not filled"
}

# supply mesh and bump feed points
# sign-off feeds the grid at the points that the power grid stage wrote, so
# each of them must still lie on an M9 strap of its net
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} result] || $result == 0} {
    stage_fail "power grid of $net is not connected"
  }
}
set sources $::env(TOP_REPORTS)/power_sources.toml
if {![file exists $sources]} {
  stage_fail "$sources is missing"
}
set handle [open $sources]
set text [read $handle]
close $handle
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]$" $text -> entries]} {
    stage_fail "$sources lists no sources for $net"
  }
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set points [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $entries]
  set count 0
  foreach {match x y} $points {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      stage_fail "feed point $x $y of $net lies on no M9 strap of $net"
    }
    incr count
  }
  if {$count == 0} {
    stage_fail "$sources gives no M9 point for $net"
  }
  puts "feed points of $net on its M9 straps: $count"
}

# nets named as an instance
# SPEF writes a net's inner nodes as net:index, and a reader takes such a
# node for a pin of the instance of the same name, so the net stays without
# parasitics (the channel waypoints of the placement stage, 26 drivers, which
# the placement stage now names apart). Each such net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      stage_fail "net $name, named as an instance, could not be renamed"
    }
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# final database and DEF, written before extraction, which drops the router's patches
write_db $::env(TOP_OUT)
write_def $build/6_final.def

# netlist, with the banks as instances of their module and no physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(FILLER|TAPCELL)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# parasitics
# the kit has one set of extraction rules, used for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
