# Post-route repair, one round's edit

# The first round starts from the router's database, each later one from
# the route of the round before. flow/route_repair.tcl runs this script once
# a round, and routes what it writes in sessions of their own.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(REPAIR_ROUND)
set state $::env(RESULTS_DIR)/5_4_route_repair
set input [expr {$round == 1 ? "5_route_base" : "5_4_route_repair"}]
load_design $input.odb 5_route_base.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Extract the parasitics of a written database
# Extraction runs in a session of its own on the written file, because
# extract_parasitics drops the router's patch shapes from the database that
# it reads, and this session goes on to write the routed result.
proc extract {odb_file label} {
  set spef_file $::env(RESULTS_DIR)/5_4_route_repair_$label.spef
  set script_file $::env(OBJECTS_DIR)/5_4_route_repair_extract.tcl
  set script [open $script_file w]
  puts $script "read_db $odb_file"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef_file"
  close $script
  file delete -force $spef_file
  puts "Extracting $odb_file"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script_file >@ stdout 2>@ stderr
  return $spef_file
}

proc read_parasitics {spef_file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

# Run a repair command, holding back each net that it cannot rebuild
# On some nets the global routes that the router rebuilds from the detailed
# wires reach only part of the pins, and buffering there stops the repair
# with RSZ-0074. A net with a load on a held clock gate (the scan enable of
# a clock gate) stops it with RSZ-3006. Such a net is set dont_touch and the
# repair run again.
proc repair_held {command args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {$command {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $log -> name] &&
        ![regexp {RSZ-3006[^\n]*for net (\S+)} $log -> name]} { error $message }
    if {$attempt > $::env(POST_ROUTE_REPAIR_RETRIES)} { error "repair stopped $attempt times on RSZ-0074 or RSZ-3006" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of RSZ-0074 not found" }
    $net setDoNotTouch 1
    lappend ::held_nets $net
    puts "Repair stopped on net $name, which is now held"
  }
}

proc repair {args} { repair_held repair_timing {*}$args }

# Print setup at the slow corner, hold at the fast corner and the pins
# over Liberty's slew and capacitance limits at any corner
proc report_round {label} {
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set setup_count [sta::endpoint_violation_count max]
  set hold_wns [sta::worst_slack -min]
  set hold_count [sta::endpoint_violation_count min]
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  puts [format "Round %-22s setup WNS %7.1f ps  TNS %9.1f ps  %4d endpoints   hold WNS %6.1f ps  %4d endpoints   slew %3d pins  cap %3d pins" \
    $label $setup_wns $setup_tns $setup_count $hold_wns $hold_count $slew_count $cap_count]
  return [list $setup_wns $hold_wns [expr {$slew_count + $cap_count}]]
}

# Check that the clock network stayed as built, apart from the leaf split
# Every clock cell keeps its master and every clock net its pins, and no
# clock net is added or removed. The cells that the split added and the pins
# of the nets that it edited are taken as the split left them.
proc check_clock_network {clock_cells clock_pins split} {
  set block [ord::get_db_block]
  set cells [dict merge $clock_cells [dict get $split cells]]
  set pins [dict merge $clock_pins [dict get $split pins]]
  dict for {name master} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "clock cell $name was changed" }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    if {![dict exists $pins $name]} { error "clock net $name was added" }
    if {[lsort [lmap iterm [$net getITerms] { $iterm getName }]] ne [dict get $pins $name]} {
      error "pins of clock net $name were changed"
    }
    dict set nets $name 1
  }
  dict for {name net_pins} $pins {
    if {![dict exists $nets $name]} { error "clock net $name was removed" }
  }
}

# Whether two masters share their outline, every pin shape and obstruction on
# the routing and cut layers. A threshold-voltage swap keeps the layout of its
# cell in the kit apart from the implant layers, so the swapped cell keeps its
# place and the wires of its nets stay. With those nets cleared too, the
# incremental route of route_mouth rerouted 256 nets, high-fanout select nets
# among them, and stopped at 250 markers.
proc same_footprint {old_name new_master} {
  set old_master [[ord::get_db] findMaster $old_name]
  if {$old_master eq "NULL"} { return 0 }
  if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} { return 0 }
  foreach master [list $old_master $new_master] {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
      lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend footprints [lsort $shapes]
  }
  return [expr {[lindex $footprints 0] eq [lindex $footprints 1]}]
}

