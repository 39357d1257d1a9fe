source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set corner [string toupper $::env(VIEW_CORNER)]
read_db $::env(VIEW_SOURCE)
read_timing $corner

# constraints without drivers
# write_timing_model counts an input's driving cell into every arc that starts
# there (about 25 ps on ASAP7), and the top drives the bank's pins with its own
# cells. The drivers are therefore left out of the copy the model is written from.
set handle [open $::env(VIEW_SDC)]
set text [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
if {[regexp {set_driving_cell} $text]} {
  stage_fail "a set_driving_cell in $::env(VIEW_SDC) was not removed"
}
set work $::env(VIEW_WORK)
file mkdir $work
set view_sdc $work/view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

# a routed bank gives its extracted wires and its built tree; a placed one
# (CI) the placement's estimate with ideal clocks
set routed [expr {$::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
set ::env(TIMING_VIEW) 1
read_constraints $view_sdc

# The top's shift mode reads the same view, so the scan paths must be in it.
# With scan_en and scan_mode held at 0 the scan inputs and outputs would get
# no arcs at all.
free_test_controls
source $::env(FLOW_DIR)/common/rc.tcl

if {$routed} {
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

# what the model leaves out
# write_timing_model gives the pin list, the clock tree paths and, for a
# sharp edge at every pin, the setup and hold of each input and the latest
# clock to output. The top's wires reach the bank's inputs with anything from
# 10 to several hundred ps (757 ps at one slot input of the final top) and
# its tree reaches clk with about 40, so the view times the arcs from the
# slews at the data pin and at clk instead, and measures them itself below.
set library gfd_bank_[string tolower $corner]
set data_slews {10 25 50 100 150 200 300 400 500 600 800 1000}
set clock_slews {10 25 50 100}
set tree_slew 50
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set clock_port [get_ports clk]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

# The port budgets give no arrival at the port pins, which the checks below
# read, and write_timing_model does not use them. Every input gets a plain
# zero delay from clk instead, the test controls too.
set_input_delay 0 -clock clk $data_inputs

# cts and the stage reports read the clock tree paths as one figure each, so
# the model is written for a 50 ps edge at clk, about what the top's tree
# gives at SS
set_input_transition [lindex $data_slews 0] $data_inputs
set_input_transition $tree_slew $clock_port
write_timing_model -library_name $library -cell_name gfd_bank $work/model.lib

# input checks
# write_timing_model leaves out the derates, and the top derates only cell
# and net delays, never a check, so a view's setup and hold at an input were
# kinder than flat by 5% of the bank's own clock and data paths (15 ps at a
# slot input). Each check is taken here from the input's required time with
# the bank's derates in force and without uncertainty, which the top adds.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

proc input_checks {} {
  global data_inputs period
  set found {}
  foreach port $data_inputs {
    set pin [sta::get_port_pin_error port $port]
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side check} {max setup_rising min hold_rising} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack [get_property $port slack_${side}_$edge]
        if {$arrival eq "" || abs($arrival) > 1e6 || abs($slack) > 1e6} {
          continue
        }
        if {$side eq "max"} {
          dict set found $name $check $edge [expr {$period - ($arrival + $slack)}]
        } else {
          dict set found $name $check $edge [expr {$arrival - $slack}]
        }
      }
    }
  }
  return $found
}

# The top times clk up to the pin with the pin's whole load there, which
# gives about the edge at the bank's nearest clock buffer (41 against 42 ps
# of slew on the final top). Here the edge set at the pin reaches that buffer
# later and slower through the bank's clock wire (1 ps, 45 ps), which flat
# counts once only, while the buffers further along the wire see more of it
# in flat. Neither edge is exact, so each arc takes the one that makes its
# check harder: setup at an input and the earliest clock to output count the
# clock from the nearest buffer, with the slews given as the slews there,
# and hold at an input and the latest clock to output count it from the pin.
# A placed bank has an ideal clock, for which the two are the same.
set clock_loads {}
if {$routed} {
  foreach pin [get_pins -of_objects [get_nets [get_full_name $clock_port]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend clock_loads $pin
    }
  }
  if {![llength $clock_loads]} {
    stage_fail "clk drives no cell"
  }
}

# least of a property over the clock buffers at clk, 0 for an ideal clock
proc nearest_clock {property} {
  global clock_loads
  set nearest 0.0
  foreach pin $clock_loads {
    set value [get_property $pin $property]
    if {$pin eq [lindex $clock_loads 0] || $value < $nearest} {
      set nearest $value
    }
  }
  return $nearest
}

set checks {}
set clock_index {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  set slew [expr {$routed ? [nearest_clock slew_max_rise] : $clock_slew}]
  if {[llength $clock_index] && $slew <= [lindex $clock_index end]} {
    stage_fail "the clock slews $clock_slews give no rising slew at the clock buffers"
  }
  lappend clock_index $slew
  dict set clock_wire $clock_slew [nearest_clock arrival_min_rise]
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    dict set checks $data_slew $clock_slew [input_checks]
  }
}

