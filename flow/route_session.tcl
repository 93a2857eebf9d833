# Detailed route, one session per route
#
# The session that edits a routed database writes it (ROUTE_EDIT_ODB) with
# the wires of the changed nets taken off and their guides from the
# incremental global route. Each session of this script reads that database
# afresh, clears what the earlier sessions asked for, and routes once:
#
# - no marker: the routed database is written to ROUTE_OUTPUT_ODB, after
#   fill if ROUTE_FILL is 1;
# - a pin without access point (DRT-1231): the pin is added to the pins file.
#   The next session clears the wire of the pin's own net, and if the same
#   pin fails again, a later session clears every signal net within 0.3 um
#   of it. The sessions that end this way are bounded by
#   POST_ROUTE_ACCESS_RETRIES;
# - markers: the signal nets named in them are added to the nets file and
#   cleared in the next session, up to ROUTE_MARKER_RETRIES (3 unless set)
#   times; after that the next session routes every signal net again from
#   the guides, once.
#
# The state files are ROUTE_STATE followed by _pins.txt, _nets.txt, _full,
# _rounds.txt and _retry. A retry is asked for by writing the _retry file,
# which the caller reads to start the next session. The edit session can ask
# for a route of every net from the start by writing the _full file.
#
# The route runs in a fresh session each time because a detailed route that
# stops on DRT-1231 leaves the router's state behind in its session: on run
# clock_radius every later route in the session, even one of every signal
# net from scratch, came back to the same markers (156, and 124 once the new
# flip-flop took its leaf's scan enable), while a fresh session on the same
# database with the same nets cleared routed to no marker.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach variable {ROUTE_EDIT_ODB ROUTE_OUTPUT_ODB ROUTE_STATE ROUTE_LABEL} {
  if {![info exists ::env($variable)]} { error "set $variable" }
}
set label $::env(ROUTE_LABEL)
set pins_file $::env(ROUTE_STATE)_pins.txt
set nets_file $::env(ROUTE_STATE)_nets.txt
set full_file $::env(ROUTE_STATE)_full
set rounds_file $::env(ROUTE_STATE)_rounds.txt
set retry_file $::env(ROUTE_STATE)_retry
file delete $retry_file
set marker_retries [expr {[info exists ::env(ROUTE_MARKER_RETRIES)] ? $::env(ROUTE_MARKER_RETRIES) : 3}]

proc read_lines {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $lines ""]
}

proc append_lines {path lines} {
  set file [open $path a]
  foreach line $lines { puts $file $line }
  close $file
}

proc ask_retry {reason} {
  global retry_file label
  set file [open $retry_file w]
  puts $file $reason
  close $file
  puts "$label: $reason; the next session routes again"
  exit
}

read_db $::env(ROUTE_EDIT_ODB)
set block [ord::get_db_block]
set rounds [read_lines $rounds_file]
puts "$label: session [expr {[llength $rounds] + 1}], after: [expr {[llength $rounds] ? [join $rounds {, }] : {none}}]"

# Signal nets with a wire within a halo of a box, clock and supply nets aside
proc nets_near {box halo} {
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set previous {}
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      lassign [expr {[llength $previous] ? $previous : [list $x $y]}] px py
      set previous [list $x $y]
      if {max($x, $px) >= $x0 && min($x, $px) <= $x1 && max($y, $py) >= $y0 && min($y, $py) <= $y1} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# What the earlier sessions asked for
# A pin without access point has only its own net cleared the first time,
# because the router raises DRT-1231 where a wire of that net ends on the pin
# shape at a route worker's edge with every access point beyond the edge. A
# pin that fails again, or whose own net has no signal wire, has the signal
# nets within 0.3 um of it cleared. The own nets are cleared first, so that
# the wider clearing of another pin cannot take their wires beforehand.
set pins [read_lines $pins_file]
set wider {}
foreach pin [lsort -unique $pins] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "pin $pin without access point not found" }
  set net [$iterm getNet]
  if {[llength [lsearch -all -exact $pins $pin]] > 1 || $net eq "NULL" || [$net isSpecial] ||
      [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    lappend wider $pin $iterm
    continue
  }
  odb::dbWire_destroy [$net getWire]
  puts "$label: $pin had no access point, own net cleared: [$net getName]"
}
foreach {pin iterm} $wider {
  set cleared {}
  foreach net [nets_near [$iterm getBBox] [expr {round(0.3 * [$block getDbUnitsPerMicron])}]] {
    odb::dbWire_destroy [$net getWire]
    lappend cleared [$net getName]
  }
  set failures [llength [lsearch -all -exact $pins $pin]]
  set reason [expr {$failures > 1 ? "no access point $failures times" : "no access point and no signal wire of its own"}]
  puts "$label: $pin had $reason, [llength $cleared] signal nets beside it cleared: $cleared"
}
set full_route [file exists $full_file]
if {$full_route} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "$label: wires of every signal net cleared ($count), route from the guides"
} else {
  set names [lsort -unique [read_lines $nets_file]]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name at a marker not found" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  if {[llength $names]} { puts "$label: wires of $count nets named in earlier markers cleared" }
}

