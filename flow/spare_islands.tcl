# Spare cell island plan

# Anchors of a grid over one region, centered in it
proc spare_grid {region x0 y0 x1 y1 pitch} {
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      lappend points [list $region \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
    }
  }
  return $points
}

# Return the island anchors as {name x y region} in um, from the macro rows
# and the tag column. The placement script and the floorplan check both read
# the plan from here, so that the check judges each island against its place.
proc spare_island_anchors {pitch dense_pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]

  # Find the macro rows, their gaps and the tag column
  set core_middle [expr {($core_bottom + $core_top) / 2.0}]
  set south {}
  set north {}
  set tag_left $core_right
  set tag_right $core_left
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    switch -- [[$inst getMaster] getName] {
      fakeram_256x128 {
        if {[$box yMin] / double($dbu) < $core_middle} {
          lappend south [list $left $right [expr {[$box yMax] / double($dbu)}]]
        } else {
          lappend north [list $left $right [expr {[$box yMin] / double($dbu)}]]
        }
      }
      fakeram7_64x28 {
        set tag_left [expr {min($tag_left, $left)}]
        set tag_right [expr {max($tag_right, $right)}]
      }
    }
  }
  if {[llength $south] < 2 || [llength $north] < 2 || $tag_left >= $tag_right} {
    error "spare islands: no macro rows or tag column to plan from"
  }
  set band_bottom [tcl::mathfunc::max {*}[lmap macro $south { lindex $macro 2 }]]
  set band_top [tcl::mathfunc::min {*}[lmap macro $north { lindex $macro 2 }]]
  set band_middle [expr {($band_bottom + $band_top) / 2.0}]
  set rows_left [tcl::mathfunc::min {*}[lmap macro [concat $south $north] { lindex $macro 0 }]]
  set rows_right [tcl::mathfunc::max {*}[lmap macro [concat $south $north] { lindex $macro 1 }]]

  # List the regions of standard-cell rows
  set regions [list \
    [list west $core_left $core_bottom $rows_left $core_top] \
    [list east $rows_right $core_bottom $core_right $core_top] \
    [list band $rows_left $band_bottom $rows_right $band_top]]
  foreach {side row bottom top} [list south $south $core_bottom $band_bottom north $north $band_top $core_top] {
    set row [lsort -real -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      set gap_left [lindex $row [expr {$index - 1}] 1]
      set gap_right [lindex $row $index 0]
      if {$gap_right - $gap_left > 5.0} {
        lappend regions [list ${side}_gap $gap_left $bottom $gap_right $top]
      }
    }
  }

  # Denser islands beside the hold logic and the response registers
  # The hold logic sits in the band's north half between the pin channels
  # west of the tag column and the column's east edge. The response registers
  # sit in the band's west end, up to the middle of the second channel.
  set second_channel [expr {[lindex [lsort -real [lmap macro $south { lindex $macro 1 }]] 2] + 7.0}]
  set dense [list \
    [list hold [expr {$tag_left - 40.0}] $band_middle [expr {$tag_right + 15.0}] $band_top] \
    [list response $rows_left $band_bottom $second_channel $band_top]]

  # Lay a grid of anchors over each region
  set points {}
  foreach region $regions {
    foreach point [spare_grid {*}$region $pitch] {
      lassign $point name x y
      set inside 0
      foreach box $dense {
        lassign $box - x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
      }
      if {!$inside} { lappend points $point }
    }
  }
  foreach box $dense {
    lappend points {*}[spare_grid {*}$box $dense_pitch]
  }

  # Drop the anchors that fall on a macro or within 3 um of one
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu) - 3.0}] \
      [expr {[$box xMax] / double($dbu) + 3.0}] [expr {[$box yMax] / double($dbu) + 3.0}]]
  }
  set points [lmap point $points {
    lassign $point - x y
    set covered 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set covered 1 }
    }
    expr {$covered ? [continue] : $point}
  }]

  # Number the islands from the southwest corner, row by row
  set anchors {}
  set number 0
  foreach point [lsort -real -index 2 [lsort -real -index 1 $points]] {
    lassign $point region x y
    lappend anchors [list $number $x $y $region]
    incr number
  }
  return $anchors
}