# Give the loads that read over the slew limit on extraction a buffer of
# their own, on the net that reaches them
# The repair's buffering plans on its own estimate of the wires, which reads
# a long net into a pin channel well under the limit. On route_mouth a BUFx16f
# drove 69 select inputs from the band down to 42 um into a channel, and its
# 29 farthest inputs read 397 ps on extraction, through 190 ps of wire delay,
# while the repair's estimate read none over the limit in two rounds.
proc buffer_slow_loads {cell label} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set loads {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $report] {
    set object [get_pins -quiet $pin]
    if {[llength $object] != 1 || [get_property $object direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] != 1} continue
    dict lappend loads [get_full_name $net] $object
  }
  set count 0
  dict for {net pins} $loads {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} { error "no database pin for [get_full_name $pin]" }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    # Stand the buffer halfway between the driver and the loads' center, which
    # splits the wire to them in two
    set driver_x [expr {$sum_x / [llength $pins]}]
    set driver_y [expr {$sum_y / [llength $pins]}]
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] driver_x driver_y }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set center [list [expr {($sum_x / [llength $pins] + $driver_x) / 2.0 / $dbu}] [expr {($sum_y / [llength $pins] + $driver_y) / 2.0 / $dbu}]]
    # A held load cell (a clock gate, whose enable or test enable is read
    # over the limit) or a held net refuses a buffer (RSZ-3017 in the 1 GHz
    # grade's second round of run release_1_2b, on the SE pin of
    # u_way_select.g_capture[5].u_gate.u_icg at 349.8 ps). The buffer goes on
    # the data side of the gate, so the hold is lifted for the insertion
    # alone and put back: the gate stays where it is, on its clock net.
    set released {}
    set db_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {[$db_net isDoNotTouch]} { $db_net setDoNotTouch 0; lappend released $db_net }
    foreach pin $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; lappend released $inst }
    }
    insert_buffer -net $net -buffer_cell $cell -load_pins $pins -location $center \
      -buffer_name slow_loads_buf -net_name slow_loads
    foreach object $released { $object setDoNotTouch 1 }
    if {[llength $released] > 0} { puts "$label: held for the buffer of $net and held again: [lmap object $released { $object getName }]" }
    puts [format "$label: %d loads of %s over the slew limit, buffered at (%.1f, %.1f)" [llength $pins] $net {*}$center]
    incr count
  }
  return $count
}

# Buffer the longest wire of each path that the repair left failing
# The repair sizes, swaps threshold voltages and buffers on its estimate, but
# put no repeater on a net of one load: in the 1 GHz grade of run
# release_1_2c, the page-number walk into u_pn_cache.line_index_q[1] stayed
# at -3.6 ps through three rounds, its last stage an OA31x2 (SLVT, the
# largest size) driving one D pin 85 um away, 50.5 ps of wire delay and
# 204 ps of slew at the pin, which took 45 ps of setup time. Each failing
# endpoint's path is walked from pin to pin; its wire arc of most delay, if
# over the threshold in ps, gets a buffer halfway between the driver and
# that load. Held nets and cells, clock nets among them, are left.
proc buffer_long_wires {cell threshold label} {
  set corner [lindex $::env(CORNERS) 0]
  set wires {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack -corner $corner] {
    set previous ""
    set worst ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        lassign $previous previous_pin previous_arrival
        set iterm [sta::sta_to_db_pin $pin]
        set driver [sta::sta_to_db_pin $previous_pin]
        if {$iterm ne "NULL" && $driver ne "NULL" && [$driver isOutputSignal] && [$iterm isInputSignal] &&
            [$iterm getNet] eq [$driver getNet]} {
          set delay [expr {$arrival - $previous_arrival}]
          if {$worst eq "" || $delay > [lindex $worst 0]} { set worst [list $delay $pin $iterm $driver] }
        }
      }
      set previous [list $pin $arrival]
    }
    if {$worst eq ""} continue
    lassign $worst delay pin iterm driver
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$delay <= $threshold} {
      puts [format "%s: %s at %.1f ps, its longest wire %.1f ps into %s, left" $label $endpoint [get_property $path_end slack] $delay [get_full_name $pin]]
      continue
    }
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      puts [format "%s: %s at %.1f ps, %.1f ps of wire on held net %s, left" $label $endpoint [get_property $path_end slack] $delay [$net getName]]
      continue
    }
    if {[dict exists $wires [$iterm getName]]} continue
    dict set wires [$iterm getName] [list $pin $driver $delay $endpoint [get_property $path_end slack]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  dict for {name wire} $wires {
    lassign $wire pin driver delay endpoint slack
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set center [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]]
    set net [get_nets -of_objects $pin]
    insert_buffer -net $net -buffer_cell $cell -load_pins [list $pin] -location $center \
      -buffer_name long_wire_buf -net_name long_wire
    puts [format "%s: %s at %.1f ps, %.1f ps of wire on %s into %s, buffered at (%.1f, %.1f)" \
      $label $endpoint $slack $delay [get_full_name $net] $name {*}$center]
    incr count
  }
  return $count
}

