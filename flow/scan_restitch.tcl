# Scan chain restitching by clock arrival

set block [ord::get_db_block]
set chain_count 16
set register_chain 15

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Follow a clock pin back through the built tree and clock gates to its port
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[[$iterm getInst] getName] has an open clock pin" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [scan_driver $net]
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock of [[$iterm getInst] getName] passes through $master"
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Collect the scan flip-flops by register name
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [lindex [split [$inst getName] \$] 0] $inst
  }
}
if {[dict size $flops] == 0} { error "no scan flip-flops to restitch" }

# Pair each synchronizer's stages, so that a chain never ends on a first stage
set second_stages {}
dict for {register inst} $flops {
  if {![regexp {^(.*)\.stage1(\\?\[\d+\\?\])?$} $register -> prefix bit]} continue
  set partner ""
  foreach candidate [list $prefix.stage2$bit $prefix.q$bit] {
    if {[dict exists $flops $candidate]} { set partner $candidate }
  }
  if {$partner eq ""} { error "synchronizer stage $register has no second stage" }
  dict set second_stages $register $partner
}

# Read the early clock arrival of every flip-flop
# Hold is checked at FF, and the minimum arrival over the corners is the one
# at FF.
set arrival {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set arrival $inst [get_property $pin arrival_min_rise]
}
dict for {register inst} $flops {
  if {![dict exists $arrival $inst]} { error "$register has no clock arrival" }
}

# Read the late clock arrival too, the maximum over the corners (at SS)
# A chain's first flip-flop takes scan_in and its last drives scan_out, so
# both are registers on port paths, which sign-off holds at every corner to
# within 5% of the period of the mean arrival of such registers. The chain's
# ends are therefore taken from the leaves nearest the mean late arrival,
# where the absolute spread is widest, and not from its latest and earliest
# leaves.
set late_arrival {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set late_arrival $inst [get_property $pin arrival_max_rise]
}
dict for {register inst} $flops {
  if {![dict exists $late_arrival $inst]} { error "$register has no late clock arrival" }
}

