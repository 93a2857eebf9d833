# Fill-order ECO on the routed base database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach variable {ECO_BASE_ODB ECO_BASE_SDC ECO_EDIT_ODB} {
  if {![info exists ::env($variable)]} { error "set $variable" }
}
if {![file exists $::env(ECO_BASE_ODB)]} { error "no base database at $::env(ECO_BASE_ODB)" }
puts "ECO: reading $::env(ECO_BASE_ODB)"
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# Start an incremental global route, so that the router follows the edits
# Layers and derating are those of the base flow's global route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
global_route -start_incremental

# Look up a register of the base by the first of its synthesized names
proc register {args} {
  foreach name $args {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} { error "$name is not a scan flip-flop" }
    return $inst
  }
  error "none of [join $args {, }] is in the base database"
}

proc output_of {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { error "[$inst getName] drives no net" }
  return $net
}

# A load that only carries scan data: a scan input, or a hold buffer in front of one
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {![scan_only $load]} { return 0 }
  }
  return 1
}

set new_insts {}
proc new_cell {master_name name} {
  global db block new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "could not create $name" }
  lappend new_insts $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "could not create net $name" }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  $iterm connect $net
}

# Registers that the change reads
# Synthesis merges fill_set with the set bits of the L2 request address, which
# take the same value in the same cycle, and keeps either name for a bit.
set hold_pre [register {u_tag_check.hold_pre$_DFF_P_}]
set collision [register {u_tag_check.collision$_DFF_P_}]
set p2_fill_active [register {p2_fill_active$_DFF_P_}]
set p3_set {}
set fill_set {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend p3_set [register "p3_set\\\[$bit\\\]\$_DFF_P_"]
  lappend fill_set [register "u_array_ctrl.fill_set\\\[$bit\\\]\$_DFFE_PP_" "u_l2_port.l2_req_addr\\\[$bit\\\]\$_DFFE_PP_"]
}

# Take the functional loads of hold_pre and collision before anything is added
# to those nets. Their scan successors stay where they are.
set dirty_nets {}
set moved_loads {}
foreach {register label} [list $hold_pre hold_pre $collision collision] {
  set net [output_of $register]
  lappend dirty_nets $net
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[scan_only $iterm]} continue
    lappend loads $iterm
  }
  if {[llength $loads] == 0} { error "$label drives no logic" }
  dict set moved_loads $label $loads
  puts "ECO: $label feeds [llength $loads] gates besides its scan successor"
}

# Add the fill-seen flip-flop at P3
# The flip-flop has only QN, so its D takes p2_fill_active through an inverter
# and its output is the inverted flag.
# Its clock and scan enable are the leaf nets of hold_pre, which sits beside
# the logic that it changes. The scan_en port's own net runs only from the
# port to the first buffer of the enable's tree: a new load on it is a wire
# from the block's edge, and with it the ECO route on run clock_radius left
# 156 markers along that wire and around the new cells.
set clock_net [[$hold_pre findITerm CLK] getNet]
set scan_enable [[$hold_pre findITerm SE] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "hold_pre has no clock or scan enable net" }
set p3_fill_active [new_cell SDFHx1_ASAP7_75t_L {u_array_ctrl.p3_fill_active$_DFF_P_}]
set fill_seen_inverter [new_cell INVx1_ASAP7_75t_R eco_fill_seen_inv]
set fill_seen_d [new_net eco_fill_seen_d]
set fill_seen_n [new_net eco_fill_seen_n]
connect $fill_seen_inverter A [output_of $p2_fill_active]
connect $fill_seen_inverter Y $fill_seen_d
connect $p3_fill_active D $fill_seen_d
connect $p3_fill_active CLK $clock_net
connect $p3_fill_active SE $scan_enable
connect $p3_fill_active QN $fill_seen_n
lappend dirty_nets [output_of $p2_fill_active] $clock_net $scan_enable

# Compare the set at P3 with the fill's set
# Both registers give QN, and the XOR of two inverted bits is their XOR.
set differs {}
for {set bit 0} {$bit < 6} {incr bit} {
  set gate [new_cell XOR2x1_ASAP7_75t_L eco_set_compare_$bit]
  set net [new_net eco_set_differs_$bit]
  connect $gate A [output_of [lindex $p3_set $bit]]
  connect $gate B [output_of [lindex $fill_set $bit]]
  connect $gate Y $net
  lappend differs $net
  lappend dirty_nets [output_of [lindex $p3_set $bit]] [output_of [lindex $fill_set $bit]]
}

# Form the inverse of the fill hold from two ORs
set low_gate [new_cell OR4x1_ASAP7_75t_L eco_fill_hold_low]
set low_net [new_net eco_fill_hold_low_n]
foreach pin {A B C D} net [lrange $differs 0 3] { connect $low_gate $pin $net }
connect $low_gate Y $low_net
set high_gate [new_cell OR3x1_ASAP7_75t_L eco_fill_hold_high]
set high_net [new_net eco_fill_hold_high_n]
foreach pin {A B C} net [list [lindex $differs 4] [lindex $differs 5] $fill_seen_n] { connect $high_gate $pin $net }
connect $high_gate Y $high_net