# Logic cells around the markers that the detailed route left
# The route's report gives each marker's box. Every placed cell within the
# margin of a marker is returned, apart from the clock network's cells,
# which stay where the tree put them.
proc cells_near_markers {report margin clock_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  if {![file exists $report]} { error "no detailed route report at $report" }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
  }
  close $file
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set bb [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bb xMax] > $x0 && [$bb xMin] < $x1 && [$bb yMax] > $y0 && [$bb yMin] < $y1} {
        lappend cells $inst
        break
      }
    }
  }
  puts "Markers of [file tail $report]: [llength $boxes], [llength $cells] logic cells within $margin um"
  return $cells
}

# Record the worst setup paths at the slow corner as the round's estimate
# reads them: each endpoint with its slack and the arrival at every pin
proc record_estimate {state} {
  set stream [open ${state}_estimate.txt w]
  set corner [lindex $::env(CORNERS) 0]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -corner $corner] {
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    puts $stream [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $points]
  }
  close $stream
}

# Compare the recorded estimate with the extraction of the route
# Each path's loss of slack is split into its launch clock, its data path
# and the rest (the capture clock and the setup time). The data path's
# change is charged stage by stage, from one pin to the next, to the net of
# the second pin, where both pins lie on the path in both timings: a cell arc
# through the load on its output, a wire arc through the wire. The nets are
# sorted into those that the round cleared, those that the router routed
# again without being asked, and the rest.
proc compare_estimate {state spef_file} {
  if {![file exists ${state}_estimate.txt]} { error "no estimate of the round before in ${state}_estimate.txt" }
  set kinds {}
  foreach {file kind} [list ${state}_changed.txt cleared ${state}_route_moved.txt moved] {
    if {![file exists $file]} { error "no list of $kind nets in $file" }
    set stream [open $file]
    foreach name [split [string trim [read $stream]] "\n"] {
      if {$name ne "" && ![dict exists $kinds $name]} { dict set kinds $name $kind }
    }
    close $stream
  }
  set corner [lindex $::env(CORNERS) 0]
  set sums {launch 0.0 data 0.0 capture 0.0 cleared 0.0 moved 0.0 kept 0.0 unmatched 0.0}
  set nets {}
  set worst_estimate 1e9
  set worst_extracted 1e9
  set rows {}
  set stream [open ${state}_estimate.txt]
  while {[gets $stream line] >= 0} {
    lassign $line endpoint estimate points
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $endpoint] }
    if {[llength $pin] == 0} continue
    set path_end [lindex [find_timing_paths -path_delay max -to $pin -corner $corner] 0]
    if {$path_end eq ""} continue
    set extracted [get_property $path_end slack]
    if {$estimate > 500 || $extracted > 500} continue
    set worst_estimate [expr {min($worst_estimate, $estimate)}]
    set worst_extracted [expr {min($worst_extracted, $extracted)}]
    set arrivals {}
    set first ""
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {$first eq ""} { set first [list $name [get_property $point arrival]] }
      dict set arrivals $name [get_property $point arrival]
      set last [get_property $point arrival]
    }
    set launch [expr {[lindex $first 1] - [lindex $points 1]}]
    set data [expr {($last - [lindex $first 1]) - ([lindex $points end] - [lindex $points 1])}]
    set loss [expr {$estimate - $extracted}]
    dict set sums launch [expr {[dict get $sums launch] + $launch}]
    dict set sums data [expr {[dict get $sums data] + $data}]
    dict set sums capture [expr {[dict get $sums capture] + $loss - $launch - $data}]
    set charged 0.0
    set previous ""
    foreach {name arrival} $points {
      if {$previous ne "" && [dict exists $arrivals $name] && [dict exists $arrivals [lindex $previous 0]]} {
        set change [expr {([dict get $arrivals $name] - [dict get $arrivals [lindex $previous 0]]) - ($arrival - [lindex $previous 1])}]
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        set net_name [expr {[llength $net] == 1 ? [get_full_name $net] : $name}]
        set kind [expr {[dict exists $kinds $net_name] ? [dict get $kinds $net_name] : "kept"}]
        dict set sums $kind [expr {[dict get $sums $kind] + $change}]
        dict set nets $net_name [list $kind [expr {max($change, [expr {[dict exists $nets $net_name] ? [lindex [dict get $nets $net_name] 1] : -1e9}])}]]
        set charged [expr {$charged + $change}]
      }
      set previous [list $name $arrival]
    }
    dict set sums unmatched [expr {[dict get $sums unmatched] + $data - $charged}]
    lappend rows [list $endpoint $estimate $extracted $launch $data [expr {$loss - $launch - $data}]]
  }
  close $stream
  if {[llength $rows] == 0} { error "none of the recorded endpoints could be timed again" }
  puts [format "Estimate against extraction: %d paths, worst slack %.1f ps estimated, %.1f ps extracted" \
    [llength $rows] $worst_estimate $worst_extracted]
  puts [format "  slack lost over the paths: %.1f ps in launch clocks, %.1f ps in data paths, %.1f ps in capture clocks and setup" \
    [dict get $sums launch] [dict get $sums data] [dict get $sums capture]]
  puts [format "  data path delay added: %.1f ps on cleared nets, %.1f ps on nets the router moved, %.1f ps on kept nets, %.1f ps on stages not in both timings" \
    [dict get $sums cleared] [dict get $sums moved] [dict get $sums kept] [dict get $sums unmatched]]
  foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 9] {
    puts [format "  %-50s %7.1f ps estimated %7.1f extracted, launch %+6.1f data %+6.1f capture %+6.1f" {*}$row]
  }
  foreach item [lrange [lsort -real -decreasing -index 1 [lmap {name value} $nets { list $name {*}[lreverse $value] }]] 0 9] {
    lassign $item name change kind
    puts [format "  net %-46s %+6.1f ps on one stage (%s)" $name $change $kind]
  }
}

