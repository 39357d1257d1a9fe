source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set corner [string toupper $::env(VIEW_CORNER)]
read_db $::env(VIEW_SOURCE)
read_timing $corner

# the banks by their own view of the same corner
read_liberty $::env(VIEW_BANK_LIB)

# constraints without drivers
# The top's constraints drive every input, the clock too, and a driver would
# be counted into every arc of the model that starts at its port.
set handle [open $::env(VIEW_SDC)]
set text [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
if {[regexp {set_driving_cell} $text]} {
  stage_fail "a set_driving_cell in $::env(VIEW_SDC) was not removed"
}
file mkdir $::env(VIEW_WORK)
set view_sdc $::env(VIEW_WORK)/view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/rc.tcl
set ::env(TIMING_VIEW) 1
read_spef $::env(VIEW_SPEF)
read_constraints $view_sdc
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# the shift mode reads the same view, so the scan paths must be in it
free_test_controls

# The top's ports run on two clocks with budgets counted from a register,
# which the bank's measured tables (timing_model.tcl) do not handle, so the
# top's view is the tool's own model for a sharp edge at every pin.
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name $name $::env(VIEW_OUT)
