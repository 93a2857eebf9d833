# Clock leaf split

# Measure the clock slew at TT of every register and SRAM clock pin
# The repair session holds the slow and fast corners only, so the TT views
# are read in a session of their own, on the same database and parasitics.
# Each line of the report holds the pin, its slew in ps and its net, by
# their database names.
proc measure_clock_slew {odb_file spef_file label} {
  set report_file $::env(OBJECTS_DIR)/5_4_clock_slew_$label.txt
  set script_file $::env(OBJECTS_DIR)/5_4_clock_slew.tcl
  set script [open $script_file w]
  if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
    puts $script "source $::env(PLATFORM_DIR)/liberty_suppressions.tcl"
  }
  foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    puts $script "read_liberty $library"
  }
  puts $script "read_db $odb_file"
  puts $script "read_sdc $::env(FLOW_FUNC_SDC)"
  puts $script "set_propagated_clock \[all_clocks\]"
  puts $script "read_spef $spef_file"
  puts $script "set report \[open $report_file w\]"
  puts $script {set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
foreach pin [concat [all_registers -clock_pins] $sram_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  puts $report [list [$iterm getName] [get_property $pin slew_max] [$net getName]]
}
close $report}
  close $script
  file delete -force $report_file
  puts "Measuring the clock slew at TT on $spef_file"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script_file >@ stdout 2>@ stderr

  set slews {}
  set stream [open $report_file]
  while {[gets $stream line] >= 0} {
    lassign $line pin slew net
    if {![string is double -strict $slew]} { error "unreadable clock slew in $report_file: $line" }
    lappend slews $pin $slew $net
  }
  close $stream
  if {[llength $slews] == 0} { error "no clock pins in $report_file" }

  set threshold $::env(POST_ROUTE_CLOCK_SLEW_SPLIT)
  set worst_pin ""
  set worst 0.0
  set over 0
  foreach {pin slew net} $slews {
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$slew > $threshold} { incr over }
  }
  puts [format "Clock slew at TT (%s): %d clock pins, worst %.1f ps at %s, %d over %.0f ps" \
    $label [expr {[llength $slews] / 3}] $worst $worst_pin $over $threshold]
  return $slews
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Plan a split of each clock net with a pin over the threshold
# Rounds of k-means seeded with the sinks nearest to and farthest from the
# driver divide the sinks into a near and a far group, and the far group moves
# to a new driver. Only a leaf driven by a single-input buffer, without a
# wiring rule, is split. A near group still over the threshold after its
# round is split again in the next round.
proc plan_clock_split {slews} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow_nets {}
  foreach {pin slew name} $slews {
    if {$slew <= $::env(POST_ROUTE_CLOCK_SLEW_SPLIT)} continue
    if {![dict exists $slow_nets $name] || $slew > [dict get $slow_nets $name]} { dict set slow_nets $name $slew }
  }

  set plan {}
  dict for {name slew} $slow_nets {
    set net [$block findNet $name]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[$net getSigType] ne "CLOCK" || [llength $drivers] != 1} {
      puts [format "Clock leaf %s (%.1f ps) is not a clock net with one driver, not split" $name $slew]
      continue
    }
    set driver [lindex $drivers 0]
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set inputs 0
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { incr inputs }
    }
    if {![string match BUF* [$master getName]] || $inputs != 1 || [$net getNonDefaultRule] ne "NULL"} {
      puts [format "Clock leaf %s (%.1f ps) is driven by %s, not split" $name $slew [$master getName]]
      continue
    }

    set origin [pin_center $driver]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks [list $iterm [pin_center $iterm]] }
    }
    if {[llength $sinks] < 2} {
      puts [format "Clock leaf %s (%.1f ps) has one sink, not split" $name $slew]
      continue
    }
    set by_distance [lsort -integer -index 1 [lmap sink $sinks { list [lindex $sink 1] [manhattan $origin [lindex $sink 1]] }]]
    set centers [list [lindex $by_distance 0 0] [lindex $by_distance end 0]]
    for {set round 0} {$round < 8} {incr round} {
      set groups {{} {}}
      foreach sink $sinks {
        set side [expr {[manhattan [lindex $centers 1] [lindex $sink 1]] < [manhattan [lindex $centers 0] [lindex $sink 1]]}]
        lset groups $side [concat [lindex $groups $side] [list $sink]]
      }
      for {set side 0} {$side < 2} {incr side} {
        set part [lindex $groups $side]
        if {[llength $part] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach sink $part {
          incr sum_x [lindex $sink 1 0]
          incr sum_y [lindex $sink 1 1]
        }
        lset centers $side [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
      }
    }
    lassign $groups near far
    if {[llength $near] == 0 || [llength $far] == 0} {
      puts [format "Clock leaf %s (%.1f ps) does not divide, not split" $name $slew]
      continue
    }
    lappend plan [list $name [lindex $centers 1] [lmap sink $far { [lindex $sink 0] getName }]]
    puts [format "Clock leaf %s: %.1f ps at TT, %s with %d sinks, %d move to a new leaf at (%.1f, %.1f)" \
      $name $slew [$master getName] [llength $sinks] [llength $far] \
      [expr {[lindex $centers 1 0] / double($dbu)}] [expr {[lindex $centers 1 1] / double($dbu)}]]
  }
  puts "Clock leaf split: [llength $plan] leaves to split"
  return $plan
}

