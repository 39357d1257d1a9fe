source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# the banks by their own view of the same corner
read_liberty $::env(VIEW_BANK_LIB)

# timing_model.tcl writes the model under the bank's cell and library names,
# so the top's session names it after its own block instead
rename write_timing_model write_timing_model_as_named
proc write_timing_model {args} {
  set name [[ord::get_db_block] getName]
  set corner [string tolower $::env(VIEW_CORNER)]
  write_timing_model_as_named -library_name ${name}_$corner -cell_name $name [lindex $args end]
}

source $::env(FLOW_DIR)/views/timing_model.tcl

# The top's constraints drive every input, the clock too, and a driver on
# the clock port would be counted into every arc of the model. The copy that
# the model was written from must therefore drive no clock port.
set handle [open $::env(VIEW_WORK)/view.sdc]
set text [read $handle]
close $handle
foreach line [regexp -all -inline -line {^\s*set_driving_cell\M.*$} $text] {
  if {![regexp -- {-no_clocks} $line]} {
    file delete $::env(VIEW_OUT)
    stage_fail "the model was written with a driver that reaches the clock port: $line"
  }
}
