# Bad input for the hold loop check's search through the fill hold
#
# Writes a copy of the placed base (CHECK_ODB) to BAD_ODB in which the two
# nets that the ECO revision's check takes for the fill hold are nets that
# reach no SRAM pin: the data inputs of the P3 state registers
# u_array_ctrl.p3_live and u_store_merge.sw_valid, each driven by one gate
# and loading only that register's D pin, renamed eco_fill_hold_low_n and
# eco_fill_hold_high_n. The registers of their cones do reach the SRAM
# pins, so the check's group timing passes and its search for the worst
# path through the fill hold must find none.

source [file join [file dirname [info script]] load_placed.tcl]
if {![info exists ::env(BAD_ODB)]} { error "set BAD_ODB to the database to write" }

set block [ord::get_db_block]
set picked {}
foreach pattern {u_array_ctrl.p3_live* u_store_merge.sw_valid*} {
  set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
  if {[llength $matches] != 1} { error "expected one register matching $pattern, found [llength $matches]" }
  set inst [$block findInst [lindex $matches 0]]
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} { error "[$inst getName] has no connected D pin" }
  set net [$d getNet]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] isSequential]} { error "[$net getName] is driven by a register" }
      incr drivers
    } elseif {[$iterm getInst] ne $inst} {
      error "[$net getName] also loads [[$iterm getInst] getName]"
    }
  }
  if {$drivers != 1 || [llength [$net getBTerms]] != 0} { error "[$net getName] needs one gate driver and no port" }
  lappend picked $net
}
foreach net $picked name {eco_fill_hold_low_n eco_fill_hold_high_n} {
  puts "[$net getName] renamed $name"
  if {![$net rename $name]} { error "could not rename [$net getName] to $name" }
}
write_db $::env(BAD_ODB)
puts "Wrote $::env(BAD_ODB)"
