# Floorplan and scan check

foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)]} { error "set $name" }
  foreach path $::env($name) {
    if {![file exists $path]} { error "$name names $path, which does not exist" }
  }
}
puts "Reading $::env(CHECK_ODB) and $::env(CHECK_CONFIG)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the flow settings, a later file's over an earlier one's
set settings {}
foreach path $::env(CHECK_CONFIG) {
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $stream
}
proc setting {key pattern} {
  global settings
  if {![dict exists $settings $key]} { error "setting $key is missing from $::env(CHECK_CONFIG)" }
  set value [dict get $settings $key]
  if {![regexp "^$pattern\$" $value]} { error "setting $key = '$value' can't be read" }
  return $value
}
set top_layer [setting MAX_ROUTING_LAYER {M[1-9]}]
set bottom_layer [setting MIN_ROUTING_LAYER {M[1-9]}]
set core_setting [setting CORE_AREA {[0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+}]
set horizontal_pin_layers [setting IO_PLACER_H {M[1-9]( M[1-9])*}]
set vertical_pin_layers [setting IO_PLACER_V {M[1-9]( M[1-9])*}]
set halo_x [setting MACRO_ROWS_HALO_X {[0-9]+(\.[0-9]+)?}]
set halo_y [setting MACRO_ROWS_HALO_Y {[0-9]+(\.[0-9]+)?}]
set spare_pitch [setting SPARE_PITCH {[0-9]+(\.[0-9]+)?}]
set spare_dense_pitch [setting SPARE_DENSE_PITCH {[0-9]+(\.[0-9]+)?}]
set spare_flavor [setting SPARE_FLAVOR {[A-Z]+}]
set spare_south [setting SPARE_ISLAND_SOUTH {[A-Za-z0-9]+( [A-Za-z0-9]+)*}]
set spare_north [setting SPARE_ISLAND_NORTH {[A-Za-z0-9]+( [A-Za-z0-9]+)*}]
set spare_tie [setting SPARE_TIE {TIE(LO|HI)x[0-9]+}]
set spare_flop_regions [setting SPARE_FLOP_REGIONS {[a-z_]+( [a-z_]+)*}]

# Check routing layers
verdict routing_layers [expr {$top_layer eq "M7" && [string index $bottom_layer 1] <= 7}] "signals on $bottom_layer to $top_layer"
set layer_ok [expr {[lsearch -not -inline -regexp $horizontal_pin_layers {^M[246]$}] eq "" && [lsearch -not -inline -regexp $vertical_pin_layers {^M[357]$}] eq ""}]
verdict pin_layer_settings $layer_ok "west and east $horizontal_pin_layers, south and north $vertical_pin_layers"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { dict set supply_layers [$layer getName] 1 }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
verdict supply_layers [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "power grid on $supply_layers"

# Check the outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_match 1
foreach placed $core_box wanted $core_setting {
  if {abs($placed - $wanted) > 0.001} { set core_match 0 }
}
verdict core_area $core_match [format "core %.3f %.3f %.3f %.3f um, set to %s" {*}$core_box $core_setting]
verdict aspect_ratio [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $aspect]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    lappend cells $inst
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} { set cell_area [expr {$cell_area + $area}] }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= 50.0 && $utilization <= 70.0}] \
  [format "placed %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]

# Check macro rows, orientations and the pin channels
set south {}
set north {}
set tags {}
set pn {}
set off_grid {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend off_grid [$inst getName]
  }
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[$box yMin] == [$core yMin]} {
        lappend south [list [$box xMin] [$box xMax] [$inst getOrient]]
      } elseif {[$core yMax] - [$box yMax] < round(0.1 * $dbu)} {
        lappend north [list [$box xMin] [$box xMax] [$inst getOrient]]
      }
    }
    fakeram7_64x28 { lappend tags [list [$box xMin] [$box yMin] [$inst getOrient]] }
    fakeram7_64x256 { lappend pn [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]] }
  }
}
verdict macro_placement [expr {[llength $macros] == 24 && $off_grid eq ""}] \
  "[llength $macros] macros fixed inside the core on the [um $grid] um grid[expr {$off_grid eq {} ? {} : ", not: $off_grid"}]"