# Time the round's input on its own extracted parasitics
# The port delays count from the mean clock arrival, so the constraints are
# read again once the clock nets carry extracted parasitics. Their output
# loads then need the parasitics read once more to be timed.
set previous [expr {$round - 1}]
set spef_file [extract $::env(RESULTS_DIR)/$input.odb [expr {$round == 1 ? "base" : "round$previous"}]]
read_parasitics $spef_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef_file
lassign [report_round "$previous (routed)"] setup_wns hold_wns electrical_count
if {$electrical_count > 0} { report_check_types -max_slew -max_capacitance -violators }
if {$round > 1} {
  if {[file exists ${state}_route_full]} { puts "Round $previous routed every net again from the guides" }
  compare_estimate $state $spef_file
  foreach file [glob -nocomplain ${state}_route_*] { file delete $file }
}

# Keep the clock network as built
# The first round holds every clock net and its driver, and records them
# with their pins. Later rounds find them held in the database.
if {$round == 1} {
  set clock_cells {}
  set clock_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    dict set clock_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        dict set clock_cells [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  set clock_split {cells {} pins {}}
  foreach file [glob -nocomplain ${state}_route_* ${state}_held.txt ${state}_clock.tcl ${state}_estimate.txt ${state}_changed.txt ${state}_done] {
    file delete $file
  }
} else {
  source ${state}_clock.tcl
}
puts "Clock network: [dict size $clock_cells] cells held, [dict size [dict get $clock_split cells]] added by the leaf split"

# Take the trunk rule off the clock pin's own net
# The rule's triple width on M7 joined the pin shape in the die corner in a
# shape that the detailed router flags as Rect Only. The net runs a few
# microns to the pin buffer, so it is routed again at the default width.
set pin_net [[$block findBTerm clk] getNet]
set pin_net_reroute [expr {$round == 1 && [$pin_net getNonDefaultRule] ne "NULL"}]
if {$pin_net_reroute} {
  $pin_net setNonDefaultRule NULL
  puts "Clock pin net [$pin_net getName]: trunk rule taken off, to be routed again"
}

# Choose the clock leaves to split on their slew at TT
source $::env(FLOW_SCRIPTS)/clock_leaf_split.tcl
set ::clock_split_plan [plan_clock_split [measure_clock_slew $::env(RESULTS_DIR)/$input.odb $spef_file round$previous]]
# and the clock nets whose routed wire makes a sink late, by the same split
set ::clock_split_plan [concat $::clock_split_plan [plan_clock_detours [lmap step $::clock_split_plan { lindex $step 0 }]]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] [$inst getLocation] }
}
set ::held_nets {}

