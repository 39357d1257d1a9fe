set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/platform.tcl
# the kit's Liberty puts timing groups on some output pins (STA-1212), which sta ignores
suppress_msg 1212

set check [expr {[info exists ::env(FLAT_CHECK)] ? $::env(FLAT_CHECK) : "timing"}]
set corner [string toupper $::env(FLAT_CORNER)]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set top_clock [expr {[info exists ::env(FLAT_TOP_CLOCK)] ? $::env(FLAT_TOP_CLOCK) : "propagated"}]
set summary $::env(FLAT_SUMMARY)
set verdict_name [expr {$check eq "clock" ? "CLOCK" : "FLAT"}]
set lines {}
set failures {}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc fail {reason} {
  global failures
  lappend failures $reason
  note "fail: $reason"
}

# verdict last, so a session that stops early leaves no verdict behind
proc finish {} {
  global lines failures summary verdict_name
  set status [open /proc/self/status]
  if {[regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> peak]} {
    note "peak_memory_mb [expr {$peak / 1024}]"
  }
  close $status
  set verdict [expr {[llength $failures] ? "$verdict_name FAIL" : "$verdict_name PASS"}]
  puts $verdict
  file mkdir [file dirname $summary]
  set out [open $summary.tmp w]
  puts $out [join $lines \n]
  puts $out $verdict
  close $out
  file rename -force $summary.tmp $summary
}

proc ps {value} {
  return [format %.1f $value]
}

# clock pins of the flops and SRAMs on clk
# all_registers also returns the SRAMs, which are counted apart, and the clock
# gates, which are part of the tree
proc clock_sinks {} {
  set flops {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fakeram* $master]} {
      lappend flops $pin
    }
  }
  set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
  return [list $flops $srams]
}

# early and late arrival of the rising edge of clk at a pin, and whether it
# is propagated, or nothing where clk doesn't reach the pin
proc rise_arrival {pin} {
  set edge_time [[sta::find_clock clk] time rise]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\S+ clk \^ \(clock (prop|ideal)\)} [$path tag] -> kind]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      if {[dict exists $found $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $side]]
      }
      dict set found $side $time
      dict set found kind $kind
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return {}
  }
  return [list [dict get $found min] [dict get $found max] [expr {[dict get $found kind] eq "prop"}]]
}

note "check $check"
note "mode $mode"
note "corner $corner"
note "top_clock $top_clock"

# inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spef $::env(FLAT_BANK_SPEF)
set sdc $::env(FLAT_SDC)
set libs [concat [corner_libs $corner] $macro_libs]
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc] {
  note "input $file"
}
foreach file [concat $top_netlist $bank_netlist $top_spef $bank_spef $sdc $libs] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$check ni {timing clock}} {
  fail "check $check is neither timing nor clock"
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {$top_clock ni {propagated ideal}} {
  fail "top clock $top_clock is neither propagated nor ideal"
}
if {[llength $failures]} {
  finish
  exit
}

# design
set start [clock seconds]
foreach lib $libs {
  read_liberty $lib
}
# the bank's netlist comes last, so that its module replaces any empty box of
# it in the top's netlist
read_verilog $top_netlist
read_verilog $bank_netlist
link_design gfd_top

# black boxes
# The linker turns a module that it cannot find into an empty box with a
# warning only. Every bank copy must therefore hold the cells of the bank
# netlist, and every leaf must be a Liberty cell.
set banks 8
set bank_leaf_counts {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set instance [get_cells -quiet u_bank$bank]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    fail "u_bank$bank is not an instance of the bank netlist"
    continue
  }
  lappend bank_leaf_counts [llength [get_cells -quiet u_bank$bank/*]]
}
note "bank_cells $bank_leaf_counts"
if {[llength [lsort -unique $bank_leaf_counts]] != 1 || [lindex $bank_leaf_counts 0] == 0} {
  fail "the bank copies do not all hold the same, nonempty netlist"
}
set masters {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    dict incr masters [get_property $instance ref_name]
  }
}
set leaf_count 0
foreach master [dict keys $masters] {
  incr leaf_count [dict get $masters $master]
  if {![llength [get_lib_cells -quiet */$master]]} {
    fail "[dict get $masters $master] instances of $master have no Liberty cell"
  }
}
note "leaf_cells $leaf_count"

