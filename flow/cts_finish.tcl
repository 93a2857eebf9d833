# Clock tree completion

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Return 1 if the net reaches the clk port through buffers and inverters only
proc on_free_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Take out the buffer between each tap and its quadrant's register tree
# The buffer gives the tree builder a net of its own to build on, but the
# tree builder moves it to the root of the tree that it builds, beside that
# tree's own root buffer (41 um from the tap in the north-west quadrant). It
# then drives 3 fF of pin and adds a stage of 25 to 29 ps at SS to every
# register of the quadrant, which were the latest sinks of the routed tree
# (356 ps in run spare_islands). Its loads move onto the tap's net, whose wire
# already ran to the buffer.
foreach quadrant {south_west north_west south_east north_east} {
  set buffer [$block findInst clk_registers_buf_$quadrant]
  if {$buffer eq "NULL"} { error "clk_registers_buf_$quadrant not found" }
  set tap_net [[$buffer findITerm A] getNet]
  set register_net [[$buffer findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$register_net getITerms] [$buffer findITerm Y]]
  if {[llength $loads] == 0} { error "clk_registers_$quadrant has no load" }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $register_net
  puts "Clock tree: clk_registers_buf_$quadrant taken out, [llength $loads] loads moved onto [$tap_net getName]"
}

# Stand each clock gate beside its tree
# The tree builder builds a gate's tree at the middle of its registers, where
# cts_prepare.tcl moved the gate, and the legalizer then moves both. Where the
# registers stand on both sides of a macro, that middle lies on the macro: in
# release check release_1_1_1c, pseudo-LRU set 20's tree went into the pin
# channel west of data way 12 and its gate into the one east of it, 22.8 um
# from the tree's first buffer, with the gate's driver on the west side. Its
# clock crossed the macro twice before the tree, routed 57.6 ps later than on
# placement parasitics, and its latest register was 86 ps after the mean at
# SS. Every other gate stood within 6 um of its first load. A gate farther
# than CLOCK_GATE_REACH (um) from every load of its output is set just beside
# the nearest one, in the same row, held there while the cells around it are
# legalized, and then released.
set gate_reach [expr {round($::env(CLOCK_GATE_REACH) * [$block getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc box_is_free {block box skip} {
  foreach inst [$block getInsts] {
    if {$inst eq $skip} continue
    set status [$inst getPlacementStatus]
    if {![[$inst getMaster] isBlock] && $status ni {FIRM LOCKED COVER}} continue
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}
set held_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  lassign [$inst getLocation] gate_x gate_y
  set nearest ""
  set nearest_distance 1e18
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest [$iterm getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq "" || $nearest_distance <= $gate_reach} continue
  set load_box [$nearest getBBox]
  set width [[$inst getMaster] getWidth]
  set height [expr {[$load_box yMax] - [$load_box yMin]}]
  set placed 0
  foreach x [list [expr {[$load_box xMin] - $width - 2 * $site_width}] [expr {[$load_box xMax] + 2 * $site_width}]] {
    set box [odb::Rect]
    $box init [expr {$x - $site_width}] [$load_box yMin] [expr {$x + $width + $site_width}] [expr {[$load_box yMin] + $height}]
    if {![box_is_free $block $box $inst]} continue
    $inst setOrient [$nearest getOrient]
    $inst setLocation $x [$load_box yMin]
    $inst setPlacementStatus FIRM
    lappend held_gates $inst
    set placed 1
    break
  }
  if {!$placed} { error "[$inst getName]: no free place beside [$nearest getName]" }
  puts [format "Clock tree: %s moved %.1f um, beside %s" [$inst getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}] [$nearest getName]]
}
if {[llength $held_gates] > 0} {
  detailed_placement
  foreach inst $held_gates {
    $inst setPlacementStatus PLACED
  }
}
puts "Clock tree: [llength $held_gates] clock gates moved beside their trees"

# Find the leaf buffers of the ungated register tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers == 0 || ![on_free_clock $net]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y $registers]
}
if {[llength $leaves] == 0} { error "no leaf buffer of the clk register tree found" }
puts "Clock tree: [llength $leaves] leaf buffers drive ungated registers"

# Hang each spare flip-flop on the nearest leaf of four sinks or more
# A net of fewer registers can be a branch above the leaves, which the tree
# builder left with a register or two. Only the islands of the center band
# hold a flip-flop, and there a free leaf is near.
foreach name $::spare_clock_pins {
  set inst [$block findInst $name]
  lassign [$inst getLocation] spare_x spare_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y registers
    if {$registers < 4} continue
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  puts [format "  %-20s on %-48s %5.1f um from its buffer" $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "Clock tree: [llength $::spare_clock_pins] spare flip-flops hung on their nearest leaves"

# Give each SRAM clock pin a buffer beside the nearest leaf
# The pin takes 25 fF, as much as a whole leaf of registers, so it gets its
# own buffer, placed just outside the macro edge that holds the pin. The
# buffers of the pins whose nearest leaves share an input net hang on a
# branch buffer of their own, which stands beside that net's driver and is
# fed from the driver's input, so that it is a sibling of the driver. Fed
# from the leaf input itself, the three tag banks of the north-west quadrant
# hung 45 to 60 um off a branch of 15 loads and 130 um of wire; at global
# route its far end slewed at 153 ps, the stage to the SRAM pin took 85 ps,
# and the pin of u_tag_bank[3] became the latest sink of the tree (355.5 ps
# at global route, 360.4 ps routed, against 334 ps on placement parasitics).
set dbu [$block getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
if {$sram_master eq "NULL"} { error "$::env(CLOCK_SRAM_BUFFER) not found" }
set branch_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_BRANCH_CELL)]
if {$branch_master eq "NULL"} { error "$::env(CLOCK_SRAM_BRANCH_CELL) not found" }
set sram_feeds [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} { error "$inst_name/$pin_name has no shape" }
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_input [[[[driver_of $best] getInst] findITerm A] getNet]
  set box [$macro getBBox]
  set outside [expr {round(1.5 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $outside - [$sram_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $outside}]
  }
  dict lappend sram_feeds [$leaf_input getName] [list $iterm $x $pin_y]
  puts [format "  %-36s beside %-28s %6.1f um away" $inst_name [$best getName] [expr {$best_distance / double($dbu)}]]
}
set index 0
set branch_index 0
dict for {feed_name members} $sram_feeds {
  set feed [$block findNet $feed_name]
  set feed_driver [[driver_of $feed] getInst]
  set feed_input [$feed_driver findITerm A]
  if {$feed_input eq "NULL" || [$feed_input getNet] eq "NULL"} { error "[$feed_driver getName] has no input net" }
  set branch [odb::dbInst_create $block $branch_master clk_sram_branch_buf_$branch_index]
  lassign [$feed_driver getLocation] driver_x driver_y
  $branch setLocation $driver_x $driver_y
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clk_sram_branch_$branch_index]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect [$feed_input getNet]
  [$branch findITerm Y] connect $branch_net
  puts [format "  clk_sram_branch_buf_%d beside %s feeds %d SRAM buffers" $branch_index [$feed_driver getName] [llength $members]]
  foreach member $members {
    lassign $member iterm x y
    set buffer [odb::dbInst_create $block $sram_master clk_sram_buf_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clk_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    incr index
  }
  incr branch_index
}

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
estimate_parasitics -placement

# Return {net latest} for every net that drives sinks of clk, with the
# latest rising arrival of clk on it at the slow corner. The spare
# flip-flops are left out, so that they neither set the latest arrival nor
# get delay buffers of their own.
proc clock_leaf_arrivals {} {
  sta::worst_slack_cmd max
  set pins [all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
    lappend pins $pin
  }
  set leaves {}
  foreach pin $pins {
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} continue
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} continue
      set net [$pin net]
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $leaves $net] || $time > [dict get $leaves $net]} {
        dict set leaves $net $time
      }
    }
    $paths finish
  }
  return $leaves
}

