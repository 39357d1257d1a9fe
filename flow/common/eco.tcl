set block [ord::get_db_block]
set start [clock seconds]

# constraints of one sign-off mode, as written
# they are read after the parasitics, as sign-off reads them, because the
# port budgets count from the register nearest the mean clock arrival. a
# second read leaves the old required times in place (a new period goes
# unseen), so the arrivals are invalidated.
proc use_mode {mode} {
  set ::SIGNOFF_MODE $mode
  read_constraints $::eco_sdc
  sta::arrivals_invalid
}

# parasitics of the routed database
# extraction rewrites every wire and drops the router's patches, so each wire
# is copied aside first and put back afterwards, without the extracted network
proc extract_to {spef} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create [ord::get_db_block]]
      $copy append $wire
      lappend kept $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach {net copy} $kept {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc slack_figures {when mode} {
  global figures
  foreach corner {SS FF} {
    foreach {check bound} {setup max hold min} {
      set key [list $mode $check $corner]
      dict set figures $key ${when}_wns [sta::worst_slack -corner $corner -$bound]
      dict set figures $key ${when}_tns [sta::total_negative_slack -corner $corner -$bound]
    }
  }
}

# cells and net pins, to find what a change touched
proc cell_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_of $inst]
  }
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  return [list $cells $connections]
}

# a swap of threshold flavor changes only the implant layers, so the cell
# keeps its wires
proc layout_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}
proc same_wiring {was now} {
  return [expr {$was eq $now || ([lrange $was 1 end] eq [lrange $now 1 end] \
    && [layout_of [lindex $was 0]] eq [layout_of [lindex $now 0]])}]
}

# legalize new and resized cells only
proc legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_of $inst] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies
}

# nets named in a router message
proc nets_in {lines} {
  set block [ord::get_db_block]
  set found {}
  foreach line $lines {
    foreach word [regexp -all -inline {[^\s(),]+} $line] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set found [[$iterm getNet] getName] [$iterm getNet]
      } elseif {[set net [$block findNet $word]] ne "NULL"} {
        dict set found $word $net
      }
    }
  }
  return $found
}

# true when a non-default rule gives some layer a wider wire than its default
proc widens {rule} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      return 1
    }
  }
  return 0
}

# route the touched nets again, the others keep their wires
# a net is touched when its pins changed or when one of its cells is new,
# moved or resized to another layout. with full_reroute every other net is
# routed again as well, from a new global route, except the clock nets,
# whose wires set the skew. with route_from_guides every net, clock nets
# too, is routed again from its guide, and only the touched nets get new
# guides. returns the router's markers.
proc route_touched {cells connections} {
  global reports route_drc_iterations rerouted stuck_nets full_reroute route_from_guides eco_name
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set same [expr {[dict exists $cells $name] && [same_wiring [dict get $cells $name] [cell_of $inst]]}]
    if {$same && !$full_reroute} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ($same && [$net getSigType] eq "CLOCK")} {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections $name] \
        || [dict get $connections $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  foreach name $stuck_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted $name 1
    }
  }
  puts "nets touched [dict size $touched]"

  # on a routed database the global router holds no routes of its own, and
  # -start_incremental then stops repair on the first changed net (GRT-0703).
  # it routes only the nets without wires and takes the wires of the others as
  # blockages, so a plain global route covers exactly the touched nets and
  # leaves every other guide as detailed route saved it.
  global_route -verbose

  # with route_from_guides every net loses its wire once the touched nets have
  # their guides, and detailed route routes the whole block again from the
  # guides of its first route, as that route did. in a route of the touched
  # nets alone, the router stopped in pin access (DRT-1231) on a pin of an
  # untouched net in its third iteration in three attempts in a row at the
  # top, each time on another flop's pin (run record clean_run_3): a net that
  # keeps its wire is routed again only when a later iteration rips it up, and
  # then had no access point.
  if {$route_from_guides} {
    dict for {name net} $touched {
      dict set rerouted $name 1
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
      }
    }
    puts "nets routed again from their guides: [dict size $rerouted]"
  }

  # the router takes up every net with a non-default rule again, and the roots
  # of the clock tree then found no legal path between the wires that stay
  # (419 of 462 markers in a trial). rules that only widen the spacing, as the
  # tree builder's do, are lifted for the route and set again after it, so
  # their wires keep their shapes: the router writes them back as default-rule
  # segments (TAPER in the DEF) of the same width. a rule that widens a wire
  # stays, since a wire written back at the default width has twice the
  # resistance: the top's clock trunk lost half its M6 width so, and its bank
  # clock pins spread from 2 to 35 ps (run record top_route_3).
  # a route from the guides keeps every rule, as the first route did.
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {!$route_from_guides && $rule ne "NULL" && ![widens $rule]} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }

  # the route can stop in pin access (DRT-1231) on a net that was not touched,
  # and a second route in the same session then stalled with shorts. the net
  # is listed and the stage stops with status 3, so that make runs it again
  # from the start with that net among the touched ones.
  set drc_report $reports/${eco_name}_drc.rpt
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $route_drc_iterations -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set lines [regexp -all -inline -line {^.*(?:DRT-1231|access point).*$} $text]
    set stuck [nets_in $lines]
    if {$message ne "DRT-1231" || [dict size $stuck] == 0} {
      stage_fail "detailed route stopped with $message: [lindex $lines 0]"
    }
    set handle [open $reports/${eco_name}_stuck_nets.txt a]
    puts $handle [join [dict keys $stuck] \n]
    close $handle
    puts "pin access failed on [dict keys $stuck]"
    exit 3
  }
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }

  if {![file exists $drc_report]} {
    stage_fail "detailed route wrote no $drc_report"
  }
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "detailed route violations: $markers"
  return $markers
}