# without derates the checks must agree with the model's
unset_timing_derate
set_input_transition [lindex $data_slews 0] $data_inputs
set_input_transition $tree_slew $clock_port
set nominal [input_checks]
foreach side {min max} {
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [[sta::find_clock clk] time $edge]]
    dict set tree_wire $side $edge [expr {$routed ? [nearest_clock arrival_${side}_$edge] - $edge_time : 0.0}]
  }
}

# clock to output
# The top derates these arcs itself, so they are measured without derates.
# write_timing_model sets its loads after the parasitics, and a load set so
# is timed from the net's old reduced model until the parasitics are read
# again: its arcs were 72 ps late at 92 fF on a strong output buffer and 7 ps
# early on a weak one. Each load is therefore set before the parasitics are
# read again. The test controls are held out of the outputs' arrivals.
# The top reads its min and max paths through one arc, and a second arc from
# clk to the same pin is dropped when the view is read. The arcs hold the
# earliest arrival in the FF view, where hold binds, and the latest in the
# others, where setup does. The two lie 10 to 25 ps apart at SS.
set arc_side [expr {$corner eq "FF" ? "min" : "max"}]
set_input_delay -max -1e6 -clock clk [get_ports {scan_en scan_mode}]
set_input_delay -min 1e6 -clock clk [get_ports {scan_en scan_mode}]
set arrivals {}
foreach load $loads {
  set_load $load $outputs
  if {$routed} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    set wire [expr {$arc_side eq "min" ? [nearest_clock arrival_min_rise] : 0.0}]
    foreach port $outputs {
      set pin [sta::get_port_pin_error port $port]
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${arc_side}_$edge]
        if {$arrival ne "" && abs($arrival) < 1e6} {
          dict lappend arrivals $name,$edge,$clock_slew [list [expr {$arrival - $wire}] [get_property $pin slew_${arc_side}_$edge]]
        }
      }
    }
  }
}

# The view had no slew limit at its inputs, so the top's sign-off did not see
# 757 ps at a slot input. The inputs get the least limit of the corner's cells.
set limit {}
foreach lib [corner_libs $corner] {
  set handle [open $lib rb]
  set data [read $handle]
  close $handle
  if {[string match *.gz $lib]} {
    set data [zlib gunzip $data]
  }
  foreach {match value} [regexp -all -inline {max_transition\s*:\s*([\d.]+)} $data] {
    if {$limit eq {} || $value < $limit} {
      set limit $value
    }
  }
}
if {$limit eq {}} {
  stage_fail "no max_transition in the $corner libraries"
}

# tables
proc row {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc table_group {indent kind template index_1 index_2 rows} {
  set lines [list "$indent$kind\($template\) \{"]
  lappend lines "$indent  index_1(\"[row $index_1]\");"
  lappend lines "$indent  index_2(\"[row $index_2]\");"
  set quoted [lmap values $rows {format {"%s"} [row $values]}]
  lappend lines "$indent  values([join $quoted ", \\\n$indent    "]);"
  lappend lines "$indent\}"
  return $lines
}

# the group of kind in a timing group: its first line and its length
proc find_group {group kind} {
  set at [lsearch -regexp $group "^\\s*$kind\\("]
  if {$at < 0} {
    return {}
  }
  set length 1
  while {![regexp {^\s*\}$} [lindex $group [expr {$at + $length - 1}]]]} {
    incr length
  }
  return [list $at $length]
}

