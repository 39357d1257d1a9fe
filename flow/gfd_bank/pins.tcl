source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/gfd_bank/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(BANK_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# pin groups, west to east along the spine-facing (north) edge
# returns and occupancy go west to the invalidation port and the arbiter,
# slots come from the arbiter, results go east to the result ports.
set groups {
  return  {ret_valid ret_eviction ret_probe ret_presence ret_error ret_block ret_partition evict_credit}
  fill    {fill_way fill_evict}
  slot    {slot_valid slot_kind slot_port slot_host slot_opcode slot_shared slot_region slot_block slot_partition slot_probe}
  clock   {clk}
  verdict {verdict_valid verdict_probe verdict_grant verdict_out_valid verdict_out_probe verdict_out_grant}
  table   {table_rdata_valid table_rdata}
  error   {inject_valid inject_double inject_bit_a inject_bit_b inject_done error_valid error_way error_set corrected_valid}
  control {rst_n}
  scan    {scan_en scan_mode scan_in scan_out}
  result  {result_valid result_port result_grant result_flags}
}

proc bus_of {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" || [[$bterm getNet] getSigType] eq "CLOCK"} {
    dict lappend ports [bus_of [$bterm getName]] [$bterm getName]
  }
}

set ordered {}
set used {}
foreach {group buses} $groups {
  set members {}
  foreach bus $buses {
    if {![dict exists $ports $bus]} {
      stage_fail "pin group $group names $bus, which is not a port"
    }
    set bits [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} [dict get $ports $bus]]
    lappend members {*}$bits
    lappend used $bus
  }
  lappend ordered $group $members
}
foreach bus [dict keys $ports] {
  if {[lsearch -exact $used $bus] < 0} {
    stage_fail "port $bus belongs to no pin group"
  }
}

# positions
set die [$block getDieArea]
set core [$block getCoreArea]
set span_start [expr {[$core xMin] / double($dbu) + 1.0}]
set span_end [expr {[$core xMax] / double($dbu) - 1.0}]
set count 0
foreach {group members} $ordered {
  incr count [llength $members]
}
set gaps [expr {[llength $ordered] / 2 - 1}]
set pitch [expr {($span_end - $span_start - $gaps * $pin_group_gap) / ($count - 1)}]
set top [expr {[$die yMax] / double($dbu)}]

proc on_track {layer_name x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set step [lindex [$grid getGridPatternX 0] 2]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position [expr {round($x * $dbu)}]
  return [expr {($origin + round(double($position - $origin) / $step) * $step) / double($dbu)}]
}

set x $span_start
set index 0
foreach {group members} $ordered {
  foreach name $members {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set px [on_track $layer $x]
    place_pin -pin_name $name -layer $layer -location [list $px [expr {$top - $pin_length / 2}]] \
      -pin_size [list $width $pin_length] -placed_status
    set x [expr {$x + $pitch}]
    incr index
  }
  set x [expr {$x + $pin_group_gap}]
  puts [format "pins %s: %d, ending at %.2f um" $group [llength $members] [expr {$x - $pin_group_gap - $pitch}]]
}

write_db $::env(BANK_OUT)
