proc stage_fail {message} {
  puts "ERROR: $message"
  exit 1
}

# every name in the constraints must match an object
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*WARNING STA-.*$} $text]
  if {[llength $misses] > 0} {
    stage_fail "constraints $sdc: [llength $misses] warnings, first: [lindex $misses 0]"
  }
}

# no unconstrained endpoint, unclocked register or loop
# before stitching, the open SI pins of the scan flops are the only endpoints
# allowed to stand unconstrained.
proc check_constraints {{open_scan_inputs 0}} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  set open_inputs {}
  if {$open_scan_inputs} {
    foreach inst [[ord::get_db_block] getInsts] {
      set iterm [$inst findITerm SI]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        dict set open_inputs [string map {\\ {}} [$inst getName]]/SI 1
      }
    }
  }
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
      continue
    }
    if {[dict exists $open_inputs [string trim $line]]} {
      continue
    }
    if {[string trim $line] ne ""} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    stage_fail "check_setup is not clean, [llength $faults] items:\n[join [lrange $faults 0 19] \n]"
  }
}

proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    stage_fail "[llength $missing] supply pins unconnected, first: [lrange $missing 0 4]"
  }
}

# inside the core, on the manufacturing grid, fixed, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      stage_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      stage_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid != 0 || $oy % $grid != 0} {
      stage_fail "macro $name is off the manufacturing grid"
    }
    foreach {other ob} $boxes {
      lassign $ob a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        stage_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
}

# the constraints hold scan_en and scan_mode by case analysis in func. the flow
# frees them after checking, so that repair buffers the scan-enable tree and
# the shift paths through SI are timed and repaired with the rest.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
