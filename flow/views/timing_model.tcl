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
file mkdir $::env(VIEW_WORK)
set view_sdc $::env(VIEW_WORK)/view.sdc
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

write_timing_model -library_name gfd_bank_[string tolower $corner] -cell_name gfd_bank $::env(VIEW_OUT)
