source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_db $::env(VIEW_SOURCE)
read_timing SS
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  foreach lib $::env(VIEW_BLOCK_LIBS) {
    read_liberty $lib
  }
}
set block [ord::get_db_block]
set name [$block getName]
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
write_sdc -no_timestamp $out/${name}_$mode.sdc.tmp
file rename -force $out/${name}_$mode.sdc.tmp $out/${name}_$mode.sdc

# netlist without fill and taps, and the parasitics, once
if {$mode eq "func"} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out/$name.v.tmp
  file rename -force $out/$name.v.tmp $out/$name.v
  # cp, because file copy keeps the source's time (and copies a link as a
  # link), so make would find the copy older than its stamp and run again
  exec cp $::env(VIEW_SPEF) $out/$name.spef.tmp
  file rename -force $out/$name.spef.tmp $out/$name.spef
}
