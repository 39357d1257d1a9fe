# opens one link that runs from a scan flop straight to the next, halfway
# down the list of such links, in a copy of the database
read_db $::env(CUT_DATABASE)
set block [ord::get_db_block]

set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend links [list [$inst getName] [[$iterm getInst] getName]]
    }
  }
}
if {[llength $links] == 0} {
  puts "no flop to flop link found"
  exit 1
}

lassign [lindex [lsort -index 0 $links] [expr {[llength $links] / 2}]] name previous
puts "cut: SI of $name, which $previous drives, left open"
[[$block findInst $name] findITerm SI] disconnect
write_db $::env(CUT_OUT)
