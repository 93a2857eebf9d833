# Fill-order ECO on the routed base database, in metal only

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
set dbu [$block getDbUnitsPerMicron]

# Start an incremental global route, so that the router follows the edits
# Layers and derating are those of the base flow's global route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
global_route -start_incremental

# Record every cell's master and place, to show at the end that none changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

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

# Collect the unused spare cells by kind, from their names
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z]+\d*)_\d+$} [$inst getName] -> kind]} continue
  if {$kind eq "tielo"} continue
  dict lappend spares $kind $inst
}
if {[dict size $spares] == 0} { error "the base database has no spare cells" }
puts "ECO: spare cells by kind: [join [lmap {kind list} $spares { format {%s %d} $kind [llength $list] }] {, }]"

proc center_of {objects} {
  set sum_x 0
  set sum_y 0
  foreach object $objects {
    lassign $object x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]]
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the nearest unused spare of a kind to a point, and free it for the edit
# Its inputs leave the island's tie net and its output gets a net of its own.
set used {}
set dirty_nets {}
proc take_spare {kind point label {keep_ties 0}} {
  global spares used dirty_nets
  if {![dict exists $spares $kind]} { error "no spare $kind in the base" }
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach inst [dict get $spares $kind] {
    if {[dict exists $used [$inst getName]]} continue
    lassign [location_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "every spare $kind is used" }
  dict set used [$best getName] $label
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {!$keep_ties && [string match spare_*_tie [$net getName]]} {
      $net setDoNotTouch 0
      $iterm disconnect
      lappend dirty_nets $net
    }
  }
  set pin [expr {[[$best getMaster] isSequential] ? "QN" : "Y"}]
  if {[[$best findITerm $pin] getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_$label]
    if {$net eq "NULL"} { error "could not create net eco_$label" }
    [$best findITerm $pin] connect $net
  }
  puts [format "ECO: %-22s takes %-22s %6.1f um from its place" $label [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

proc output_net {inst} {
  set pin [expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]
  return [[$inst findITerm $pin] getNet]
}

proc connect {inst pin net} {
  global dirty_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { error "[$inst getName]/$pin is still connected" }
  $iterm connect $net
  lappend dirty_nets $net
}

# Take the functional loads of hold_pre and collision before anything is added
# to those nets. Their scan successors stay where they are.
set moved_loads {}
foreach {register label} [list $hold_pre hold_pre $collision collision] {
  set net [output_of $register]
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

# Register the fill-active flag once more at P3, on a spare flip-flop
# The flip-flop has only QN, so its D takes p2_fill_active through an
# inverter and its output is the inverted flag. It keeps the clock leaf and
# the scan chain that the base gave it. Two spare buffers follow the
# inverter for hold: with the inverter alone the path missed hold at FF by
# 17.6 ps, since the spare flip-flop's leaf arrives later than that of
# p2_fill_active.
set flop_point [center_of [list [location_of $p2_fill_active] [location_of $hold_pre]]]
set p3_fill_active [take_spare sdfh $flop_point p3_fill_active]
set fill_active_inverter [take_spare inv [location_of $p2_fill_active] fill_active_n]
connect $fill_active_inverter A [output_of $p2_fill_active]
set previous $fill_active_inverter
foreach index {0 1} {
  set delay [take_spare buf [location_of $previous] fill_active_delay_$index]
  connect $delay A [output_net $previous]
  set previous $delay
}
connect $p3_fill_active D [output_net $previous]
set fill_seen_n [output_net $p3_fill_active]

# Compare the set at P3 with the fill's set
# Both registers give QN, and the XOR of two inverted bits is their XOR.
set differs {}
for {set bit 0} {$bit < 6} {incr bit} {
  set registers [list [lindex $p3_set $bit] [lindex $fill_set $bit]]
  set gate [take_spare xor2 [center_of [lmap inst $registers { location_of $inst }]] set_differs_$bit]
  connect $gate A [output_of [lindex $p3_set $bit]]
  connect $gate B [output_of [lindex $fill_set $bit]]
  lappend differs $gate
}

# Form the inverse of the fill hold, any set bit differing or no fill seen
# NOR2 pairs the compare bits, and two NAND2 join the pairs and the inverted
# fill-seen flag into two terms whose OR is that inverse.
set pairs {}
foreach {first second} $differs {
  set gate [take_spare nor2 [center_of [list [location_of $first] [location_of $second]]] set_same_[llength $pairs]]
  connect $gate A [output_net $first]
  connect $gate B [output_net $second]
  lappend pairs $gate
}
set fill_seen [take_spare inv [location_of $p3_fill_active] fill_seen]
connect $fill_seen A $fill_seen_n
set low [take_spare nand2 [center_of [list [location_of [lindex $pairs 0]] [location_of [lindex $pairs 1]]]] fill_hold_low_n]
connect $low A [output_net [lindex $pairs 0]]
connect $low B [output_net [lindex $pairs 1]]
set high [take_spare nand2 [center_of [list [location_of [lindex $pairs 2]] [location_of $fill_seen]]] fill_hold_high_n]
connect $high A [output_net [lindex $pairs 2]]
connect $high B [output_net $fill_seen]

# Join the fill hold to hold_pre and to collision
# Each net carries the inverted register, so the new term is ANDed with its
# inverse by an OA21 beside the loads. The two OA21 stand about 40 um apart,
# so a spare buffer beside each NAND2 takes its term to the OA21 of
# collision, which has slack to spare, and the NAND2 drives only the hold_pre
# side on the loop. Driving both, the NAND2 of the high term took 97 ps at SS
# and the loop missed setup by 8.1 ps.
set terms [dict create hold_pre [list $low $high]]
set branch {}
foreach {term label} [list $low low $high high] {
  set buffer [take_spare buf [location_of $term] fill_hold_${label}_branch]
  connect $buffer A [output_net $term]
  lappend branch $buffer
}
dict set terms collision $branch
foreach {register label} [list $hold_pre hold_pre $collision collision] {
  set loads [dict get $moved_loads $label]
  set points [lmap iterm $loads { location_of [$iterm getInst] }]
  set gate [take_spare oa21 [center_of [concat $points [list [location_of $register]]]] ${label}_fill_n]
  lassign [dict get $terms $label] term_low term_high
  connect $gate A1 [output_net $term_low]
  connect $gate A2 [output_net $term_high]
  connect $gate B [output_of $register]
  set net [output_net $gate]
  lappend dirty_nets $net
  foreach iterm $loads {
    lappend dirty_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# End the fill wait only with the fill
# The base leaves the wait once the beats written outnumber the held chunk,
# through one gate that keeps the access waiting while fill_active, the
# inverted top bit of fill_written and the inverted compare with held_chunk
# are all high. Tying the last two high leaves fill_active alone. A spare
# inverter whose input stays on its island's tie gives the high level.
set fill_active_net [$block findNet fill_active]
if {$fill_active_net eq "NULL"} { error "the base database has no net fill_active" }
set held_chunk [list [register {held_chunk\[0\]$_DFF_P_}] [register {held_chunk\[1\]$_DFF_P_}]]
set fill_written_top [register {u_array_ctrl.fill_written\[2\]$_SDFFE_PP0P_}]

# Nets that carry a register's output, through buffers and a few gates
proc cone_of {nets depth buffers_only} {
  set cone $nets
  set front $nets
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [scan_only $iterm]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        if {$buffers_only && ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [lsearch -exact $cone $output] >= 0} continue
        lappend cone $output
        lappend next $output
      }
    }
    set front $next
  }
  return $cone
}
set top_nets [cone_of [list [output_of $fill_written_top]] 4 1]
set compare_nets [cone_of [lmap inst $held_chunk { output_of $inst }] 3 0]

# Find the one gate that reads fill_active, the top bit and the compare
set wait_gates {}
foreach iterm [$fill_active_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set top_pin ""
  set compare_pin ""
  foreach input [$inst getITerms] {
    if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
    if {[lsearch -exact $top_nets [$input getNet]] >= 0} { set top_pin $input }
    if {[lsearch -exact $compare_nets [$input getNet]] >= 0} { set compare_pin $input }
  }
  if {$top_pin ne "" && $compare_pin ne ""} { lappend wait_gates [list $inst $top_pin $compare_pin] }
}
if {[llength $wait_gates] != 1} { error "found [llength $wait_gates] gates that keep the held access in the fill wait, not one" }
lassign [lindex $wait_gates 0] wait_gate top_pin compare_pin
puts "ECO: fill wait gate [$wait_gate getName] ([[$wait_gate getMaster] getName]), tying [[$top_pin getMTerm] getName] and [[$compare_pin getMTerm] getName] high"
set tie_high [take_spare inv [location_of $wait_gate] fill_wait_high 1]
foreach iterm [list $top_pin $compare_pin] {
  lappend dirty_nets [$iterm getNet]
  $iterm disconnect
  connect [$iterm getInst] [[$iterm getMTerm] getName] [output_net $tie_high]
}

# Keep the used spares out of later repair, like the unused ones
foreach name [dict keys $used] { [$block findInst $name] setDoNotTouch 1 }
foreach net [lsort -unique $dirty_nets] {
  if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch 1 }
}
puts "ECO: [dict size $used] spare cells used"

# Check that no cell was added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { puts "ECO: $name was added"; incr changed; continue }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: $name was changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} { error "the ECO changed $changed cells, or removed some" }

# Route again every net whose pins changed
set dirty_nets [lsort -unique $dirty_nets]
set stream [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
foreach net $dirty_nets {
  puts $stream [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $stream
puts "ECO: wires of [llength $dirty_nets] changed nets taken off"
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/eco_route.guide

# Write the edited database for the route, which flow/route_session.tcl runs
# in sessions of its own
write_db $::env(ECO_EDIT_ODB)
puts "ECO: wrote $::env(ECO_EDIT_ODB)"