# Compare macro places and orientations with another grade's layout
# The reference is read into a database of its own, so that the design's
# block stays the one that every later check reads.
proc pin_shapes {term} {
  set shapes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
if {[info exists ::env(REFERENCE_ODB)]} {
  if {![file exists $::env(REFERENCE_ODB)]} { error "REFERENCE_ODB names $::env(REFERENCE_ODB), which does not exist" }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(REFERENCE_ODB)
  set reference {}
  foreach inst [[[$reference_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set reference [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  set moved {}
  set matched 0
  foreach inst $macros {
    set name [$inst getName]
    set here [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $reference $name]} {
      lappend moved "$name (not in the reference)"
    } elseif {[dict get $reference $name] ne $here} {
      lappend moved "$name ([dict get $reference $name] there, $here here)"
    } else {
      incr matched
    }
  }
  verdict macros_as_reference [expr {$moved eq "" && $matched == [dict size $reference] && $matched > 0}] \
    "$matched of [dict size $reference] macros of [file tail $::env(REFERENCE_ODB)] at the same place and orientation[expr {$moved eq {} ? {} : ", not: [join $moved {, }]"}]"
  # Signal pins: the same layer and rectangle as in the reference
  set reference_pins {}
  foreach term [[[$reference_db getChip] getBlock] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set reference_pins [$term getName] [pin_shapes $term]
  }
  set pin_moved {}
  set pin_matched 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $reference_pins $name]} {
      lappend pin_moved "$name (not in the reference)"
    } elseif {[dict get $reference_pins $name] ne [pin_shapes $term]} {
      lappend pin_moved "$name ([dict get $reference_pins $name] there, [pin_shapes $term] here)"
    } else {
      incr pin_matched
    }
  }
  verdict pins_as_reference [expr {$pin_moved eq "" && $pin_matched == [dict size $reference_pins] && $pin_matched > 0}] \
    "$pin_matched of [dict size $reference_pins] signal pins of [file tail $::env(REFERENCE_ODB)] on the same layer and rectangle[expr {$pin_moved eq {} ? {} : ", not ([llength $pin_moved]): [join [lrange $pin_moved 0 4] {, }]"}]"
  odb::dbDatabase_destroy $reference_db
}

proc check_row {name row left right} {
  set row [lsort -integer -index 0 $row]
  set problems {}
  set channels {}
  for {set i 0} {$i < [llength $row]} {incr i 2} {
    lassign [lindex $row $i] left_min left_max left_orient
    lassign [lindex $row [expr {$i + 1}]] right_min right_max right_orient
    if {$left_orient ne $left || $right_orient ne $right} { lappend problems "pair $left_orient $right_orient" }
    lappend channels [format %.2f [um [expr {$right_min - $left_max}]]]
  }
  foreach channel $channels {
    if {abs($channel - 14.0) > 0.5} { lappend problems "channel $channel um" }
  }
  set passed [expr {[llength $row] == 8 && $problems eq ""}]
  verdict $name $passed "[llength $row] flush with the edge, $left beside $right, channels $channels um [join $problems]"
}
check_row south_data_row $south MY R0
check_row north_data_row $north R180 MX

set tag_columns [lsort -unique [lmap tag $tags { lindex $tag 0 }]]
set tag_orients [lsort -unique [lmap tag $tags { lindex $tag 2 }]]
set band_bottom [expr {[$core yMin] + round(84.0 * $dbu)}]
set band_top [expr {[$core yMax] - round(84.0 * $dbu)}]
set tags_in_band 1
foreach tag $tags {
  if {[lindex $tag 1] < $band_bottom || [lindex $tag 1] > $band_top} { set tags_in_band 0 }
}
verdict tag_column [expr {[llength $tags] == 7 && [llength $tag_columns] == 1 && $tag_orients eq "R0" && $tags_in_band}] \
  "[llength $tags] banks in [llength $tag_columns] column, orientation $tag_orients, in the center band: $tags_in_band"

set row_right [tcl::mathfunc::max {*}[lmap macro $south { lindex $macro 1 }]]
lassign [lindex $pn 0] pn_left pn_right pn_bottom pn_top pn_orient
verdict pn_array [expr {[llength $pn] == 1 && $pn_orient eq "R0" && $pn_right == $row_right && $pn_bottom >= $band_bottom && $pn_top <= $band_top}] \
  "orientation $pn_orient, east end at [um $pn_right] um against the rows' [um $row_right] um"

# Check the halos around macros
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x * $dbu && [$box xMin] < [$keep xMax] + $halo_x * $dbu
        && [$box yMax] > [$keep yMin] - $halo_y * $dbu && [$box yMin] < [$keep yMax] + $halo_y * $dbu} {
      incr intruders
      break
    }
  }
}
verdict macro_halos [expr {$intruders == 0}] "$intruders cells within $halo_x x $halo_y um of a macro"

