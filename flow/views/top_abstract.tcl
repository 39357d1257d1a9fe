source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]

# supply pins
# The top is fed at its bumps and has no supply terminals, so this session
# gives each supply its M9 straps as one pin before the abstract is written.
# The database on disk is not changed.
foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stage_fail "the top has no $name net"
  }
  if {[llength [$net getBTerms]] > 0} {
    stage_fail "$name already has a terminal, so its pin would be written twice"
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $use
  $bterm setSpecial
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    stage_fail "$name has no strap on M9"
  }
  puts "supply pin $name: $straps straps on M9"
}

# The top owns every layer up to M9 over the whole die, so each layer it
# uses becomes one full obstruction.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