# Note every routed net by the entries of its wire, to find the nets that
# the router moves without being asked
set routed_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set routed_before [$net getName] [[$net getWire] length]
}

# Route
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# A route of every net takes the base route's iteration bound, a route of
# some nets ROUTE_END_ITERATION where set
if {!$full_route && [info exists ::env(ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITERATION)
} else {
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
}
set report $::env(ROUTE_STATE)_drc.rpt
utl::teeStringBegin
set failed [catch { detailed_route -output_drc $report -verbose 1 {*}$route_args } message]
set log [utl::teeStringEnd]

if {$failed} {
  set found [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![string match "*DRT-1231*" $message$log] || [llength $found] == 0} { error $message }
  set new_pins {}
  foreach {line pin} $found { lappend new_pins $pin }
  set new_pins [lsort -unique $new_pins]
  set access_rounds [llength [lsearch -all $rounds access*]]
  if {$access_rounds >= $::env(POST_ROUTE_ACCESS_RETRIES)} {
    error "[join $new_pins {, }] still without access point after $access_rounds routes that cleared the nets at such pins"
  }
  append_lines $pins_file $new_pins
  append_lines $rounds_file [list "access ([join $new_pins { }])"]
  set next {}
  foreach pin $new_pins {
    lappend next [expr {$pin in $pins ? "$pin again, nets beside it next" : "$pin, own net next"}]
  }
  ask_retry "DRT-1231 on [join $next {; }]"
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  set session [expr {[llength $rounds] + 1}]
  file copy -force $report $::env(ROUTE_STATE)_drc_$session.rpt
  if {$full_route} {
    error "$label did not converge: $violations markers after a route of every signal net"
  }
  set marker_rounds [llength [lsearch -all $rounds markers*]]
  if {$marker_rounds >= $marker_retries} {
    close [open $full_file w]
    append_lines $rounds_file [list "markers ($violations), every net next"]
    ask_retry "$violations markers after $marker_rounds routes of the nets at markers"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend names $name
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} { error "$label ended with $violations markers on supply nets alone" }
  append_lines $nets_file $names
  append_lines $rounds_file [list "markers ($violations)"]
  ask_retry "$violations markers, [llength $names] nets at them: [join $names { }]"
}
if {![design_is_routed]} { error "$label left unrouted nets" }

# Fill and connect the supplies of the new cells
if {[info exists ::env(ROUTE_FILL)] && $::env(ROUTE_FILL)} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# List the nets whose wire the router changed though they kept one
set moved {}
dict for {name entries} $routed_before {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [$wire length] != $entries} { lappend moved $name }
}
set stream [open $::env(ROUTE_STATE)_moved.txt w]
puts $stream [join $moved "\n"]
close $stream
puts "$label: [llength $moved] of [dict size $routed_before] nets that kept their wires were routed again by the router"

write_db $::env(ROUTE_OUTPUT_ODB)
puts "$label: no marker after session [expr {[llength $rounds] + 1}]; wrote $::env(ROUTE_OUTPUT_ODB)"
