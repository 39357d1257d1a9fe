# scan chains by location
# flops are ordered in bands of ten rows, west to east and back in turn, from
# north to south. each chain takes one vertical half of the bank, split at the
# flops' median x, so the two chains never cross.
set block [ord::get_db_block]
set db [ord::get_db]
set band [expr {10 * 270}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] fx fy
    lappend flops [list $inst $fx $fy]
  }
}
if {[llength $flops] < $scan_chains} {
  stage_fail "only [llength $flops] scan flops"
}
set by_x [lsort -integer -index 1 $flops]
set half [expr {[llength $by_x] / $scan_chains}]

proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst fx fy
    set row [expr {-($fy / $band)}]
    set key [expr {($row % 2 == 0) ? $fx : -$fx}]
    lappend keyed [list $inst $row $key]
  }
  set ordered {}
  foreach item [lsort -integer -index 2 $keyed] {
    lappend ordered $item
  }
  return [lmap item [lsort -integer -index 1 $ordered] {lindex $item 0}]
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# disconnect the tie-off that the RTL gives each scan output
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr loads [llength [[$other getNet] getITerms]]
        }
      }
      if {$loads == 0} {
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isOutputSignal]} {
            set input_net [$other getNet]
            $other disconnect
            if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
              free_driver $input_net
            }
          }
        }
        odb::dbInst_destroy $driver
      }
    }
  }
}

proc free_driver {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

set gate_master [$db findMaster AND2x2_ASAP7_75t_$vt_primary]
set scan_mode_net [$block findNet scan_mode]
if {$scan_mode_net eq "NULL"} {
  stage_fail "no scan_mode net"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $half}]
  set last [expr {$chain == $scan_chains - 1 ? [llength $by_x] - 1 : $first + $half - 1}]
  set order [serpentine [lrange $by_x $first $last] $band]

  # a chain must not end on a synchronizer's first stage
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    stage_fail "scan ports of chain $chain are missing"
  }
  set previous [$in_term getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }

  set out_net [$out_term getNet]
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
