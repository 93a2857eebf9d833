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
