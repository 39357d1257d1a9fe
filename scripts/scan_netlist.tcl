read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)

# pin directions of the masters in use
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set out [open $::env(SCAN_MASTERS) w]
dict for {name master} $used {
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  foreach mterm [$master getMTerms] {
    puts $out "$name $kind [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  }
}
close $out
