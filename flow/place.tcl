# Placement room around the hold loop

# Pad every cell between the way_hit copy and the address and enable pins of
# the data and tag SRAMs, so that the set-index compare of the fill-order
# change finds free sites on the loop.
set hold_sources [get_pins -of_objects [get_cells *way_hit_hold*] -filter "direction == output"]
set hold_sinks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeram7_64x28" *] -filter "name =~ addr_in* || name == ce_in || name == we_in"]
if {[llength $hold_sources] == 0 || [llength $hold_sinks] == 0} {
  error "hold loop not found: [llength $hold_sources] way_hit copy outputs, [llength $hold_sinks] SRAM inputs"
}
set downstream {}
foreach cell [get_fanout -from $hold_sources -flat -only_cells] {
  dict set downstream [get_full_name $cell] 1
}
set hold_cells {}
foreach cell [get_fanin -to $hold_sinks -flat -only_cells] {
  if {[dict exists $downstream [get_full_name $cell]] && ![string match fakeram* [get_property $cell ref_name]]} {
    lappend hold_cells $cell
  }
}
set_placement_padding -instances $hold_cells -left 2 -right 2
puts "Hold loop: [llength $hold_cells] cells padded by 2 sites each side"

# Pull the merge levels of the way select into the center band
# A cell that combines ways of the north and the south row belongs between
# the rows, but the placer pulls many into a pin channel, up to 60 um from its
# mouth, and the select path crosses the band twice. The cells are moved ahead
# of the repair after global placement, so that it buffers their new nets, and
# again before detailed placement for the buffers that the repair adds. Ahead of
# global placement the move has no effect, since the placer starts from the
# core center.
set block [ord::get_db_block]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]

# Find the rows and the band between them from the data macros
set way_rows {}
array unset macro_spans
set macro_spans(south) {}
set macro_spans(north) {}
set band_bottom 0
set band_top [[$block getCoreArea] yMax]
set rows_left [[$block getCoreArea] xMax]
set rows_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {u_data_way\\?\[(\d+)\\?\]} [$inst getName] -> way
  set box [$inst getBBox]
  lappend macro_spans([expr {[$box yMin] > $core_middle ? "north" : "south"}]) [list [$box xMin] [$box xMax]]
  if {[$box yMin] > $core_middle} {
    dict set way_rows $way 2
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    dict set way_rows $way 1
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  set rows_left [expr {min($rows_left, [$box xMin])}]
  set rows_right [expr {max($rows_right, [$box xMax])}]
}

# Mark each cell after the capture registers with the rows that feed it
set rows_of {}
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_way_select\.g_capture\\?\[(\d+)\\?\]\.chunk_q} [$inst getName] -> way]} {
    dict set rows_of $inst [dict get $way_rows $way]
    lappend front $inst
  }
}
if {[llength $front] == 0 || [dict size $way_rows] == 0} {
  error "way select not found: [llength $front] capture registers, [dict size $way_rows] data macros"
}
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set rows [dict get $rows_of $inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach input [[$output getNet] getITerms] {
        set load [$input getInst]
        if {![$input isInputSignal] || [[$load getMaster] isBlock] || [[$load getMaster] isSequential]} continue
        set old [expr {[dict exists $rows_of $load] ? [dict get $rows_of $load] : 0}]
        if {($old | $rows) != $old} {
          dict set rows_of $load [expr {$old | $rows}]
          lappend next $load
        }
      }
    }
  }
  set front $next
}

# Move the cells fed by both rows out of the pin channels into the band
# Keep their order across the channel, and spread them over several rows
# beside the band edge in the order of their depth in the channel. Moved onto
# one row at the edge, they filled the channel mouths to 77% and the detailed
# router did not converge there. Spread over 8 steps of 4 rows (2 to 10 um
# from the edge) and kept at their x, 194 of them stood in one 8 um square at
# the mouth of the south channel between ways 2 and 3 after placement (69%
# full, 79% routed), where the detailed router did not converge
# (run route_slew). Over 16 steps (to 18 um) and spread across the mouth as
# below, that square was 52% full after placement and 67% after the tree
# stage.
set dbu [$block getDbUnitsPerMicron]
set inset [expr {2 * $dbu}]
set spread_steps 16
set step [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set south {}
set north {}
dict for {inst rows} $rows_of {
  if {$rows != 3 || [[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  if {$x < $rows_left || $x > $rows_right} continue
  if {$y < $band_bottom} {
    lappend south [list $inst [expr {$band_bottom - $y}]]
  } elseif {$y + [[$inst getMaster] getHeight] > $band_top} {
    lappend north [list $inst [expr {$y - $band_top}]]
  }
}
# The pin channels of each row, as the gaps of less than 20 um between macros
set max_channel [expr {20 * $dbu}]
foreach side {south north} {
  set channels($side) {}
  set spans [lsort -integer -index 0 $macro_spans($side)]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set gap_left [lindex $spans [expr {$index - 1}] 1]
    set gap_right [lindex $spans $index 0]
    if {$gap_right > $gap_left && $gap_right - $gap_left < $max_channel} {
      lappend channels($side) [list $gap_left $gap_right]
    }
  }
}
# The cells of one channel also spread across its mouth: their distance from
# the channel's center line grows by this factor, so that they stand over the
# macros' corners beside the mouth too.
set stretch 2.0
set moved 0
foreach side {south north} {
  set index 0
  foreach entry [lsort -integer -index 1 [set $side]] {
    set inst [lindex $entry 0]
    lassign [$inst getLocation] x y
    foreach channel $channels($side) {
      lassign $channel gap_left gap_right
      if {$x >= $gap_left && $x <= $gap_right} {
        set center [expr {($gap_left + $gap_right) / 2}]
        set x [expr {round($center + $stretch * ($x - $center))}]
        break
      }
    }
    set depth [expr {$inset + ($index % $spread_steps) * $step}]
    if {$side eq "south"} {
      $inst setLocation $x [expr {$band_bottom + $depth}]
    } else {
      $inst setLocation $x [expr {$band_top - $depth - [[$inst getMaster] getHeight]}]
    }
    incr index
    incr moved
  }
}
set after [llength [lmap inst [dict keys $rows_of] {expr {[[$inst getMaster] isSequential] ? [continue] : $inst}}]]
puts "Way select: $after cells after the capture registers, $moved fed by both rows moved from the pin channels to the band"

# Hold the input port buffers at their pins
# Each input is driven from outside by a BUFx2. On the 1 GHz grade's first
# trial the placer pulled the buffers of east-edge inputs up to 130 um
# inside, so that BUFx2 drove the whole wire (121 ps at SS on l2_wb_ready).
# At the pin the port buffer drives that wire, and the repair after global
# placement buffers it toward the loads.
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  set core [$block getCoreArea]
  set held 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match input* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr held
  }
  # Global placement adds the port buffers after this hook, so the first
  # pass finds none
  if {$held > 0} {
    puts "Port buffers: $held input buffers moved to their pins"
  } elseif {[llength [get_cells -quiet input*]] > 0} {
    error "no input port buffer found to hold at its pin"
  } else {
    puts "Port buffers: none yet"
  }
}
