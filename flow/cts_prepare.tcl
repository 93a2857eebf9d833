# Clock tree preparation

set block [ord::get_db_block]
set db [ord::get_db]

# Swap the clock gates for a strong low-threshold gate
set gate_cell $::env(CLOCK_GATE_CELL)
set gate_master [$db findMaster $gate_cell]
if {$gate_master eq "NULL"} { error "$gate_cell not found" }
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock gates: $swapped swapped to $gate_cell"

# Take the SRAM clock pins off clk
# The tree builder would give them a macro tree of their own, clocked apart
# from the registers around them. They are hung on the register leaves once
# the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
if {[llength $::sram_clock_pins] != 24} { error "took [llength $::sram_clock_pins] SRAM clock pins off clk, expected 24" }
puts "Clock tree: 24 SRAM clock pins taken off clk"

# Take the spare flip-flops off clk
# Some islands stand where no register is, in the side bands and the channel
# ends, and a tree that reached them there made the latest leaf 33 ps later.
# Each spare flip-flop joins the nearest register leaf once the tree is built.
set ::spare_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match spare_* [$inst getName]]} continue
  lappend ::spare_clock_pins [$inst getName]
  $iterm disconnect
}
puts "Clock tree: [llength $::spare_clock_pins] spare flip-flops taken off clk"

# Clock cells and spacing of the trunk repeaters
set clock_cell $::env(CLOCK_TRUNK_CELL)
set gate_driver_cell $::env(CLOCK_GATE_DRIVER_CELL)
set repeater_spacing $::env(CLOCK_REPEATER_SPACING)
set root_cell $::env(CLOCK_ROOT_CELL)
set tap_inset 3.0

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Find the center band between the two rows of data macros, and the pin
# channels between the mirrored macros of the south row
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set south_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
    lappend south_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
}
set channels {}
set south_edges [lsort -real -index 0 $south_edges]
for {set index 1} {$index < [llength $south_edges]} {incr index} {
  set gap_left [lindex $south_edges [expr {$index - 1}] 1]
  set gap_right [lindex $south_edges $index 0]
  if {$gap_right - $gap_left > 5.0 && $gap_right - $gap_left < 20.0} {
    lappend channels [list $gap_left $gap_right]
  }
}
set root_x [expr {($core_left + $core_right) / 2.0}]
set root_y [expr {($band_bottom + $band_top) / 2.0}]
puts [format "Clock trunk: center band from y %.2f to %.2f um, root at (%.2f, %.2f)" $band_bottom $band_top $root_x $root_y]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place one clock buffer between two nets
proc clock_buffer {name master_name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock cell $master_name not found" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Buffer the pin where it enters, so that the port's driver sees one input
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {min(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu, $core_right - 2.0)}]
set pin_y [expr {min(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, [$core yMax] / double($dbu) - 1.0)}]
set sinks [$clock_net getITerms]
set input [clock_net clk_trunk_0]
clock_buffer clk_trunk_buf_0 $clock_cell $pin_x $pin_y $clock_net $input
set trunk_nets [list $clock_net $input]

# Run the trunk down the east side band, then west along the band to the root
set fall [expr {abs($pin_y - $root_y)}]
set run [expr {abs($pin_x - $root_x)}]
set segments [expr {max(1, round(($fall + $run) / $repeater_spacing))}]
set step [expr {($fall + $run) / $segments}]
for {set index 1} {$index < $segments} {incr index} {
  set along [expr {$index * $step}]
  if {$along <= $fall} {
    set x $pin_x
    set y [expr {$pin_y - $along * ($pin_y > $root_y ? 1 : -1)}]
  } else {
    set x [expr {$pin_x - ($along - $fall) * ($pin_x > $root_x ? 1 : -1)}]
    set y $root_y
  }
  set output [clock_net clk_trunk_$index]
  clock_buffer clk_trunk_buf_$index $clock_cell $x $y $input $output
  lappend trunk_nets $output
  set input $output
  puts [format "  trunk repeater %d at (%.2f, %.2f)" $index $x $y]
}
set root_net [clock_net clk_root]
clock_buffer clk_root_buf $root_cell $root_x $root_y $input $root_net
lappend trunk_nets $root_net
puts [format "Clock trunk: %d repeaters over %.0f um to the root" [expr {$segments - 1}] [expr {$fall + $run}]]