# Add the planned leaves and return their cells and the pins of their nets
# A second buffer of the driver's master takes the same input and is placed at
# the middle of the far group, which moves to a new clock net. The clock
# network is held dont_touch, so each net and cell that the split edits is
# released for the edit and held again after it, with the new ones.
proc split_clock_leaves {} {
  set block [ord::get_db_block]
  set cells {}
  set changed {}
  set index 0
  foreach step $::clock_split_plan {
    lassign $step name center moved
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    set master [$buffer getMaster]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    while {[$block findInst clk_split_buf_$index] ne "NULL" || [$block findNet clk_split_$index] ne "NULL"} { incr index }

    set held {}
    foreach object [concat [list $net $input] [lmap pin $moved { [$block findITerm $pin] getInst }]] {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }

    set split_net [odb::dbNet_create $block clk_split_$index]
    $split_net setSigType CLOCK
    set split_buffer [odb::dbInst_create $block $master clk_split_buf_$index]
    $split_buffer setLocation [expr {[lindex $center 0] - [$master getWidth] / 2}] [expr {[lindex $center 1] - [$master getHeight] / 2}]
    $split_buffer setPlacementStatus PLACED
    foreach iterm [$split_buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $input }
      if {[$iterm isOutputSignal]} { $iterm connect $split_net }
    }
    foreach pin $moved {
      set iterm [$block findITerm $pin]
      $iterm disconnect
      $iterm connect $split_net
    }

    foreach {object hold} $held { $object setDoNotTouch $hold }
    $split_net setDoNotTouch 1
    $split_buffer setDoNotTouch 1
    dict set cells [$split_buffer getName] [$master getName]
    foreach edited [list $net $input $split_net] { dict set changed [$edited getName] $edited }
    puts "Clock leaf split: [llength $moved] sinks of $name moved to clk_split_$index"
    incr index
  }
  set ::clock_split_plan {}

  # Estimate the edited nets until they are routed
  set pins {}
  dict for {name net} $changed {
    dict set pins $name [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    est::estimate_parasitic_net [sta::find_net $name]
  }
  return [dict create cells $cells pins $pins]
}

# Latest rising arrival of clk at a pin at each corner, in ps, as a dict
proc clock_arrivals {pin} {
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $arrivals $corner] || $time > [dict get $arrivals $corner]} { dict set arrivals $corner $time }
  }
  $paths finish
  return $arrivals
}

