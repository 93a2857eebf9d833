# Spare island with one input off its tie cell

# Move input A of spare_40_nand2_0 from the island's tie net to a net of its own
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_40_nand2_0]
if {$inst eq "NULL"} { error "spare_40_nand2_0 not found" }
$inst setDoNotTouch 0
set tie [[$inst findITerm A] getNet]
$tie setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [odb::dbNet_create $block spare_untied]
write_db $::env(BAD_ODB)
puts "Wrote $::env(BAD_ODB) with spare_40_nand2_0/A off [$tie getName]"
