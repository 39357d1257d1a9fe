# The bank was closed with its port delays counted from the clock at one of
# its own registers, the one nearest its mean clock arrival (the reference
# pin of its hand-off constraints). Each bank pin's figure here is what the
# top gives against that register of the same copy: the latest and earliest
# arrival at an input, and for an output the time that the top needs from
# the pin to its capture, latest at setup and earliest at hold. The figures
# of an input are read at the bank's cells that the pin drives, and those of
# an output at the bank's driver, so that the wire across the edge counts
# against the top.

set handle [open $::env(FLAT_BUDGET_SDC)]
set text [read $handle]
close $handle
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $references] != 1} {
  error "$::env(FLAT_BUDGET_SDC) names [llength $references] reference pins, not one"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\[\\d.\]+)" $text -> value]} {
    error "$::env(FLAT_BUDGET_SDC) gives no $side uncertainty"
  }
  set bank_uncertainty($side) $value
}
set period [get_property [get_clocks clk] period]

proc finite {value} {
  return [expr {$value ne "" && [string is double $value] && abs($value) < 1e6}]
}

# worst of a property over pins and edges: property, min or max, edges
proc worst {pins property side {edges {rise fall}}} {
  set found {}
  foreach pin $pins {
    foreach edge $edges {
      set value [get_property $pin ${property}_$edge]
      if {[finite $value] && ($found eq {} || [tcl::mathfunc::$side $value $found] == $value)} {
        set found $value
      }
    }
  }
  return $found
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc figure {value} {
  return [expr {$value eq {} ? "-" : [format %.1f $value]}]
}

set out [open $::env(FLAT_BUDGET_OUT).tmp w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "period_ps [figure $period]"
puts $out "bank_uncertainty_ps $bank_uncertainty(setup) $bank_uncertainty(hold)"
for {set bank 0} {$bank < $banks} {incr bank} {
  set reference_pin [get_pins -quiet "u_bank$bank/$reference"]
  if {![llength $reference_pin]} {
    error "u_bank$bank has no pin $reference"
  }
  set reference_early [get_property $reference_pin arrival_min_rise]
  set reference_late [get_property $reference_pin arrival_max_rise]
  if {![finite $reference_early] || ![finite $reference_late]} {
    error "clk does not reach u_bank$bank/$reference"
  }
  puts $out "reference u_bank$bank $reference [figure $reference_early] [figure $reference_late]"

  foreach pin [get_pins -of_objects [get_cells u_bank$bank]] {
    set port [string range [get_full_name $pin] [string length u_bank$bank/] end]
    set direction [get_property $pin direction]
    if {$port in {clk scan_en scan_mode} || $direction ni {input output}} {
      continue
    }
    set inside [get_nets -quiet "u_bank$bank/$port"]
    set outside [get_nets -quiet -of_objects $pin]
    set late {}
    set early {}
    if {$direction eq "input"} {
      set loads [leaf_pins $inside input]
      set arrival [worst $loads arrival_max max]
      if {$arrival ne {}} {
        set late [expr {$arrival - $reference_late}]
      }
      set arrival [worst $loads arrival_min min]
      if {$arrival ne {}} {
        set early [expr {$arrival - $reference_early}]
      }
      set boundary $loads
    } else {
      set drivers [leaf_pins $inside output]
      set boundary [concat [leaf_pins $outside input] [get_ports -quiet -of_objects $outside -filter "direction == output"]]
      # required time at the driver of the path through the pin, by edge
      set setup_required {}
      set hold_required {}
      foreach edge {rise fall} {
        set arrival [worst $drivers arrival_max max $edge]
        set slack [worst $boundary slack_max min $edge]
        if {$arrival ne {} && $slack ne {}} {
          lappend setup_required [expr {$arrival + $slack}]
        }
        set arrival [worst $drivers arrival_min min $edge]
        set slack [worst $boundary slack_min min $edge]
        if {$arrival ne {} && $slack ne {}} {
          lappend hold_required [expr {$arrival - $slack}]
        }
      }
      if {[llength $setup_required]} {
        set late [expr {$period + $reference_early - $bank_uncertainty(setup) - [tcl::mathfunc::min {*}$setup_required]}]
      }
      if {[llength $hold_required]} {
        set early [expr {$reference_late + $bank_uncertainty(hold) - [tcl::mathfunc::max {*}$hold_required]}]
      }
    }
    puts $out [format "pin u_bank%d %s %s %s %s %s %s" $bank $port $direction [figure $late] [figure $early] \
      [figure [worst $boundary slack_max min]] [figure [worst $boundary slack_min min]]]
  }
}
puts $out end
close $out
file rename -force $::env(FLAT_BUDGET_OUT).tmp $::env(FLAT_BUDGET_OUT)
