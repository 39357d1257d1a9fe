source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)
set build $::env(BANK_BUILD)

read_db $::env(BANK_IN)
read_timing SS
set block [ord::get_db_block]

# fill
# every gap in the rows is filled, so each n-well reaches a tap. the filler
# placer matches the threshold implant of each gap's neighbours, so it gets
# the fillers of every flavor.
set fillers {}
foreach cell $fill_cells {
  foreach flavor $vt_flavors {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
set row_width {}
foreach row [$block getRows] {
  dict incr row_width [[$row getBBox] yMin] [[$row getBBox] dx]
}
set cell_width {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict incr cell_width [[$inst getBBox] yMin] [[$inst getBBox] getDX]
  }
}
set gaps 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
    incr gaps
  }
}
if {$gaps > 0} {
  stage_fail "$gaps rows are not filled"
}

# final database and DEF, written before extraction, which drops the router's patches
write_db $::env(BANK_OUT)
write_def $build/6_final.def

# parasitics
# the kit has one set of extraction rules, used for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
