# limits of the specification
set insertion_limit 600.0
set skew_limit 100.0

# The latest edge at each sink, without the derates, which are a margin of
# the timing checks and no part of the tree's delay. The mean of the early
# and late arrival would also halve the spread between the library's slow
# and fast pin loads (10 ps inside a bank). The flow's stage report measures
# the same, with the banks' registers from their view.
unset_timing_derate
worst_slack -max
lassign [clock_sinks] flop_pins sram_pins
set arrivals {}
set groups {top_flops {} bank_flops {} srams {}}
set unclocked {}
set ideal {}
foreach {group pins} [list flops $flop_pins srams $sram_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$group eq "flops"} {
      set group_name [expr {[string match u_bank* $name] ? "bank_flops" : "top_flops"}]
    } else {
      set group_name srams
    }
    set arrival [rise_arrival $pin]
    if {![llength $arrival]} {
      lappend unclocked $name
      continue
    }
    lassign $arrival early late propagated
    if {!$propagated} {
      lappend ideal $name
      continue
    }
    lappend arrivals [list $late $name]
    dict lappend groups $group_name $late
  }
}

# counts and spread of each group
foreach group {top_flops bank_flops srams} {
  set values [dict get $groups $group]
  if {![llength $values]} {
    note "sinks_$group 0"
    continue
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note [format "sinks_%s %d arrival_ps %s %s %s (least, mean, most)" $group [llength $values] \
    [ps [lindex $sorted 0]] [ps $mean] [ps [lindex $sorted end]]]
}
note "sinks_ideal [llength $ideal]"
note "sinks_unclocked [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
  note "  unclocked $name"
}

# verdict figures
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks get no rising edge of clk"
}
if {[llength $ideal]} {
  fail "[llength $ideal] sinks have an ideal clock, so their insertion delay is not measured"
}
foreach group {bank_flops srams} {
  if {![llength [dict get $groups $group]]} {
    fail "no $group found"
  }
}
if {![llength $ideal] && ![llength [dict get $groups top_flops]]} {
  fail "no top_flops found"
}
if {[llength $arrivals]} {
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_name
  lassign [lindex $sorted end] latest latest_name
  set skew [expr {$latest - $earliest}]
  note "insertion_max_ps [ps $latest] limit [ps $insertion_limit] at $latest_name"
  note "insertion_min_ps [ps $earliest] at $earliest_name"
  note "skew_ps [ps $skew] limit [ps $skew_limit]"
  foreach item [lrange $sorted 0 4] {
    note [format "  earliest %8s  %s" [ps [lindex $item 0]] [lindex $item 1]]
  }
  foreach item [lreverse [lrange $sorted end-4 end]] {
    note [format "  latest   %8s  %s" [ps [lindex $item 0]] [lindex $item 1]]
  }
  if {$latest > $insertion_limit} {
    fail "insertion delay [ps $latest] ps over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    fail "skew [ps $skew] ps over $skew_limit ps"
  }
} else {
  fail "no sink has a propagated clock"
}
note "session_s [expr {[clock seconds] - $start}]"