# Keep the trunk wide and spaced on M6 and M7
# The width is three times the minimum, because the deck forbids an even
# multiple of the minimum width on M6 and M7 (rules M6.W.3 and M7.W.3). The
# kit's spacing table asks 0.072 um beside a wire wider than 0.033 um, so
# the rule gives that and not a multiple of the 0.032 um minimum.
create_ndr -name clock_trunk -spacing {M6:M7 0.072} -width {M6:M7 *3}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Move each clock gate to the middle of its registers
# Placement leaves some gates tens of microns from what they clock, and the
# tree behind a gate starts where the gate stands.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Branch the spine along the band to a tap for each quadrant
# The quadrant centers lie on the data macros, so each tap stands beside the
# mouth of the pin channel nearest the root on its side, just inside the row
# edge that it faces. It stands over the corner of the macro on the root's
# side of the mouth, not in the mouth itself: there the channel's wires enter
# the band, and with the tap and the large gates' cluster in the mouth the cells
# there filled 79% of an 8 um square after the tree, and the detailed router
# did not converge on it (run route_slew). A tap feeds the root of its
# quadrant's register tree and the drivers of its small gates.
set tap_offset $::env(CLOCK_TAP_MOUTH_OFFSET)
set west_channels {}
set east_channels {}
foreach channel [lsort -real -index 0 $channels] {
  lassign $channel gap_left gap_right
  if {($gap_left + $gap_right) / 2.0 < $root_x} { lappend west_channels $channel } else { lappend east_channels $channel }
}
if {[llength $west_channels] == 0 || [llength $east_channels] == 0} { error "found no pin channel on one side of the root" }
set spine_x(west) [expr {[lindex $west_channels end 1] + $tap_offset}]
set spine_x(east) [expr {[lindex $east_channels 0 0] - $tap_offset}]
# The direction from a tap toward the root along the band
set toward_root_x(west) 1.0
set toward_root_x(east) -1.0
set tap_y(south) [expr {$band_bottom + $tap_inset}]
set tap_y(north) [expr {$band_top - $tap_inset}]
set tap_nets {}
set register_nets {}
foreach side {west east} {
  foreach row {south north} {
    set quadrant ${row}_$side
    set tap_net [clock_net clk_tap_$quadrant]
    clock_buffer clk_tap_buf_$quadrant $clock_cell $spine_x($side) $tap_y($row) $root_net $tap_net
    dict set tap_nets $quadrant $tap_net
    set register_net [clock_net clk_registers_$quadrant]
    clock_buffer clk_registers_buf_$quadrant $clock_cell [expr {$spine_x($side) + 2.0 * $toward_root_x($side)}] $tap_y($row) $tap_net $register_net
    dict set register_nets $quadrant $register_net
    puts [format "  tap of the %s %s quadrant at (%.2f, %.2f)" $row $side $spine_x($side) $tap_y($row)]
  }
}

