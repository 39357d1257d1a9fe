# scan chains
# Chains 0 to 15 run through the banks, two a bank, and the RTL already feeds
# their inputs. Their outputs, which the banks gate with scan_mode, replace the
# tie-offs on scan_out. The top's clk flops form chains 16 to 18 and its pclk
# flops chain 19, so no chain mixes the clocks.
set block [ord::get_db_block]
set db [ord::get_db]

# drops the buffered tie-off that the RTL puts on a scan output
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set source [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    set loads 0
    foreach other [$source getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach other [$source getITerms] {
        odb::dbInst_destroy [$other getInst]
      }
      odb::dbNet_destroy $source
    }
  }
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# the port that clocks a flop, through clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# bank chains
for {set chain 0} {$chain < 16} {incr chain} {
  set bank [$block findInst u_bank[expr {$chain / 2}]]
  set bank_out [$bank findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  free_output $out_net
  set old_net [$bank_out getNet]
  $bank_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  $bank_out connect $out_net
}

# top chains by location
# Flops are ordered in bands of ten rows, west to east and back in turn, from
# south to north. The clk flops are split into three chains at their x
# terciles, so each chain keeps to one third of the spine.
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    stage_fail "flop [$inst getName] is clocked from neither clk nor pclk"
  }
  lassign [$inst getLocation] fx fy
  dict lappend flops $port [list $inst $fx $fy]
}
set band [expr {10 * 270}]

proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst fx fy
    set row [expr {$fy / $band}]
    lappend keyed [list $inst $row [expr {($row % 2 == 0) ? $fx : -$fx}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap item $ordered {lindex $item 0}]
}

set by_x [lsort -integer -index 1 [dict get $flops clk]]
set third [expr {[llength $by_x] / 3}]
set chains [list 16 [lrange $by_x 0 [expr {$third - 1}]] \
  17 [lrange $by_x $third [expr {2 * $third - 1}]] \
  18 [lrange $by_x [expr {2 * $third}] end] \
  19 [dict get $flops pclk]]

set gate_master [$db findMaster AND2x2_ASAP7_75t_$vt_primary]
set scan_mode_net [$block findNet scan_mode]
foreach {chain members} $chains {
  set order [serpentine $members $band]

  # a chain must not end on a synchronizer's first stage
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # the chain's output is gated by scan_mode, as the port requires
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  free_output $out_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] gx gy
  $gate setLocation $gx $gy
  $gate setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