# Trace the chains as stitched at placement, for the comparison below
proc scan_source {net} {
  set buffers {}
  while 1 {
    if {[llength [$net getBTerms]]} { return [list port $buffers] }
    set driver [scan_driver $net]
    if {$driver eq ""} { error "scan net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} { return [list $inst $buffers] }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}
set old_buffers {}
set old_predecessor {}
dict for {register inst} $flops {
  lassign [scan_source [[$inst findITerm SI] getNet]] source buffers
  dict set old_predecessor $inst $source
  foreach buffer $buffers { dict set old_buffers [$buffer getName] $buffer }
}

# Group each flip-flop or synchronizer pair by its clock leaf, the net on
# its first clock pin
set units {clk {} reg_clk {}}
set leaf_members {}
dict for {register inst} $flops {
  if {$register in [dict values $second_stages]} continue
  set members [list $inst]
  if {[dict exists $second_stages $register]} {
    lappend members [dict get $flops [dict get $second_stages $register]]
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $units $clock]} { error "$register is clocked from port $clock" }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  set unit [list $x $y $members $leaf]
  dict lappend units $clock $unit
  dict lappend leaf_members $leaf $unit
}

# Find the center, the mean early arrival and the mean late arrival of each
# leaf
set leaf_center {}
set leaf_arrival {}
set leaf_late {}
dict for {leaf members} $leaf_members {
  set sum_x 0.0
  set sum_y 0.0
  set sum_time 0.0
  set sum_late 0.0
  foreach unit $members {
    lassign $unit x y group
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_time [expr {$sum_time + [dict get $arrival [lindex $group 0]]}]
    set sum_late [expr {$sum_late + [dict get $late_arrival [lindex $group 0]]}]
  }
  set count [llength $members]
  dict set leaf_center $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set leaf_arrival $leaf [expr {$sum_time / $count}]
  dict set leaf_late $leaf [expr {$sum_late / $count}]
}

# The mean late arrival of each clock's flip-flops
set clock_late {}
dict for {clock clock_units} $units {
  set sum 0.0
  set count 0
  foreach unit $clock_units {
    foreach inst [lindex $unit 2] {
      set sum [expr {$sum + [dict get $late_arrival $inst]}]
      incr count
    }
  }
  if {$count == 0} { error "no scan flip-flops on $clock" }
  dict set clock_late $clock [expr {$sum / $count}]
}
puts [format "Scan restitch: %d flip-flops on %d clock leaves, %d synchronizers kept in order" \
  [dict size $flops] [dict size $leaf_members] [dict size $second_stages]]

# Split units into regions of equal flip-flop count by recursive bisection
# A leaf is kept whole except where a cut falls inside it, because units are
# sorted by their leaf's center before their own location.
proc scan_unit_size {unit} { return [llength [lindex $unit 2]] }
proc scan_bisect {units parts centers} {
  if {$parts == 1} { return [list $units] }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $centers [lindex $unit 3]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap unit $units {
    list [lindex [dict get $centers [lindex $unit 3]] $axis] [lindex $unit $axis] $unit
  }]
  set sorted [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set total [tcl::mathop::+ {*}[lmap unit $units { scan_unit_size $unit }]]
  set first_parts [expr {$parts / 2}]
  set target [expr {round($total * double($first_parts) / $parts)}]
  set count 0
  set cut 0
  foreach unit $sorted {
    if {$count >= $target} break
    incr count [scan_unit_size $unit]
    incr cut
  }
  return [concat [scan_bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_parts $centers] \
    [scan_bisect [lrange $sorted $cut end] [expr {$parts - $first_parts}] $centers]]
}

# Return the index of the {x y ...} item nearest to a point
proc scan_nearest {items here_x here_y} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach item $items {
    lassign $item x y
    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Return the index of the unit whose leaf's late arrival is nearest a time
proc scan_nearest_time {units lates time} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach unit $units {
    set distance [expr {abs([dict get $lates [lindex $unit 3]] - $time)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Order one chain: first and last a unit on a leaf nearest the clock's mean
# late arrival, since both ends are on port paths; between them the leaves
# from the latest early arrival to the earliest, and the units of a leaf by
# nearest neighbor from where the chain stands. Only the step from the first
# unit and the step to the last may go to a later clock.
proc scan_order {units arrivals lates mean} {
  set head_index [scan_nearest_time $units $lates $mean]
  set head [lindex $units $head_index]
  set units [lreplace $units $head_index $head_index]
  set tail {}
  if {[llength $units]} {
    set tail_index [scan_nearest_time $units $lates $mean]
    set tail [lindex $units $tail_index]
    set units [lreplace $units $tail_index $tail_index]
  }
  set by_leaf {}
  foreach unit $units { dict lappend by_leaf [lindex $unit 3] $unit }
  set keyed [lmap leaf [dict keys $by_leaf] { list $leaf [dict get $arrivals $leaf] }]
  set ordered [lindex $head 2]
  lassign $head here_x here_y
  foreach item [lsort -real -decreasing -index 1 $keyed] {
    set left [dict get $by_leaf [lindex $item 0]]
    while {[llength $left]} {
      set best [scan_nearest $left $here_x $here_y]
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lassign $unit here_x here_y
      lappend ordered {*}[lindex $unit 2]
    }
  }
  if {[llength $tail]} { lappend ordered {*}[lindex $tail 2] }
  return $ordered
}

set chains {}
set chain 0
foreach region [scan_bisect [dict get $units clk] [expr {$chain_count - 1}] $leaf_center] {
  dict set chains $chain [scan_order $region $leaf_arrival $leaf_late [dict get $clock_late clk]]
  incr chain
}
dict set chains $register_chain [scan_order [dict get $units reg_clk] $leaf_arrival $leaf_late [dict get $clock_late reg_clk]]

# Check the lengths before anything is changed
set lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
set clk_lengths [lrange $lengths 0 [expr {$chain_count - 2}]]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {$spread > 3} { error "clk chains would differ by $spread flip-flops: $lengths" }
if {[tcl::mathop::+ {*}$lengths] != [dict size $flops]} { error "chains hold [tcl::mathop::+ {*}$lengths] of [dict size $flops] flip-flops" }

# Find where each chain leaves its scan_in port and reaches its scan_out port
# The ports keep their input and output buffers, so the chain is cut at the
# net that feeds the first scan input and at the pin that takes the last
# output.
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "chain $chain has no scan ports" }

  set net [$scan_in getNet]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { error "scan_in\[$chain\] fans out to [llength $loads] pins" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    if {![scan_is_buffer $inst]} { error "scan_in\[$chain\] passes through [[$inst getMaster] getName]" }
    set net [[$inst findITerm Y] getNet]
  }
  dict set heads $chain $net

  set sink $scan_out
  set net [$scan_out getNet]
  while 1 {
    set inst [[scan_driver $net] getInst]
    if {![scan_is_buffer $inst]} break
    set input [$inst findITerm A]
    set sink $input
    set net [$input getNet]
    if {[llength [scan_loads $net]] > 1} break
  }
  dict set tails $chain $sink
}

# Measure the chains as stitched and as they will be
proc scan_figures {pairs arrival} {
  set length 0.0
  set crossings 0
  set against 0
  foreach {from to} $pairs {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    set length [expr {$length + abs($from_x - $to_x) + abs($from_y - $to_y)}]
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} continue
    incr crossings
    if {[dict get $arrival $to] > [dict get $arrival $from]} { incr against }
  }
  return [list [expr {$length / [[ord::get_db_block] getDbUnitsPerMicron]}] $crossings $against]
}
set old_pairs {}
dict for {inst source} $old_predecessor {
  if {$source ne "port"} { lappend old_pairs $source $inst }
}
set new_pairs {}
dict for {chain members} $chains {
  for {set index 1} {$index < [llength $members]} {incr index} {
    lappend new_pairs [lindex $members [expr {$index - 1}]] [lindex $members $index]
  }
}
lassign [scan_figures $old_pairs $arrival] old_length old_crossings old_against
lassign [scan_figures $new_pairs $arrival] new_length new_crossings new_against

# Take every scan input off its net
dict for {register inst} $flops {
  [$inst findITerm SI] disconnect
}

# Restitch each chain from its head net to its tail pin
set report [open $::env(REPORTS_DIR)/scan_chains_cts.rpt w]
dict for {chain members} [lsort -integer -stride 2 $chains] {
  set previous [dict get $heads $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
    puts $report [format "%d %s %.1f" $chain [$inst getName] [dict get $arrival $inst]]
  }
  set tail [dict get $tails $chain]
  $tail disconnect
  $tail connect $previous
  puts [format "Scan chain %2d: %5d flip-flops, arrival %5.1f to %5.1f ps, late arrival of its ends %5.1f and %5.1f ps (mean %5.1f), ends on %s" \
    $chain [llength $members] \
    [dict get $arrival [lindex $members 0]] [dict get $arrival [lindex $members end]] \
    [dict get $late_arrival [lindex $members 0]] [dict get $late_arrival [lindex $members end]] \
    [dict get $clock_late [expr {$chain == $register_chain ? "reg_clk" : "clk"}]] [[lindex $members end] getName]]
}
close $report

# Remove the buffers that fed only scan inputs
set removed 0
set progress 1
while {$progress} {
  set progress 0
  dict for {name buffer} $old_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [scan_loads $output]] > 0} continue
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    dict unset old_buffers $name
    incr removed
    set progress 1
  }
}

puts [format "Scan restitch: %d leaf crossings, %d of them to a later arrival (placement order %d and %d)" \
  $new_crossings $new_against $old_crossings $old_against]
puts [format "Scan restitch: %.0f um of chain from flip-flop to flip-flop (placement order %.0f um), %d scan buffers removed" \
  $new_length $old_length $removed]