# Release the clock network and the held nets, and write the result, once
# everything is met or the rounds are spent
if {$round > $::env(POST_ROUTE_REPAIR_ROUNDS) ||
    ($setup_wns >= 0 && $hold_wns >= 0 && $electrical_count == 0 && [llength $::clock_split_plan] == 0 && !$pin_net_reroute)} {
  if {$round <= $::env(POST_ROUTE_REPAIR_ROUNDS)} { puts "Setup, hold, slew and capacitance are met, no further round" }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 0 }
  }
  if {[file exists ${state}_held.txt]} {
    set stream [open ${state}_held.txt]
    foreach name [split [string trim [read $stream]] "\n"] {
      if {$name eq ""} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "held net $name not found" }
      $net setDoNotTouch 0
    }
    close $stream
  }
  dict for {name master} [dict merge $clock_cells [dict get $clock_split cells]] { [$block findInst $name] setDoNotTouch 0 }
  if {[llength $::clock_split_plan] > 0} {
    puts "Clock leaf split: [llength $::clock_split_plan] splits planned, for slew or a late sink, left after the last round"
  }
  puts "Post-route repair: ended after [expr {$round - 1}] rounds"
  write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route_base.sdc $::env(RESULTS_DIR)/5_route.sdc
  close [open ${state}_done w]
  exit
}
# Take out the fill
remove_fillers

# Record every cell and the pins of every signal net
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Repair setup by sizing, then by buffering, then repair hold
# Pin swaps and buffer removal are left out, because they rewire or delete
# routed cells. The incremental router is started first, because the
# repair's own updates of the routes crash without it.
global_route -start_incremental

# Buffer the loads that extraction reads over the slew limit
buffer_slow_loads $::env(POST_ROUTE_SLOW_LOAD_BUFFER) "Round $round"

# Repair slew and capacitance first, within a margin
# The repair at global route leaves pins over Liberty's 320 ps once the
# wires are extracted, so the routed database is repaired on its own
# parasitics, with a margin for the estimate of the new wires.
repair_held repair_design -slew_margin $::env(POST_ROUTE_SLEW_MARGIN) \
  -cap_margin $::env(POST_ROUTE_CAP_MARGIN) -verbose
report_round "$round (slew, estimate)"

repair -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
report_round "$round (sized, estimate)"
repair -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_buffer_removal -verbose
repair -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 1 -skip_pin_swap -skip_buffer_removal -verbose
report_round "$round (repaired, estimate)"

# Buffer the longest wire of each path still failing, and size again
if {[buffer_long_wires $::env(POST_ROUTE_LONG_WIRE_BUFFER) $::env(POST_ROUTE_LONG_WIRE) "Round $round"] > 0} {
  repair -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
  repair -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent 1 -skip_pin_swap -skip_buffer_removal -verbose
  report_round "$round (long wires, estimate)"
}

