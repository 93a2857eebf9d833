# Pins of release 1.1, after the stock pin placer
# Both grades keep the pins of the released block rectangle for rectangle,
# but for the clock pin, which is narrowed to one M7 track below.
# The stock pin placer still runs (flow/pin_place.tcl sets its regions) and
# this step, after it and before global placement, puts every signal pin
# back where constraints/panaro_l1d_pins.tcl (make pin-file) has it.
source $::env(FLOW_SCRIPTS)/../constraints/panaro_l1d_pins.tcl

# The clock pin is one M7 track wide, centered on the track nearest the
# center of the pin file's shape, with the file's north and south edges.
# The router continues it on that track at the same width. A pin of twice
# the minimum width, as the file has it, joins the wire in a shape whose
# horizontal width is an even multiple of M7's minimum width, which rule
# M7.W.3 of the design rule manual forbids.
proc narrow_clock_pin {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} { error "no M7 tracks to put the clock pin on" }
  set xs [$grid getGridX]
  if {[llength $xs] < 2} { error "no vertical M7 tracks to put the clock pin on" }
  set offset [lindex $xs 0]
  set pitch [expr {[lindex $xs 1] - $offset}]
  set term [$block findBTerm clk]
  set bpins [$term getBPins]
  if {[llength $bpins] != 1} { error "the clock port has [llength $bpins] pins, not one" }
  set bpin [lindex $bpins 0]
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} { error "the clock pin has [llength $boxes] shapes, not one" }
  set box [lindex $boxes 0]
  if {[[$box getTechLayer] getName] ne "M7"} { error "the clock pin is not on M7" }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set track [expr {$offset + round(double($center - $offset) / $pitch) * $pitch}]
  set half [expr {[$m7 getWidth] / 2}]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $term]
  odb::dbBox_create $bpin $m7 [expr {$track - $half}] $y1 [expr {$track + $half}] $y2
  $bpin setPlacementStatus $status
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Clock pin on the M7 track at x %.3f um, %.3f um wide, y %.3f to %.3f um" \
    [expr {double($track) / $dbu}] [expr {2.0 * $half / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}
narrow_clock_pin
# The stock step writes its database before this step runs, so write it again
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
