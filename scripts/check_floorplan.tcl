# Floorplan and scan check

foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "set $name to an existing file" }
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

# Read the flow settings
set settings {}
set stream [open $::env(CHECK_CONFIG)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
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

if {$failures} { error "$failures floorplan checks failed" }
puts "All floorplan checks passed"
