source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_db $::env(VIEW_SOURCE)
read_timing SS
set block [ord::get_db_block]
set out $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

# constraints of one mode as sign-off reads them, after the parasitics,
# since the port budgets count from the register nearest the mean clock
# arrival. a second mode in the same session would add to the first.
source $::env(FLOW_DIR)/common/rc.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_constraints $::env(VIEW_SDC)
write_sdc -no_timestamp $out/gfd_bank_$mode.sdc.tmp
file rename -force $out/gfd_bank_$mode.sdc.tmp $out/gfd_bank_$mode.sdc

# netlist without fill and taps, and the parasitics, once
if {$mode eq "func"} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out/gfd_bank.v.tmp
  file rename -force $out/gfd_bank.v.tmp $out/gfd_bank.v
  file copy -force $::env(VIEW_SPEF) $out/gfd_bank.spef
}
