# M3 pads of the supply via stacks, after the grid generator
#
# Each stack from an M2 rail up to an M5 strap leaves an M3 pad 90 nm wide
# and 34 nm tall. M3 runs vertically, so the pad's east and west edges,
# 34 nm long, face the signal wires on the next tracks. The design rule
# manual (section 3.12, rule M3.S.2) asks 25 nm between an edge of 36 nm or
# less and a longer one, where the router keeps the 18 nm of its technology
# rules and left 21 nm. Each such pad is drawn 38 nm tall instead, on the
# same net and centered where it was, so that its east and west edges are
# longer than 36 nm and the 18 nm of rule M3.S.1 holds for them.

set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set dbu [$block getDbUnitsPerMicron]
set pad_height [expr {round(0.038 * $dbu)}]
set short_limit [expr {round(0.036 * $dbu)}]

set pads 0
set stacks 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    # The M3 shapes of the vias, by via origin: a stack's vias share one
    set shapes {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} continue
      }
      set origin [$sbox getViaXY]
      set x [lindex $origin 0]
      set y [lindex $origin 1]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M3"} continue
        set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[dict exists $shapes $origin]} {
          lassign [dict get $shapes $origin] x1 y1 x2 y2
          set rect [list [expr {min($x1, [lindex $rect 0])}] [expr {min($y1, [lindex $rect 1])}] \
                         [expr {max($x2, [lindex $rect 2])}] [expr {max($y2, [lindex $rect 3])}]]
        }
        dict set shapes $origin $rect
      }
    }
    dict for {origin rect} $shapes {
      incr stacks
      lassign $rect x1 y1 x2 y2
      if {$y2 - $y1 > $short_limit} continue
      set center [expr {($y1 + $y2) / 2}]
      set y1 [expr {$center - $pad_height / 2}]
      odb::dbSBox_create $swire $m3 $x1 $y1 $x2 [expr {$y1 + $pad_height}] "NONE"
      incr pads
    }
  }
}
puts "Supply via pads on M3: $pads of $stacks drawn [expr {1000.0 * $pad_height / $dbu}] nm tall"
if {$stacks == 0} { error "no supply via reaches M3: the M2 to M5 stacks are missing" }
if {$pads == 0} { error "no M3 pad of a supply via stack is 36 nm tall or less: the generator's vias have changed, so check this step" }
