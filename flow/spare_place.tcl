# Spare cell islands

source $::env(FLOW_SCRIPTS)/spare_islands.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)
set dense_pitch $::env(SPARE_DENSE_PITCH)

# Look up the island's cells, south row first
proc island_masters {names} {
  set masters {}
  foreach name $names {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::env(SPARE_FLAVOR)]
    if {$master eq "NULL"} { error "no cell ${name}_ASAP7_75t_$::env(SPARE_FLAVOR) for the spare islands" }
    lappend masters $master
  }
  return $masters
}
set island_rows [list [island_masters $::env(SPARE_ISLAND_SOUTH)] [island_masters $::env(SPARE_ISLAND_NORTH)]]
set tie_master [lindex [island_masters $::env(SPARE_TIE)] 0]

# Collect the row segments by height
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_heights [lsort -integer [dict keys $::spare_rows]]

# Keep two sites between cells, the padding of the placer on both sides
set ::spare_gap [expr {2 * $site_width}]
set ::spare_taken {}
proc take {y left right} {
  dict lappend ::spare_taken $y [list $left $right]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [expr {[$box xMin] - $::spare_gap}] [expr {[$box xMax] + $::spare_gap}]
  }
}

# Return 1 if the stretch from left to right of the row at y is free
proc free {y left right} {
  if {![dict exists $::spare_rows $y]} { return 0 }
  set inside 0
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment segment_left segment_right
    if {$left >= $segment_left && $right <= $segment_right} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[dict exists $::spare_taken $y]} {
    foreach span [dict get $::spare_taken $y] {
      lassign $span span_left span_right
      if {$left < $span_right && $span_left < $right} { return 0 }
    }
  }
  return 1
}

proc row_width {masters} {
  set width 0
  foreach master $masters { incr width [expr {[$master getWidth] + $::spare_gap}] }
  return $width
}
set island_width [expr {max([row_width [concat [list $tie_master] [lindex $island_rows 0]]], [row_width [lindex $island_rows 1]])}]

# Try places in the order of their distance from the anchor, up to 20 rows
# up or down and 100 sites across
set steps {}
for {set row_step -20} {$row_step <= 20} {incr row_step} {
  for {set site_step -100} {$site_step <= 100} {incr site_step 2} {
    lappend steps [list [expr {abs($row_step) * $row_height + abs($site_step) * $site_width}] $row_step $site_step]
  }
}
set steps [lsort -integer -index 0 $steps]

set island_count 0
set spare_cells {}
set tie_nets {}
set cell_count 0
set spare_area 0.0
set report [open $::env(REPORTS_DIR)/spare_islands.rpt w]
foreach anchor [spare_island_anchors $pitch $dense_pitch] {
  lassign $anchor number anchor_x anchor_y region
  set x0 [expr {round(($anchor_x * $dbu - $island_width / 2.0) / $site_width) * $site_width}]
  set first_row [lsearch -integer -sorted -bisect $row_heights [expr {round($anchor_y * $dbu - $row_height)}]]
  set found ""
  foreach step $steps {
    lassign $step - row_step site_step
    set row_index [expr {$first_row + $row_step}]
    if {$row_index < 0 || $row_index + 1 >= [llength $row_heights]} continue
    set x [expr {$x0 + $site_step * $site_width}]
    set right [expr {$x + $island_width}]
    if {[free [lindex $row_heights $row_index] $x $right] && [free [lindex $row_heights [expr {$row_index + 1}]] $x $right]} {
      set found [list $x $row_index]
      break
    }
  }
  if {$found eq ""} { error [format "spare island %d: no two free rows near (%.1f, %.1f) um" $number $anchor_x $anchor_y] }
  lassign $found x row_index

  # Place the tie cell first in the south row, then each row's cells
  set tie_net [odb::dbNet_create $block spare_${number}_tie]
  set cells {}
  set south_masters [lindex $island_rows 0]
  if {$region ni $::env(SPARE_FLOP_REGIONS)} {
    set south_masters [lmap master $south_masters { expr {[$master isSequential] ? [continue] : $master} }]
  }
  foreach row_offset {0 1} masters [list [concat [list $tie_master] $south_masters] [lindex $island_rows 1]] {
    set y [lindex $row_heights [expr {$row_index + $row_offset}]]
    set orient [lindex [lindex [dict get $::spare_rows $y] 0] 2]
    set cursor $x
    foreach master $masters {
      regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
      set kind [string tolower $kind]
      set index 0
      while {[$block findInst spare_${number}_${kind}_$index] ne "NULL"} { incr index }
      set inst [odb::dbInst_create $block $master spare_${number}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      take $y [expr {$cursor - $::spare_gap}] [expr {$cursor + [$master getWidth] + $::spare_gap}]
      set cursor [expr {$cursor + [$master getWidth] + $::spare_gap}]
      lappend cells $inst
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }

  # Tie every input to the island's tie cell
  # A flip-flop's clock joins the clk tree and its scan enable the scan_en
  # tree. Its scan input is stitched with the chains after global placement,
  # so that the change can use it without new scan wiring. The flip-flops are
  # not marked to be left untouched: the tree builder stops on such a
  # flip-flop, the stitching has to connect it, and the hold repair stops
  # when the only load of a scan path it buffers is such a flip-flop. The
  # floorplan check holds them to their cell instead.
  foreach inst $cells {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$master getName] eq [$tie_master getName]} {
        $iterm connect $tie_net
      } elseif {[$master isSequential]} {
        switch -- $pin {
          CLK { $iterm connect [[$block findBTerm clk] getNet] }
          SE { $iterm connect [[$block findBTerm scan_en] getNet] }
          D { $iterm connect $tie_net }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  lappend spare_cells {*}$cells
  lappend tie_nets $tie_net
  puts $report [format "%3d %-8s %8.3f %8.3f %s" $number $region [expr {$x / double($dbu)}] \
    [expr {[lindex $row_heights $row_index] / double($dbu)}] [join [lmap inst $cells { $inst getName }]]]
  incr island_count
  incr cell_count [llength $cells]
}
close $report

# Connect the supplies, then keep repair and resizing off the islands
# global_connect skips a cell that is not to be touched.
global_connect
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }
puts [format "Spare islands: %d islands, %d cells, %.1f um2, fixed in the rows" $island_count $cell_count $spare_area]