# parasitics
read_spef $top_spef
for {set bank 0} {$bank < $banks} {incr bank} {
  read_spef -path u_bank$bank $bank_spef
}

# constraints
if {$top_clock eq "propagated"} {
  set ::clock_tree_built 1
} else {
  fail "estimate only, the top is placed (ideal top clock, estimated top parasitics)"
}
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc

# The constraints ask for arrivals (the mean clock arrival of the port
# budgets), and a load that they set on a port after the parasitics is timed
# from the net's old reduced model until the parasitics are read again, so
# they are read again here, as sign-off does. The top's alone would leave the
# nets across the bank edges without their bank part.
read_spef $top_spef
for {set bank 0} {$bank < $banks} {incr bank} {
  read_spef -path u_bank$bank $bank_spef
}

# clock gates in shift
# scan_en holds the test enable of every clock gate at 1 in shift. sta then
# drops the gate's plain clock arc for a conditional one that has a falling
# edge only, so the registers behind the gate and their scan paths go
# untimed. The test enables are set to 0 here instead, which passes the clock
# as the gate does in shift and adds the gates' enable checks. sta warns
# (STA-1521) for each of them.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gate_cells -filter "lib_pin_name == SE"]
  note "clock_gates_released [llength $gate_cells]"
}

# ideal top clock
# A placed top without a tree keeps its clock ideal. It gets no delay and no
# slew up to the pins that each bank's clock port drives, the banks' own
# trees are propagated from there, and the top's registers are put at the
# mean arrival of the banks' registers, where a balanced top tree would put
# them.
if {$top_clock eq "ideal"} {
  set roots {}
  for {set bank 0} {$bank < $banks} {incr bank} {
    foreach pin [get_pins -of_objects [get_nets u_bank$bank/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend roots $pin
      }
    }
  }
  set_propagated_clock $roots
  set_assigned_delay -net -from [get_ports clk] -to $roots 0
  set_assigned_transition -rise -fall 0 $roots

  # arrivals are searched on demand, and the path iterators don't ask
  worst_slack -max
  set sum 0.0
  set count 0
  foreach pin [concat {*}[clock_sinks]] {
    if {[string match u_bank* [get_full_name $pin]]} {
      lassign [rise_arrival $pin] early late
      if {$late ne ""} {
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
      }
    }
  }
  if {$count} {
    set_clock_latency [expr {$sum / $count}] [get_clocks clk]
    note "top_clock_latency_ps [ps [expr {$sum / $count}]]"
  } else {
    fail "no bank register has a propagated clock"
  }
}
note "read_s [expr {[clock seconds] - $start}]"

# constraint coverage
# an unclocked register or an unconstrained endpoint drops out of every
# figure below without a sign, for example where a bank's clock is not linked
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
set setup_warnings [regexp -all -line {^Warning} $setup_report]
note "check_setup_warnings $setup_warnings"
foreach line [lrange [split $setup_report \n] 0 9] {
  note "  check_setup $line"
}
if {$setup_report ne ""} {
  fail "check_setup is not clean"
}

# annotation
# A driver with no load has no wire to extract (unused SRAM read bits, the
# APB address bits below the word), so only loaded drivers must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set headers 0
set unloaded 0
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    incr headers
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq ""} {
    fail "unexpected line in the annotation report: $name"
    continue
  }
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  # past a hundred misses the verdict is clear, and the lookup is slow
  if {[llength $unannotated] >= 100} {
    lappend unannotated $name
    continue
  }
  set net {}
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $net]} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $net] && !$loads} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
note "unannotated_unloaded_drivers $unloaded"
note "unannotated_drivers [llength $unannotated]"
note "partially_unannotated_drivers [llength $partial]"
foreach name [lrange [concat $unannotated $partial] 0 9] {
  note "  unannotated $name"
}
if {$headers != 2} {
  fail "the annotation report has $headers of its 2 counts"
}
if {[llength $unannotated] || [llength $partial]} {
  fail "[expr {[llength $unannotated] + [llength $partial]}] loaded drivers lack parasitics"
}