# Join the fill hold to hold_pre and to collision
# Each net carries the inverted register, so the new term is ANDed with its inverse.
foreach {register label} [list $hold_pre hold_pre $collision collision] {
  set gate [new_cell OA21x2_ASAP7_75t_L eco_${label}_fill]
  set net [new_net eco_${label}_fill_n]
  connect $gate A1 $low_net
  connect $gate A2 $high_net
  connect $gate B [output_of $register]
  connect $gate Y $net
  foreach iterm [dict get $moved_loads $label] {
    $iterm disconnect
    $iterm connect $net
  }
}

# Link the new flip-flop into a scan chain
# It follows a flip-flop of its own clock leaf and takes over that one's scan
# successor, with any hold buffers in front of it. The new shift path then
# stays within one leaf, and the old one keeps its clock skew and buffers.
set predecessor ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $p3_fill_active} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_loads {}
  foreach load [[output_of $inst] getITerms] {
    if {[$load isOutputSignal]} continue
    if {[scan_only $load]} { lappend scan_loads $load }
  }
  if {[llength $scan_loads] == 1} {
    set predecessor $inst
    break
  }
}
if {$predecessor eq ""} { error "no flip-flop of [$clock_net getName] has a scan successor" }
set successor [lindex $scan_loads 0]
connect $p3_fill_active SI [output_of $predecessor]
$successor disconnect
$successor connect $fill_seen_n
puts "ECO: scan chain runs [$predecessor getName] -> [$p3_fill_active getName] -> [[$successor getInst] getName]"
lappend dirty_nets [output_of $predecessor]

# Connect the supplies of the new cells
global_connect
puts "ECO: [llength $new_insts] cells added"

# Place each new cell at the mean of the cells it connects to
# Inputs count their driver and outputs their loads, so that wide nets do not
# pull a cell away. Three rounds let the cells that only meet each other settle.
proc neighbours {inst} {
  global clock_net scan_enable
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$net eq $clock_net || $net eq $scan_enable} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isOutputSignal] != [$other isInputSignal]} continue
      if {[[$other getInst] getPlacementStatus] eq "NONE"} continue
      lappend points [[$other getInst] getLocation]
    }
  }
  return $points
}
lassign [$hold_pre getLocation] start_x start_y
foreach inst $new_insts {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set points [neighbours $inst]
    if {[llength $points] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }
}

# Legalize the new cells with every other cell held in place
# Fill and decap cells are taken out first and put back with their own names
# and places, except where a new cell now stands, so that they count as
# neither moved nor added.
set fillers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
puts "ECO: [llength $fillers] fill and decap cells taken out"
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO: placed %-38s %-22s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Put back the fill cells that no new cell overlaps
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
set gaps {}
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlaps 0
  foreach box $new_boxes {
    lassign $box box_x box_y box_x_max box_y_max
    if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} { set overlaps 1 }
  }
  if {$overlaps} {
    lappend dropped $name
    regexp {_ASAP7_75t_(\w+)$} $master_name -> flavor
    lappend gaps [list $x $x_max $y $orient $flavor]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "ECO: $restored fill cells put back, [llength $dropped] under new cells taken away: [join $dropped {, }]"

# Fill what the new cells leave of the removed fill cells
# The platform's filler placement does not see the fill cells put back, so
# each free stretch is filled here from the widest fill or decap cell down.
set fill_masters {}
foreach master_name $::env(FILL_CELLS) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no fill cell $master_name" }
  regexp {_ASAP7_75t_(\w+)$} $master_name -> flavor
  dict lappend fill_masters $flavor [list [$master getWidth] $master]
}
dict for {flavor masters} $fill_masters {
  dict set fill_masters $flavor [lmap item [lsort -integer -decreasing -index 0 $masters] { lindex $item 1 }]
}
set added_fill 0
foreach gap $gaps {
  lassign $gap x x_max y orient flavor
  set free [list [list $x $x_max]]
  foreach box $new_boxes {
    lassign $box box_x box_y box_x_max box_y_max
    if {$box_y > $y || $box_y_max <= $y} continue
    set cut {}
    foreach span $free {
      lassign $span left right
      if {$box_x_max <= $left || $box_x >= $right} {
        lappend cut $span
        continue
      }
      if {$box_x > $left} { lappend cut [list $left $box_x] }
      if {$box_x_max < $right} { lappend cut [list $box_x_max $right] }
    }
    set free $cut
  }
  foreach span $free {
    lassign $span left right
    foreach master [dict get $fill_masters $flavor] {
      while {$left + [$master getWidth] <= $right} {
        set inst [odb::dbInst_create $block $master eco_fill_$added_fill]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        set left [expr {$left + [$master getWidth]}]
        incr added_fill
      }
    }
    if {$left != $right} { error "a stretch of [expr {$right - $left}] units at ($left, $y) fits no filler" }
  }
}
puts "ECO: $added_fill fill cells added beside the new cells"
check_placement
global_connect

# Route again every net whose pins changed
foreach net [lsort -unique $dirty_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: wires of [llength [lsort -unique $dirty_nets]] changed nets taken off"
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/eco_route.guide

# Write the edited database for the route, which flow/eco_route.tcl runs in
# sessions of its own
write_db $::env(ECO_EDIT_ODB)
puts "ECO: wrote $::env(ECO_EDIT_ODB)"
