# Data macro one placement grid step off its place

# Move u_data_way[3] 0.27 um east, one contacted pitch, and keep it fixed;
# move the pin of core_req_valid 0.144 um north
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set inst [$block findInst {u_data_way\[3\].u_sram.u_macro}]
if {$inst eq "NULL"} { error "u_data_way\[3\].u_sram.u_macro not found" }
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 270}] $y
$inst setPlacementStatus FIRM
set term [$block findBTerm core_req_valid]
if {$term eq "NULL"} { error "port core_req_valid not found" }
foreach bpin [$term getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set rect [list [$box xMin] [expr {[$box yMin] + 144}] [$box xMax] [expr {[$box yMax] + 144}]]
  }
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $term]
odb::dbBox_create $bpin $layer {*}$rect
$bpin setPlacementStatus $status
write_db $::env(BAD_ODB)
puts "Wrote $::env(BAD_ODB) with [$inst getName] moved from $x to [expr {$x + 270}] and core_req_valid to $rect"