# Plan a split of the clock nets whose routed wire makes a sink late
# The tree stage balances the sinks on wires estimated from placement. Once
# routed, a clock net that the global router takes around a macro reaches
# one of its loads far later than planned: in run grade_1ghz_2 the branch
# net clk_branch_25_0 went 67 um north along the macro of data way 12 and
# back down on M7 to a leaf 24 um from its driver, 83 ps of wire at SS, and
# made its sink the latest by 45 ps (381.7 ps, limit 350 ps).
#
# At each corner, every sink later than the insertion limit, or than the
# earliest sink plus the skew limit, each less the margin, is traced up its
# drivers. The stage with the most wire delay on the way, from a driver's
# output to its load's input, is taken if it reads more than
# POST_ROUTE_CLOCK_DETOUR_WIRE ps and its net is a buffer's with other loads:
# that load moves to a second buffer of the driver's master, with the same
# input, placed at the load, as the leaf split does. The new net is a few
# microns long, and the input net reaches the new buffer by its own route.
proc plan_clock_detours {planned} {
  set plan {}
  set threshold $::env(POST_ROUTE_CLOCK_DETOUR_WIRE)
  if {$threshold <= 0} { return $plan }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin $::env(POST_ROUTE_CLOCK_DETOUR_MARGIN)

  set sinks [all_registers -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
    lappend sinks $pin
  }
  sta::worst_slack_cmd max
  set arrivals {}
  set sink_pins {}
  foreach pin $sinks {
    dict set sink_pins [get_full_name $pin] $pin
    dict for {corner time} [clock_arrivals $pin] { dict set arrivals $corner [get_full_name $pin] $time }
  }
  if {[dict size $arrivals] == 0} { error "no arrival of clk at a clock sink" }

  set moves {}
  dict for {corner times} $arrivals {
    set earliest [tcl::mathfunc::min {*}[dict values $times]]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set bound [expr {min($::env(POST_ROUTE_CLOCK_INSERTION) - $margin, $earliest + $::env(POST_ROUTE_CLOCK_SKEW) - $margin)}]
    set late [dict filter $times script {name time} { expr {$time > $bound} }]
    puts [format "Clock detours (%s): sinks %.1f to %.1f ps, %d later than %.1f ps" $corner $earliest $latest [dict size $late] $bound]
    dict for {name time} $late {
      # Trace the sink up its drivers, buffers by A and clock gates by CLK
      set load [dict get $sink_pins $name]
      set worst {}
      for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $load] -filter "direction == output"] {
          set driver $candidate
        }
        if {$driver eq ""} break
        set wire [expr {[dict get [clock_arrivals $load] $corner] - [dict get [clock_arrivals $driver] $corner]}]
        if {$worst eq "" || $wire > [lindex $worst 0]} { set worst [list $wire $load $driver] }
        set next ""
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          if {[get_name $input] in {A CLK}} { set next $input }
        }
        if {$next eq ""} break
        set load $next
      }
      if {$worst eq ""} {
        puts [format "Clock detours: sink %s (%.1f ps) has no driver, left" $name $time]
        continue
      }
      lassign $worst wire load driver
      if {$wire <= $threshold} {
        puts [format "Clock detours: sink %s (%.1f ps at %s), its most wire %.1f ps into %s, left" $name $time $corner $wire [get_full_name $load]]
        continue
      }
      set net [[sta::sta_to_db_pin $driver] getNet]
      set buffer [[sta::sta_to_db_pin $driver] getInst]
      set inputs [llength [lsearch -all -inline -not [lmap iterm [$buffer getITerms] { $iterm isInputSignal }] 0]]
      set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
      if {[$net getSigType] ne "CLOCK" || ![string match BUF* [[$buffer getMaster] getName]] || $inputs != 1 ||
          [$net getNonDefaultRule] ne "NULL" || $loads < 2 || [$net getName] in $planned} {
        puts [format "Clock detours: sink %s (%.1f ps at %s), %.1f ps of wire on %s, not a buffer's clock net with other loads, left" \
          $name $time $corner $wire [$net getName]]
        continue
      }
      set iterm [sta::sta_to_db_pin $load]
      if {![dict exists $moves [$net getName] [$iterm getName]]} {
        puts [format "Clock detours: sink %s (%.1f ps at %s): %.1f ps of wire on %s into %s, which moves to a buffer of its own" \
          $name $time $corner $wire [$net getName] [$iterm getName]]
      }
      dict set moves [$net getName] [$iterm getName] [pin_center $iterm]
    }
  }

  dict for {name loads} $moves {
    set sum_x 0
    set sum_y 0
    dict for {pin center} $loads {
      incr sum_x [lindex $center 0]
      incr sum_y [lindex $center 1]
    }
    set center [list [expr {$sum_x / [dict size $loads]}] [expr {$sum_y / [dict size $loads]}]]
    lappend plan [list $name $center [dict keys $loads]]
    puts [format "Clock detours: %d loads of %s to a new buffer at (%.1f, %.1f)" [dict size $loads] $name \
      [expr {[lindex $center 0] / double($dbu)}] [expr {[lindex $center 1] / double($dbu)}]]
  }
  puts "Clock detours: [llength $plan] nets to split"
  return $plan
}