# Move the free registers to their quadrant's register tree
set large_gate $::env(CLOCK_LARGE_GATE_SINKS)
set large_gates {}
set gates {}
set moved {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set side [expr {$x / double($dbu) < $root_x ? "west" : "east"}]
  set row [expr {$y / double($dbu) < $root_y ? "south" : "north"}]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_count [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$gated_count > $large_gate} {
      dict lappend large_gates ${row}_$side [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    } else {
      dict lappend gates ${row}_$side [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    continue
  }
  $iterm connect [dict get $register_nets ${row}_$side]
  dict incr moved "${row}_$side registers"
}
dict for {sinks_kind count} $moved {
  puts "  $count on the tap of $sinks_kind"
}

# Split {iterm x y} sinks into groups of about the given size by a few
# rounds of k-means, and return each group's center and sinks
proc clock_groups {members size} {
  set count [llength $members]
  set groups [expr {max(1, ($count + $size - 1) / $size)}]
  set sorted [lsort -real -index 1 $members]
  set centers {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend centers [lrange [lindex $sorted [expr {($group * $count + $count / 2) / $groups}]] 1 2]
  }
  for {set round 0} {$round < 12} {incr round} {
    set assigned [lrepeat $groups {}]
    foreach member $members {
      lassign $member iterm x y
      set best 0
      set best_distance 1e18
      for {set group 0} {$group < $groups} {incr group} {
        lassign [lindex $centers $group] center_x center_y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset assigned $best [concat [lindex $assigned $best] [list $member]]
    }
    for {set group 0} {$group < $groups} {incr group} {
      set part [lindex $assigned $group]
      if {[llength $part] == 0} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach member $part {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      lset centers $group [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    }
  }
  set result {}
  for {set group 0} {$group < $groups} {incr group} {
    set part [lindex $assigned $group]
    if {[llength $part] > 0} { lappend result [concat [lindex $centers $group] [list $part]] }
  }
  return $result
}

# Hang the clock gates on drivers off the taps, in groups by location
# A gated register sits two stages below its gate, so the gates take their
# clock one stage below the tap, level with the register trees' roots.
set gates_per_driver $::env(CLOCK_GATES_PER_DRIVER)
dict for {quadrant members} $gates {
  set index 0
  foreach group [clock_groups $members $gates_per_driver] {
    lassign $group x y part
    set gate_net [clock_net clk_gates_${quadrant}_$index]
    clock_buffer clk_gates_buf_${quadrant}_$index $gate_driver_cell $x $y [dict get $tap_nets $quadrant] $gate_net
    foreach member $part {
      [lindex $member 0] connect $gate_net
    }
    incr index
  }
  puts "  [llength $members] clock gates of the $quadrant quadrant on $index drivers"
}

# Hang the large gates on taps of their own, a few to a tap
# A gate with a large tree behind it takes its clock from the root through one
# buffer at the quadrant's tap, without a driver, because its tree is a stage
# deeper than that of a small gate.
set large_gates_per_tap $::env(CLOCK_LARGE_GATES_PER_TAP)
dict for {quadrant members} $large_gates {
  lassign [split $quadrant _] row side
  set index 0
  foreach group [clock_groups $members $large_gates_per_tap] {
    lassign $group x y part
    set large_gate_net [clock_net clk_large_gates_${quadrant}_$index]
    clock_buffer clk_large_gates_buf_${quadrant}_$index $clock_cell [expr {$spine_x($side) + 2.0 * ($index + 2) * $toward_root_x($side)}] $tap_y($row) $root_net $large_gate_net
    foreach member $part {
      [lindex $member 0] connect $large_gate_net
    }
    incr index
  }
  puts "  [llength $members] large clock gates of the $quadrant quadrant on $index taps"
}

# Build the trees behind the large gates by location
# The registers behind a large gate spread over several pin channels and the
# center band. The tree builder hung them on leaves that ran up to 100 um
# along a channel, and the far registers saw 150 ps of clock slew at TT.
set leaf_size $::env(CLOCK_LEAF_SINKS)
set leaf_radius $::env(CLOCK_LEAF_RADIUS)
set leaves_per_branch $::env(CLOCK_LEAVES_PER_BRANCH)

proc group_radius {groups} {
  set radius 0.0
  foreach group $groups {
    lassign $group center_x center_y part
    foreach member $part {
      set radius [expr {max($radius, abs([lindex $member 1] - $center_x) + abs([lindex $member 2] - $center_y))}]
    }
  }
  return $radius
}

set scripted_nets {}
set gate_index 0
set branch_count 0
set leaf_count 0
dict for {quadrant members} $large_gates {
  foreach member $members {
    set gate [[lindex $member 0] getInst]
    set gated_net [[$gate findITerm GCLK] getNet]

    # Stand the gate near its tap, so that the tap's net stays short and the
    # gate's own buffers drive the long wires. The gates of a quadrant and
    # their tree buffers take slots on a grid that runs from the tap toward
    # the root and into the band, a few to a row. Stacked on one spot beside
    # the tap, the 16 gates of the south-west quadrant and their buffers made
    # a column of 32 cells in the channel's mouth (run route_slew).
    lassign [split $quadrant _] row side
    set slot [expr {[info exists gate_slots($quadrant)] ? $gate_slots($quadrant) : 0}]
    set gate_slots($quadrant) [expr {$slot + 1}]
    set toward_root_y [expr {$row eq "south" ? 1 : -1}]
    set slot_x [expr {$spine_x($side) + $toward_root_x($side) * (2.0 + ($slot % $::env(CLOCK_LARGE_GATE_COLUMNS)) * $::env(CLOCK_LARGE_GATE_PITCH))}]
    set slot_y [expr {$tap_y($row) + $toward_root_y * (1.5 + ($slot / $::env(CLOCK_LARGE_GATE_COLUMNS)) * 4 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu))}]
    $gate setLocation [expr {round($slot_x * $dbu)}] [expr {round($slot_y * $dbu)}]

    # Group the registers into leaves of bounded size and radius
    # Only a group over the radius is split, in two, until each part meets
    # it. Shrinking the size of every group of the gate until the widest one
    # met the radius left the way 1 capture gate of run route_mouth with 64
    # leaves of 1 to 6 registers on 11 branches: each branch drove 12 leaf
    # inputs of 2 fF for about 2 registers of 0.4 fF each, and its far leaf
    # was the latest sink of the tree (354.1 ps at SS against 350 ps).
    set registers {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend registers [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set pending [clock_groups $registers $leaf_size]
    set leaf_groups {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending group]
      set part [lindex $group 2]
      if {[llength $part] > 1 && [group_radius [list $group]] > $leaf_radius} {
        set halves [clock_groups $part [expr {([llength $part] + 1) / 2}]]
        if {[llength $halves] > 1} {
          lappend pending {*}$halves
          continue
        }
      }
      lappend leaf_groups $group
    }

    # Drive the tree from one buffer just east of the gate
    set box [$gate getBBox]
    set driver_net [clock_net clk_gate_tree_$gate_index]
    clock_buffer clk_gate_tree_buf_$gate_index $::env(CLOCK_GATE_TREE_CELL) \
      [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}] $gated_net $driver_net

    # Feed a few leaves from each branch buffer
    # The branch stands halfway between the gate and the middle of its leaves,
    # which splits the long wire down the channel between two nets. At the
    # middle of its leaves it left the wire on one net and came out 15 ps later.
    set leaf_centers {}
    foreach group $leaf_groups {
      lassign $group x y part
      lappend leaf_centers [list $part $x $y]
    }
    # A leaf that lies more than CLOCK_BRANCH_REACH (um) from the place of
    # its branch gets a branch of its own, halfway between the gate and the
    # leaf. The six held_id registers of u_held_gate stand 128 um west of the
    # branch that took them, the other leaves of which lie within 40 um; their
    # leaf was the latest sink of the tree at global route (346.2 ps at SS).
    set gate_x [expr {[$box xMax] / double($dbu)}]
    set gate_y [expr {[$box yMin] / double($dbu)}]
    set branch_groups {}
    foreach branch_group [clock_groups $leaf_centers $leaves_per_branch] {
      lassign $branch_group x y leaves
      set branch_x [expr {($x + $gate_x) / 2.0}]
      set branch_y [expr {($y + $gate_y) / 2.0}]
      set near {}
      set far {}
      foreach leaf $leaves {
        lassign $leaf part leaf_x leaf_y
        if {abs($leaf_x - $branch_x) + abs($leaf_y - $branch_y) > $::env(CLOCK_BRANCH_REACH)} {
          lappend far $leaf
        } else {
          lappend near $leaf
        }
      }
      if {[llength $near] == 0} {
        set near $far
        set far {}
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach leaf $near {
        set sum_x [expr {$sum_x + [lindex $leaf 1]}]
        set sum_y [expr {$sum_y + [lindex $leaf 2]}]
      }
      lappend branch_groups [list [expr {$sum_x / [llength $near]}] [expr {$sum_y / [llength $near]}] $near]
      foreach leaf $far {
        lappend branch_groups [list [lindex $leaf 1] [lindex $leaf 2] [list $leaf]]
        puts [format "  leaf of %d registers of %s at (%.1f, %.1f) on a branch of its own" \
          [llength [lindex $leaf 0]] [$gate getName] [lindex $leaf 1] [lindex $leaf 2]]
      }
    }
    set branch 0
    foreach branch_group $branch_groups {
      lassign $branch_group x y leaves
      set x [expr {($x + [$box xMax] / double($dbu)) / 2.0}]
      set y [expr {($y + [$box yMin] / double($dbu)) / 2.0}]
      set branch_net [clock_net clk_branch_${gate_index}_$branch]
      clock_buffer clk_branch_buf_${gate_index}_$branch $::env(CLOCK_BRANCH_CELL) $x $y $driver_net $branch_net
      foreach leaf $leaves {
        lassign $leaf part x y
        set leaf_net [clock_net clk_leaf_$leaf_count]
        clock_buffer clk_leaf_buf_$leaf_count $::env(CLOCK_LEAF_CELL) $x $y $branch_net $leaf_net
        foreach register $part {
          set iterm [lindex $register 0]
          $iterm disconnect
          $iterm connect $leaf_net
        }
        incr leaf_count
      }
      incr branch
    }
    incr branch_count $branch
    lappend scripted_nets [$gated_net getName]
    incr gate_index
  }
}
puts "Clock tree: $gate_index large gates with $branch_count branch and $leaf_count leaf buffers built by script"

# Build trees below the register taps, behind every clock gate and on reg_clk
# With -clk_nets the tree builder leaves the trunk, the taps and the gate
# drivers alone, and it builds a tree behind a clock gate only when the gate's
# output is listed. The names are passed as one string, because the tree builder
# splits it at blanks and would keep the braces of a Tcl list.
set clock_roots {}
dict for {quadrant register_net} $register_nets {
  lappend clock_roots [$register_net getName]
}
lappend clock_roots [[[$block findBTerm reg_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [$gated_net getName] in $scripted_nets} continue
  lappend clock_roots [$gated_net getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_roots]]]
puts "Clock tree: [llength $clock_roots] root nets for the tree builder"
