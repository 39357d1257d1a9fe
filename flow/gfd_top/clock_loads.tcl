# the clock tree's buffers and their loads, for the ECO and mend stages'
# passes over the tree

# every buffer that drives a clock net
proc clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

# the registers' clock pins and the tree's buffers on the net that inst drives
proc clock_loads {inst} {
  set registers {}
  set buffers {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master]} {
      lappend registers $iterm
    } elseif {[string match BUF* $master]} {
      lappend buffers [$iterm getInst]
    }
  }
  return [list $registers $buffers]
}