# nets that stopped an earlier attempt in pin access
set stuck_nets {}
if {[file exists $reports/${eco_name}_stuck_nets.txt]} {
  set handle [open $reports/${eco_name}_stuck_nets.txt]
  set stuck_nets [split [string trim [read $handle]] \n]
  close $handle
}

# slack before the change
# the resizer estimates the nets that it changes from placement, and the
# extracted parasitics stand for the rest
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
extract_to $build/${eco_name}_before.spef
foreach mode {shift func} {
  use_mode $mode
  slack_figures before $mode
}
lassign [snapshot] original_cells original_connections
set rerouted {}

# repair
# setup repair keeps a margin for the detours of the rerouted nets
free_test_controls
repair_design -slew_margin $slew_margin
if {$skip_buffer_removal} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# the scan inputs arrive from 0 ps in shift against 30 ps in func, so hold is
# repaired once more in shift as written
use_mode shift
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]

legalize $original_cells
set markers [route_touched $original_cells $original_connections]

# delay cells where routed hold falls short
# the resizer estimates every net it tries from placement, even one it leaves
# as it was, so its view of hold can be better than the routed one (an sram
# data pin read 2.5 ps routed after repair had passed it). every endpoint
# still under the margin gets a delay cell of its own in front of the pin,
# and the touched nets are routed once more. after a full reroute the
# remaining misses are only reported, since a second route would cost as
# much as the first.
lassign [snapshot] cells connections
extract_to $build/${eco_name}_after.spef
set mended 0
if {!$full_reroute && $delay_cell_pass} {
  unset_dont_use [get_lib_cells $hold_cells]
  foreach mode {shift func} {
    use_mode $mode
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list [$path_end pin]] \
        -buffer_name hold_mend -net_name hold_mend
      incr mended
    }
  }
  set_dont_use [get_lib_cells $hold_cells]
}
puts "delay cells added at hold endpoints: $mended"
if {$mended > 0} {
  legalize $cells
  set markers [route_touched $cells $connections]
}

# database, written before extraction, which drops the router's patches
write_db $eco_out

# slack after the change
if {$mended > 0} {
  extract_to $build/${eco_name}_after.spef
}
foreach mode {shift func} {
  use_mode $mode
  slack_figures after $mode
}

set added 0
set resized 0
set in_place 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]} {
    incr added
  } elseif {[lindex [dict get $original_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    if {[same_wiring [dict get $original_cells $name] [cell_of $inst]]} {
      incr in_place
    }
  }
}
set removed [expr {[dict size $original_cells] - ([llength [$block getInsts]] - $added)}]

# figures of this session, with both corners loaded
set lines {}
lappend lines [format "%-20s %10s %10s %10s %10s" slack_ps wns_before tns_before wns_after tns_after]
set misses {}
dict for {key values} $figures {
  lappend lines [format "%-20s %10.1f %10.1f %10.1f %10.1f" [join $key _] [dict get $values before_wns] \
    [dict get $values before_tns] [dict get $values after_wns] [dict get $values after_tns]]
  set target [expr {[lindex $key 1] eq "hold" ? $hold_margin : 0}]
  if {[dict get $values after_wns] < $target} {
    lappend misses [format "%s %.1f ps" [join $key] [dict get $values after_wns]]
  }
}
lappend lines "cells_added $added"
lappend lines "cells_resized $resized"
lappend lines "cells_resized_in_place $in_place"
lappend lines "cells_removed $removed"
lappend lines "hold_delay_cells $mended"
lappend lines "nets_rerouted [dict size $rerouted]"
lappend lines "router_violations $markers"
lappend lines "minutes [expr {([clock seconds] - $start) / 60}]"
set handle [open $reports/${eco_name}_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$markers > 0} {
  stage_fail "detailed route left $markers violations"
}
# misses stop a bank's stage, since flat timing reads hold inside a bank 4
# to 6 ps worse than the bank alone. at the top they are left to sign-off.
if {[llength $misses] > 0} {
  set message "the change left [llength $misses] slack misses: [join $misses {, }]"
  if {$misses_stop} {
    stage_fail $message
  }
  puts "warning: $message"
}