# Split the chosen clock leaves after the repair
# Estimating the new clock nets inside the repair crashed OpenROAD in
# computeAverageCutResistance, so the split comes after it, and hold on
# the new arrivals is repaired by the next round on its extraction.
if {[llength $::clock_split_plan] > 0} {
  set leaf_split [split_clock_leaves]
  foreach key {cells pins} {
    dict set clock_split $key [dict merge [dict get $clock_split $key] [dict get $leaf_split $key]]
  }
}

# Spread the logic cells around the route's markers in the first round
# They are padded and legalized again with the new cells, so that the
# incremental route finds room where the route of the base left markers.
set spread {}
if {$round == 1 && $::env(POST_ROUTE_SPREAD_MARGIN) > 0} {
  set spread [cells_near_markers $::env(REPORTS_DIR)/5_route_drc.rpt $::env(POST_ROUTE_SPREAD_MARGIN) $clock_cells]
  set_placement_padding -instances [lmap inst $spread { sta::find_instance [$inst getName] }] \
    -left $::env(POST_ROUTE_SPREAD_PADDING) -right $::env(POST_ROUTE_SPREAD_PADDING)
}

# Count the new and resized cells
set added {}
set resized {}
set swapped {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before_cells $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
    if {[same_footprint $master [$inst getMaster]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      lappend swapped $name
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $spread} {
    lappend locked $inst
  }
}
set removed [expr {[dict size $before_cells] + [llength $added] - [llength [$block getInsts]]}]
puts "Round $round: [llength $added] cells added, [llength $resized] resized ([llength $swapped] of them in place, to a cell of the same layout), $removed removed"
if {$removed != 0} { error "the repair removed $removed routed cells" }

# Legalize the new and resized cells around the others
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
if {[llength $spread] > 0} {
  set moved 0
  foreach inst $spread {
    if {[$inst getLocation] ne [lindex [dict get $before_cells [$inst getName]] 1]} { incr moved }
  }
  puts "Round $round: $moved of [llength $spread] cells near the markers moved"
  set_placement_padding -instances [lmap inst $spread { sta::find_instance [$inst getName] }] -left 0 -right 0
}

# Check that the clock network and the macros stayed
check_clock_network $clock_cells $clock_pins $clock_split
dict for {name location} $macros {
  if {[[$block findInst $name] getLocation] ne $location} { error "macro $name moved" }
}

# Clear the wires of every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location
    if {[$inst getLocation] eq $location && ([[$inst getMaster] getName] eq $master || $name in $swapped)} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} { dict set changed $name $net }
}
# Reconnect the pin buffer's input so that the incremental router takes
# the pin net as changed
if {$pin_net_reroute} {
  $pin_net setDoNotTouch 0
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_buffer [$iterm getInst]
      $pin_buffer setDoNotTouch 0
      $iterm disconnect
      $iterm connect $pin_net
      $pin_buffer setDoNotTouch 1
    }
  }
  $pin_net setDoNotTouch 1
  dict set changed [$pin_net getName] $pin_net
  set pin_net_reroute 0
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set stream [open ${state}_changed.txt w]
puts $stream [join [dict keys $changed] "\n"]
close $stream
puts "Round $round: wires cleared on [dict size $changed] nets"

global_route -end_incremental

# Record the estimate of this round's worst paths for the next round to
# compare with the extraction of the route
record_estimate $state

# Ask the route sessions for a route of every net in the first rounds
if {$round <= $::env(POST_ROUTE_FULL_ROUTE_ROUNDS)} { close [open ${state}_route_full w] }

# Keep the held nets, the clock network and the edited database for the
# next sessions
set stream [open ${state}_held.txt a]
foreach net $::held_nets { puts $stream [$net getName] }
close $stream
set stream [open ${state}_clock.tcl w]
puts $stream [list set clock_cells $clock_cells]
puts $stream [list set clock_pins $clock_pins]
puts $stream [list set clock_split $clock_split]
close $stream
write_db $::env(RESULTS_DIR)/5_4_route_repair_edit.odb
puts "Round $round: wrote the edited database for the route"