# Delay the leaves that end early
# The tree builder balances neither the gated trees against the free
# registers nor the SRAM buffers against either. Every leaf whose sinks all
# arrive more than the skew goal ahead of the latest sink at the slow corner
# gets one more buffer ahead of its sinks, for a few rounds. Where the net
# also feeds buffers or gates, only its sinks go behind the new buffer: with
# every load moved, a leaf input that also fed an SRAM buffer took the SRAM
# later each round, and the latest arrival rose from 351 to 395 ps.
# The leaves of the way_hit registers are delayed only when they arrive
# more than their own goal early. The way select runs from these registers
# to the response registers across the band, the longest register path of
# the block, so they launch early as far as the skew limit allows.
# The leaves of the registers that the way select feeds (CLOCK_LATE_SINKS,
# the response registers behind u_rsp_gate) are also delayed while they
# arrive ahead of the latest way_hit leaf, so that the clock does not work
# against that path. In release 1.0 its worst path was launched at 306 ps
# and captured at 240 ps, 66 ps against it.
set skew_goal $::env(CLOCK_SKEW_GOAL)
set delay_cell $::env(CLOCK_DELAY_CELL)
proc leaf_goal {net} {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match $::env(CLOCK_EARLY_SINKS) [get_full_name [get_cells -of_objects $pin]]]} { return $::env(CLOCK_EARLY_GOAL) }
  }
  return $::env(CLOCK_SKEW_GOAL)
}
proc leaf_matches {net pattern} {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} { return 1 }
  }
  return 0
}
set delayed 0
set delayed_late 0

