yosys -import
source $::env(FLOW_DIR)/common/platform.tcl

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set clock_ps $::env(SYNTH_CLOCK_PS)
set corner SS
file mkdir $report_dir

# cells and macros as black boxes
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $top --ignore-assertions]
foreach setting [split [string trim [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]]] {
  if {$setting ne ""} {
    lappend slang_args -G $setting
  }
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# coarse synthesis
# no adder map is used: the kit's FAx1 and HAxp5 chains are slow at SS, and
# ABC maps the adders faster as plain logic with a Kogge-Stone carry.
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
opt -purge

# register names
# bits are split first, so that every flop is named after its own register bit
# and the netlist can be matched to the RTL by name.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# flops
set dff_dont_use {}
foreach cell $dont_use_cells {
  lappend dff_dont_use -dont_use $cell
}
dfflibmap -liberty [corner_seq_lib $corner] {*}$dff_dont_use
opt

# logic, for delay at the slow corner
setundef -zero
set abc_libs {}
foreach lib [corner_libs $corner] {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach cell $dont_use_cells {
  lappend abc_dont_use -dont_use $cell
}
set constraints $report_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
abc {*}$abc_libs {*}$abc_dont_use -constr $constraints -D $clock_ps

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# reports
tee -o $report_dir/synth_check.txt check -mapped
check -assert -mapped
set stat_args {}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args

proc count {pattern} {
  set text [tee -q -s result.string select -count $pattern]
  regexp {(\d+)} $text number
  return $number
}
set macros 0
foreach master $macro_masters {
  incr macros [count t:$master]
}
set cells [expr {[count t:*_ASAP7_75t_*]}]
set flops [count t:DFF*]
set gates [count t:ICG*]
set handle [open $report_dir/synth_count.txt w]
puts $handle "design $top"
set params [string trim [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]]
puts $handle "parameters [expr {$params eq "" ? "default" : $params}]"
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "clock_gates $gates"
puts $handle "macros $macros"
foreach flavor $vt_flavors {
  set number [count t:*_ASAP7_75t_$flavor]
  puts $handle [format "vt_%s %d %.1f%%" $flavor $number [expr {100.0 * $number / max($cells, 1)}]]
}
close $handle
puts [exec cat $report_dir/synth_count.txt]

write_verilog -noexpr -noattr -nohex -nodec $netlist
