# Data macro one placement grid step off its place

# Move u_data_way[3] 0.27 um east, one contacted pitch, and keep it fixed
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set inst [$block findInst {u_data_way\[3\].u_sram.u_macro}]
if {$inst eq "NULL"} { error "u_data_way\[3\].u_sram.u_macro not found" }
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 270}] $y
$inst setPlacementStatus FIRM
write_db $::env(BAD_ODB)
puts "Wrote $::env(BAD_ODB) with [$inst getName] moved from $x to [expr {$x + 270}]"