# Check pin sides and layers by prefix
set die [$block getDieArea]
set corridor_left 0
set corridor_right 0
set south_sorted [lsort -integer -index 0 $south]
for {set i 1} {$i < [llength $south_sorted]} {incr i} {
  set gap_left [lindex $south_sorted [expr {$i - 1}] 1]
  set gap_right [lindex $south_sorted $i 0]
  if {$gap_right - $gap_left > $corridor_right - $corridor_left} {
    set corridor_left $gap_left
    set corridor_right $gap_right
  }
}
set corridor_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] >= $corridor_left && [$box xMax] <= $corridor_right && [$box yMin] == [$core yMin]} {
    set corridor_blocked 1
  }
}
verdict corridor_blockage $corridor_blocked \
  [format "soft blockage over the corridor from %.3f to %.3f um" [um $corridor_left] [um $corridor_right]]

set misplaced {}
set sides {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pins [$term getBPins]
  if {[llength $pins] != 1} { lappend misplaced "$name has [llength $pins] pins"; continue }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] == 0} { lappend misplaced "$name is not placed"; continue }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    lappend misplaced "$name off the edge"
    continue
  }
  set in_corridor [expr {[$box xMin] >= $corridor_left && [$box xMax] <= $corridor_right}]
  switch -glob -- $name {
    core_* { set wanted [expr {$side eq "west"}] }
    l2_* { set wanted [expr {$side eq "east"}] }
    tlb_* - reg_* - scan_* { set wanted [expr {$side eq "south" && $in_corridor}] }
    clk { set wanted [expr {$side eq "north" && [$die xMax] - [$box xMax] < 10 * $dbu}] }
    default { set wanted 0 }
  }
  set layers [expr {$side in {west east} ? $horizontal_pin_layers : $vertical_pin_layers}]
  if {$name eq "clk"} { set layers {M7} }
  if {!$wanted || $layer ni $layers} { lappend misplaced "$name $side $layer" }
  dict incr sides "[lindex [split $name _] 0]_ $side"
}
set side_summary [join [lmap {key count} $sides { format "%s %d" $key $count }] ", "]
verdict pin_sides [expr {$misplaced eq ""}] [expr {$misplaced eq "" ? $side_summary : [join [lrange $misplaced 0 9] ", "]}]

# Trace the scan chains
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Find the scan loads of a net, through buffers and inverters
proc scan_loads {net depth} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {$depth < 32 && [regexp {^(BUF|INV|HB)} $master]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} { lappend loads {*}[scan_loads [$out getNet] [expr {$depth + 1}]] }
    }
  }
  return $loads
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]] }
}
set chain_lengths {}
set chain_problems {}
set seen {}
for {set chain 0} {$chain < 16} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} { lappend chain_problems "scan_in\[$chain\] open"; lappend chain_lengths 0; continue }
  set net [$start getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} { lappend chain_problems "chain $chain forks or stops after $length"; break }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} { lappend chain_problems "chain $chain ends on [$load getName]" }
      break
    }
    set inst [$load getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} { lappend chain_problems "chain $chain loops at $name"; break }
    dict set seen $name $chain
    set clock [dict get $scan_flops $name]
    if {($chain == 15) != ($clock eq "reg_clk")} { lappend chain_problems "chain $chain holds $name on '$clock'" }
    set last $name
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { lappend chain_problems "$name has an open output"; break }
  }
  if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} $last]} { lappend chain_problems "chain $chain ends on the first stage $last" }
  lappend chain_lengths $length
}
set unchained [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$unchained} { lappend chain_problems "$unchained scan flip-flops on no chain" }
set core_chains [lrange $chain_lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_chains] - [tcl::mathfunc::min {*}$core_chains]}]
set allowed [expr {max(3, [tcl::mathop::+ {*}$core_chains] / 1500)}]
if {$spread > $allowed} { lappend chain_problems "clk chains differ by $spread flip-flops" }
verdict scan_chains [expr {$chain_problems eq ""}] \
  [expr {$chain_problems eq "" ? "16 chains of $chain_lengths flip-flops" : [join [lrange $chain_problems 0 5] ", "]}]

# Check the spare islands against their plan
# Each island stands within 6 um of its anchor, holds its cells fixed with
# every input on the island's tie cell, and leaves every output open. A spare
# flip-flop takes its clock from the clk tree and its scan enable from the
# scan_en tree, and its output drives only its scan successor.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_islands.tcl]
set anchors [spare_island_anchors $spare_pitch $spare_dense_pitch]
set full_masters [lsort [lmap name [concat $spare_tie $spare_south $spare_north] { format %s_ASAP7_75t_%s $name $spare_flavor }]]
set gate_masters [lsort [lmap name [concat $spare_tie $spare_south $spare_north] { expr {[string match SDF* $name] ? [continue] : [format %s_ASAP7_75t_%s $name $spare_flavor]} }]]
set spare_flops 0
set islands {}
set spare_area 0.0
set spare_total 0
foreach inst $cells {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} continue
  dict lappend islands $number $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr spare_total
}