for {set round 1} {$round <= 3} {incr round} {
  set leaves [clock_leaf_arrivals]
  if {[dict size $leaves] == 0} { error "no sink of clk has an arrival at the slow corner" }
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set earliest [tcl::mathfunc::min {*}[dict values $leaves]]
  set reference 0.0
  dict for {net time} $leaves {
    if {[leaf_matches $net $::env(CLOCK_EARLY_SINKS)]} { set reference [expr {max($reference, $time)}] }
  }
  set early {}
  set late_count 0
  dict for {net time} $leaves {
    if {$time < $latest - [leaf_goal $net]} {
      lappend early $net
    } elseif {$time < $reference && [leaf_matches $net $::env(CLOCK_LATE_SINKS)]} {
      lappend early $net
      incr late_count
    }
  }
  incr delayed_late $late_count
  puts [format "Clock balance round %d: leaves from %.1f to %.1f ps, %d more than %.0f ps early, %d ahead of the latest way_hit leaf (%.1f ps)" \
    $round $earliest $latest [expr {[llength $early] - $late_count}] $skew_goal $late_count $reference]
  if {[llength $early] == 0} break
  foreach net $early {
    set sinks {}
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach pin $loads {
      if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] ||
          [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend sinks $pin }
    }
    if {[llength $sinks] == [llength $loads]} {
      insert_buffer -net $net -buffer_cell $delay_cell -buffer_name clk_delay_buf -net_name clk_delay
    } else {
      insert_buffer -net $net -load_pins $sinks -buffer_cell $delay_cell -buffer_name clk_delay_buf -net_name clk_delay
    }
    incr delayed
  }
  estimate_parasitics -placement
}
puts "Clock balance: $delayed delay buffers on early leaves, $delayed_late of them on leaves of $::env(CLOCK_LATE_SINKS)"

# Delay the capture leaves of the worst paths
# A register path whose capture leaf arrives ahead of its launch leaf loses
# that lead from its slack (57 ps on the page walk of the 1 GHz grade's
# first tree). For CLOCK_CAPTURE_ROUNDS rounds, each leaf that captures a
# path within CLOCK_CAPTURE_MARGIN ps of failing, earlier than the path's
# launch leaf, gets one more delay buffer ahead of its registers, if the
# paths that its registers launch keep that margin plus the buffer's delay
# and the leaf stays no later than the latest sink, so that the insertion
# delay and the skew over all sinks do not grow. Clock gates, SRAMs and
# spare flip-flops are left as they are.
set capture_rounds [expr {[info exists ::env(CLOCK_CAPTURE_ROUNDS)] ? $::env(CLOCK_CAPTURE_ROUNDS) : 0}]
set capture_delayed 0
proc leaf_of {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $pin] != 1} { return "" }
  return [get_full_name [get_nets -of_objects $pin]]
}
for {set round 1} {$round <= $capture_rounds} {incr round} {
  set leaves {}
  dict for {net time} [clock_leaf_arrivals] { dict set leaves [get_full_name $net] $time }
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set margin $::env(CLOCK_CAPTURE_MARGIN)
  set step $::env(CLOCK_CAPTURE_STEP)
  set chosen {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -slack_max $margin] {
    set capture [get_cells -of_objects [get_property $path endpoint]]
    set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $launch] != 1 || ![string match SDFH* [get_property $capture ref_name]]
        || [string match spare_* [get_full_name $capture]]} continue
    set capture_leaf [leaf_of $capture]
    set launch_leaf [leaf_of $launch]
    if {$capture_leaf eq "" || $launch_leaf eq "" || ![dict exists $leaves $capture_leaf] || ![dict exists $leaves $launch_leaf]} continue
    set capture_time [dict get $leaves $capture_leaf]
    if {$capture_time >= [dict get $leaves $launch_leaf] || $capture_time + $step > $latest} continue
    dict set chosen $capture_leaf 1
  }
  unset -nocomplain path
  # Judge every leaf before the first edit, because an edit frees the
  # timer's paths that a later query would still hold
  set delayable {}
  foreach name [dict keys $chosen] {
    set registers [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == input"]]
    if {[llength [lsearch -all -inline -not [lmap cell $registers {get_property $cell ref_name}] SDFH*]] > 0} continue
    set slack 1e9
    foreach path [find_timing_paths -from $registers -path_delay max -corner slow -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    if {$slack >= $margin + $step} { lappend delayable $name }
  }
  unset -nocomplain path
  set count 0
  foreach name $delayable {
    insert_buffer -net [get_nets $name] -buffer_cell $delay_cell -buffer_name clk_capture_buf -net_name clk_capture
    incr count
  }
  incr capture_delayed $count
  puts "Capture leaves round $round: [dict size $chosen] leaves capture paths within $margin ps, $count delayed"
  if {$count == 0} break
  estimate_parasitics -placement
}
if {$capture_rounds > 0} { puts "Capture leaves: $capture_delayed delay buffers" }
report_clock_skew -setup
report_clock_latency

# Restitch the scan chains along the built tree
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
