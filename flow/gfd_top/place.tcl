source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(TOP_REPORTS)
file mkdir $reports

read_db $::env(TOP_IN)
read_timing SS
read_liberty $::env(BANK_LIB_SS)
source $::env(FLOW_DIR)/gfd_top/scan_stitch.tcl
read_constraints $::env(TOP_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
check_constraints
free_test_controls
global_connect
check_supplies

# port buffers and tie cells
# Every switching port gets a buffer of its own at the pin. The one tie cell
# that synthesis leaves would reach constant outputs on all edges, so each
# load gets a tie beside it.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_high_cell/H]

# channel waypoints
# A south-edge pin reaches the spine only through its channel, since the
# margins below the banks are closed to east-west wires. The placement
# estimate does not know that, and sent the repair buffers of bank 3's and
# bank 7's scan outputs along the margin, so the routed wires went round
# through the spine unbuffered (0.45 ns of slew). A pin whose logic lies in
# the spine or in a bank therefore passes a buffer at its channel's spine end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set waypoint_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_primary]
set channel_top [[[$block findInst u_bank0] getBBox] yMax]
set waypoint_y [expr {$channel_top + round(($bank_halo + 0.27) * $dbu)}]
set waypoints 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "pclk"} {
    continue
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box yMax] > $channel_top} {
    continue
  }
  # the port buffer and the net on its far side
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set inner [[$port_buffer findITerm [expr {$input ? "Y" : "A"}]] getNet]
  if {$inner eq "NULL"} {
    continue
  }
  set far {}
  set near 0
  foreach iterm [$inner getITerms] {
    if {[$iterm getInst] eq $port_buffer} {
      continue
    }
    set box [$iterm getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $channel_top - $dbu} {
      incr near
    }
    lappend far $iterm
  }
  if {$near > 0 || [llength $far] == 0} {
    continue
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  incr waypoints
  set inst [odb::dbInst_create $block $waypoint_master channel_waypoint_$waypoints]
  $inst setLocation [expr {$x - [$waypoint_master getWidth] / 2}] $waypoint_y
  $inst setPlacementStatus PLACED
  # the net's name differs from its buffer's: SPEF writes a net's inner nodes
  # as net:index, and a reader takes such a node for a pin of the instance of
  # the same name, so the net would be timed without its wire
  set outer [odb::dbNet_create $block channel_waypoint_${waypoints}_net]
  if {$input} {
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $outer
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $outer
  } else {
    set pin [$port_buffer findITerm A]
    $pin disconnect
    $pin connect $outer
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $outer
  }
}
puts "channel waypoints: $waypoints"
global_connect

# repair at placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $::env(TOP_OUT)

# reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/gfd_top/report.tcl