proc reaches_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port}] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

set island_problems {}
set island_centers {}
foreach anchor $anchors {
  lassign $anchor number anchor_x anchor_y region
  if {![dict exists $islands $number]} { lappend island_problems "island $number missing"; continue }
  set members [dict get $islands $number]
  set masters [lsort [lmap inst $members { [$inst getMaster] getName }]]
  set wanted_masters [expr {$region in $spare_flop_regions ? $full_masters : $gate_masters}]
  if {$masters ne $wanted_masters} { lappend island_problems "island $number holds $masters" }
  if {$region in $spare_flop_regions} { incr spare_flops }
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  set tie ""
  foreach inst $members {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [um [$box xMin]])}]
    set y_min [expr {min($y_min, [um [$box yMin]])}]
    set x_max [expr {max($x_max, [um [$box xMax]])}]
    set y_max [expr {max($y_max, [um [$box yMax]])}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend island_problems "[$inst getName] not fixed" }
    if {[string match TIE* [[$inst getMaster] getName]]} { set tie $inst }
  }
  set center_x [expr {($x_min + $x_max) / 2}]
  set center_y [expr {($y_min + $y_max) / 2}]
  lappend island_centers [list $center_x $center_y]
  if {abs($center_x - $anchor_x) + abs($center_y - $anchor_y) > 6.0} {
    lappend island_problems [format "island %d at (%.1f, %.1f), planned at (%.1f, %.1f)" $number $center_x $center_y $anchor_x $anchor_y]
  }
  if {$tie eq ""} { lappend island_problems "island $number has no tie cell"; continue }
  set tie_net [[$tie findITerm [expr {[string match TIELO* [[$tie getMaster] getName]] ? "L" : "H"}]] getNet]
  foreach inst $members {
    if {$inst eq $tie} continue
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$sequential && $pin eq "CLK"} {
        if {![reaches_port $net clk]} { lappend island_problems "[$inst getName]/CLK off the clk tree" }
      } elseif {$sequential && $pin eq "SE"} {
        if {![reaches_port $net scan_en]} { lappend island_problems "[$inst getName]/SE off the scan_en tree" }
      } elseif {$sequential && $pin eq "SI"} {
        continue
      } elseif {$sequential && $pin eq "QN"} {
        if {$net eq "NULL" || [llength [scan_loads $net 0]] != 1} { lappend island_problems "[$inst getName]/QN drives more than its scan successor" }
        foreach load [$net getITerms] {
          if {![$load isOutputSignal] && [[$load getMTerm] getName] ne "SI" && ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
            lappend island_problems "[$inst getName]/QN drives [[$load getInst] getName]"
          }
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net ne $tie_net || $net eq "NULL"} { lappend island_problems "[$inst getName]/$pin not tied" }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend island_problems "[$inst getName]/$pin drives a load"
      }
    }
  }
}
set extra [lsort -integer [lmap number [dict keys $islands] { expr {$number < [llength $anchors] ? [continue] : $number} }]]
if {[llength $extra]} { lappend island_problems "islands off the plan: $extra" }
verdict spare_islands [expr {$island_problems eq ""}] \
  [expr {$island_problems eq "" ? [format "%d islands, %d of them with a flip-flop, %d spare cells, %.1f um2 (%.1f%% of the cell area)" \
    [llength $anchors] $spare_flops $spare_total $spare_area [expr {100.0 * $spare_area / $cell_area}]] \
    : [join [lrange $island_problems 0 5] ", "]}]

# Check the reach from every logic cell to its nearest island
set reach 0.0
set farthest ""
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set nearest 1e12
  foreach center $island_centers {
    lassign $center center_x center_y
    set nearest [expr {min($nearest, abs($x - $center_x) + abs($y - $center_y))}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
}
# A grid of the pitch puts every point within one pitch of an anchor, and
# an island may stand up to 6 um from its anchor
set reach_limit [expr {$spare_pitch + 6.0}]
verdict spare_reach [expr {[llength $island_centers] > 0 && $reach <= $reach_limit}] \
  [format "every logic cell within %.1f um of an island (limit %.0f um), farthest %s" $reach $reach_limit $farthest]

if {$failures} { error "$failures floorplan checks failed" }
puts "All floorplan checks passed"