# check table of an input, rows by data slew and columns by clock slew
proc check_table {pin type edge} {
  global checks data_slews clock_slews clock_wire
  set rows {}
  foreach data_slew $data_slews {
    set values {}
    foreach clock_slew $clock_slews {
      set measured [dict get $checks $data_slew $clock_slew]
      if {![dict exists $measured $pin $type $edge]} {
        stage_fail "$pin $type $edge was not measured at $data_slew and $clock_slew ps"
      }
      set value [dict get $measured $pin $type $edge]
      if {$type eq "setup_rising"} {
        set value [expr {$value + [dict get $clock_wire $clock_slew]}]
      }
      lappend values $value
    }
    lappend rows $values
  }
  return $rows
}

# delay or slew table of an output, rows by clock slew and columns by load
proc output_table {pin edge field} {
  global arrivals clock_slews loads
  set rows {}
  foreach clock_slew $clock_slews {
    set key $pin,$edge,$clock_slew
    if {![dict exists $arrivals $key] || [llength [dict get $arrivals $key]] != [llength $loads]} {
      stage_fail "clock to $pin $edge was not measured at every load at $clock_slew ps"
    }
    lappend rows [lmap item [dict get $arrivals $key] {lindex $item $field}]
  }
  return $rows
}

# merge into the model
set handle [open $work/model.lib]
set base [split [read $handle] \n]
close $handle
set input_names [lmap port $data_inputs {get_full_name $port}]
set out {}
set pin ""
set awaiting 0
set mismatch 0
set count [llength $base]
for {set index 0} {$index < $count} {incr index} {
  set line [lindex $base $index]

  if {[regexp {^\s*(type|cell)\s*\(} $line] && ![info exists templates_written]} {
    set templates_written 1
    lappend out "  lu_table_template(view_delay) \{"
    lappend out "    variable_1 : input_net_transition;"
    lappend out "    variable_2 : total_output_net_capacitance;"
    lappend out "    index_1(\"[row $clock_index]\");"
    lappend out "    index_2(\"[row $loads]\");"
    lappend out "  \}"
    lappend out "  lu_table_template(view_check) \{"
    lappend out "    variable_1 : constrained_pin_transition;"
    lappend out "    variable_2 : related_pin_transition;"
    lappend out "    index_1(\"[row $data_slews]\");"
    lappend out "    index_2(\"[row $clock_index]\");"
    lappend out "  \}"
  }

  # slew limit of the inputs
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set awaiting [expr {$pin in $input_names}]
  } elseif {[regexp {^\s*bus\(} $line]} {
    set awaiting 0
  } elseif {[regexp {^(\s*)capacitance : } $line -> indent] && $awaiting} {
    set awaiting 0
    lappend out $line "${indent}max_transition : $limit;"
    continue
  }

  if {![regexp {^(\s*)timing\(\) \{} $line -> indent]} {
    lappend out $line
    continue
  }

  # one timing group, from its first line to its closing brace
  set last $index
  while {[lindex $base $last] ne "$indent\}"} {
    incr last
    if {$last >= $count} {
      stage_fail "the timing group of $pin at line $index does not close"
    }
  }
  set group [lrange $base $index $last]
  set index $last
  regexp {related_pin : "([^"]+)"} [join $group \n] -> related
  regexp {timing_type : (\w+);} [join $group \n] -> type

  switch $type {
    setup_rising -
    hold_rising {
      foreach {edge kind} {rise rise_constraint fall fall_constraint} {
        lassign [find_group $group $kind] at length
        if {$at eq {} || ![regexp {values\("([^"]+)"\)} [lindex $group $at+1] -> written]} {
          stage_fail "$pin $type has no $kind value"
        }
        if {![dict exists $nominal $pin $type $edge]} {
          stage_fail "$pin $type $edge was not measured"
        }
        if {abs([dict get $nominal $pin $type $edge] - $written) > 0.5} {
          puts "$pin $type $edge: [dict get $nominal $pin $type $edge] ps measured without derates, $written in the model"
          incr mismatch
        }
        regexp {^(\s*)} [lindex $group $at] -> inner
        set columns [expr {$type eq "setup_rising" ? $clock_index : $clock_slews}]
        set table [table_group $inner $kind view_check $data_slews $columns [check_table $pin $type $edge]]
        set group [lreplace $group $at [expr {$at + $length - 1}] {*}$table]
      }
      lappend out {*}$group
    }
    rising_edge {
      if {$related ne "clk"} {
        stage_fail "$pin has a rising_edge arc from $related"
      }
      foreach {kind edge field} {cell_rise rise 0 rise_transition rise 1 cell_fall fall 0 fall_transition fall 1} {
        lassign [find_group $group $kind] at length
        if {$at eq {}} {
          stage_fail "$pin has no $kind table"
        }
        regexp {^(\s*)} [lindex $group $at] -> inner
        set rows [expr {$arc_side eq "min" ? $clock_index : $clock_slews}]
        set table [table_group $inner $kind view_delay $rows $loads [output_table $pin $edge $field]]
        set group [lreplace $group $at [expr {$at + $length - 1}] {*}$table]
      }
      lappend out {*}$group
    }
    min_clock_tree_path -
    max_clock_tree_path {
      # the earliest register from the nearest buffer, the latest from the pin
      set side [string range $type 0 2]
      foreach {kind edge} {cell_rise rise cell_fall fall} {
        lassign [find_group $group $kind] at length
        if {$at eq {} || ![regexp {values\("([^"]+)"\)} [lindex $group $at+1] -> written]} {
          stage_fail "clk $type has no $kind value"
        }
        set value [expr {$side eq "min" ? $written - [dict get $tree_wire min $edge] : $written}]
        set group [lreplace $group $at+1 $at+1 [regsub {values\("[^"]+"\)} [lindex $group $at+1] [format {values("%.5f")} $value]]]
      }
      lappend out {*}$group
    }
    default {
      lappend out {*}$group
    }
  }
}
if {$mismatch} {
  stage_fail "$mismatch input checks measured without derates differ from the model's by more than 0.5 ps"
}

# clk goes last in the cell, because the flow reads its clock tree paths with
# a pattern that scans from clk to the last pin and took 14 minutes on a view
# of this size with clk first
set first [lsearch -exact $out "    pin(\"clk\") \{"]
set last $first
while {$first >= 0 && $last < [llength $out] && [lindex $out $last] ne "    \}"} {
  incr last
}
set cell_end [lindex [lsearch -exact -all $out "  \}"] end]
if {$first < 0 || $cell_end eq {} || $cell_end < $last} {
  stage_fail "the model has no clk pin before the end of its cell"
}
set clock_lines [lrange $out $first $last]
set out [lreplace $out $first $last]
set out [linsert $out [lindex [lsearch -exact -all $out "  \}"] end] {*}$clock_lines]

set handle [open $::env(VIEW_OUT) w]
puts -nonewline $handle [join $out \n]
close $handle

# the view must read back, in a session of its own, since this one holds the
# model's library already
set handle [open $work/read_back.tcl w]
puts $handle "read_liberty $::env(VIEW_OUT)"
puts $handle "puts \"cells \[llength \[get_lib_cells -quiet $library/gfd_bank\]\]\""
close $handle
if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $work/read_back.tcl 2>@1} text]
    || ![regexp -line {^cells 1$} $text]} {
  stage_fail "$::env(VIEW_OUT) does not read back as $library/gfd_bank: $text"
}
puts "view $library: [llength $data_slews] data slews, clock slews $clock_slews ps at clk and [row $clock_index] at the nearest clock buffer, [llength $loads] loads, input slew limit $limit ps"