if {$check eq "clock"} {
  source $script_dir/clock_tree.tcl
  finish
  exit
}

# path classes
# Every register, macro and clock gate belongs to the top or to one bank, and
# the ports to the top, so each path falls in exactly one class.
set top_cells [get_cells -filter "ref_name != gfd_bank" *]
set top_from [concat $top_cells [all_inputs -no_clocks]]
set top_to [concat $top_cells [all_outputs]]
set bank_cells {}
for {set bank 0} {$bank < $banks} {incr bank} {
  lappend bank_cells [get_cells u_bank$bank/*]
}
set all_bank_cells [concat {*}$bank_cells]
group_path -name inside_top -from $top_from -to $top_to
group_path -name top_to_bank -from $top_from -to $all_bank_cells
group_path -name bank_to_top -from $all_bank_cells -to $top_to
for {set bank 0} {$bank < $banks} {incr bank} {
  set others [concat {*}[lreplace $bank_cells $bank $bank]]
  group_path -name inside_bank -from [lindex $bank_cells $bank] -to [lindex $bank_cells $bank]
  group_path -name bank_to_bank -from [lindex $bank_cells $bank] -to $others
}
set classes {inside_top top_to_bank bank_to_top inside_bank bank_to_bank}
set required_classes {inside_top top_to_bank bank_to_top inside_bank}

# slack
set paths_file [file rootname $summary]_paths.txt
close [open $paths_file w]
foreach {side label} {max setup min hold} {
  set wns [worst_slack -$side]
  if {$wns > 1e20} {
    fail "$label: no paths found"
    continue
  }
  note "${label}_wns_ps [ps $wns]"
  note "${label}_tns_ps [ps [total_negative_slack -$side]]"
  note "${label}_violations [sta::endpoint_violation_count $side]"

  # path ends live only until the next search, so each list is read at once
  set class_worst {}
  foreach class $classes {
    set worst {}
    foreach path [find_timing_paths -path_group $class -path_delay $side -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack] {
      lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $worst]} {
      note "${label}_${class} no paths"
      if {$class in $required_classes} {
        fail "$label: no $class paths"
      }
      continue
    }
    set tns 0.0
    set count 0
    foreach path [find_timing_paths -path_group $class -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr count
      }
    }
    set class_wns [lindex $worst 0 0]
    dict set class_worst $class $class_wns
    note [format "%s_%s wns_ps %s tns_ps %s violations %d" $label $class [ps $class_wns] [ps $tns] $count]
    foreach path $worst {
      lassign $path slack from to
      note [format "  %8s  %s -> %s" [ps $slack] $from $to]
    }
    if {$class_wns < 0} {
      fail "$label $class [ps $class_wns] ps"
    }
    sta::redirect_file_append_begin $paths_file
    report_checks -path_group $class -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {capacitance slew input_pin} -digits 1
    sta::redirect_file_end
  }

  # a path outside the classes would leave the overall worst slack unexplained
  if {[dict size $class_worst] && $wns < [tcl::mathfunc::min {*}[dict values $class_worst]] - 0.05} {
    fail "$label [ps $wns] ps on a path outside the classes"
  }
}
note "paths $paths_file"
note "session_s [expr {[clock seconds] - $start}]"
finish

# figures at the bank pins against the bank's port budgets, judged apart
if {[info exists ::env(FLAT_BUDGET_SDC)]} {
  source $script_dir/flat_budgets.tcl
}
