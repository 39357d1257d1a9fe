source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_top/settings.tcl
set_thread_count $::env(THREADS)

# one corner a session: SS gives the late budgets, FF the early ones
set corner $::env(BUDGET_CORNER)
read_db $::env(TOP_IN)
read_timing $corner
read_liberty $::env(BANK_LIB)
read_constraints $::env(TOP_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
estimate_parasitics -placement

# at each bank pin, over the eight copies, the top's share of the cycle with
# ideal clocks: the latest arrival at an input, the time from an output to the
# top's capture (the cycle less the required time), and the earliest arrival
# at an input
set period [get_property [get_clocks clk] period]
set late [dict create]
set early [dict create]
set untimed {}
set checked 0
foreach bank [get_cells u_bank*] {
  foreach pin [get_pins -of_objects $bank] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en scan_mode}} {
      continue
    }
    regsub {\[\d+\]$} $port {} base
    set direction [get_property $pin direction]
    set arrival_max -1e9
    set arrival_min 1e9
    foreach edge {rise fall} {
      set value [get_property $pin arrival_max_$edge]
      if {$value ne "" && $value > $arrival_max} {
        set arrival_max $value
      }
      set value [get_property $pin arrival_min_$edge]
      if {$value ne "" && $value < $arrival_min} {
        set arrival_min $value
      }
    }
    set slack [get_property $pin slack_max]
    if {$arrival_max < -1e8 || $slack eq "" || $slack > 1e8} {
      lappend untimed [get_full_name $pin]
      continue
    }
    incr checked
    if {$direction eq "input"} {
      set used $arrival_max
      if {![dict exists $early $base] || $arrival_min < [lindex [dict get $early $base] 0]} {
        dict set early $base [list $arrival_min [get_full_name $pin]]
      }
    } else {
      set used [expr {$period - ($arrival_max + $slack)}]
    }
    if {![dict exists $late $base] || $used > [lindex [dict get $late $base] 1]} {
      dict set late $base [list $direction $used [get_full_name $pin]]
    }
  }
}

set handle [open $::env(BUDGET_OUT) w]
puts $handle "corner $corner"
puts $handle [format "%-20s %-7s %9s %9s  %s" port side late_ps early_ps worst_pin]
foreach base [lsort [dict keys $late]] {
  lassign [dict get $late $base] direction used pin
  set first -
  if {[dict exists $early $base]} {
    set first [format %.1f [lindex [dict get $early $base] 0]]
  }
  puts $handle [format "%-20s %-7s %9.1f %9s  %s" $base $direction $used $first $pin]
}
foreach pin $untimed {
  puts $handle [format "%-20s %-7s %9s %9s  %s" untimed - - - $pin]
}
close $handle
puts "budgets: $checked bank pins timed, [llength $untimed] untimed"
