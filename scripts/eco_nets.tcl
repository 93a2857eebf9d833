# Rerouted nets of the ECO

# With NETS_BASE unset, write each signal net of CHECK_ODB with the entry
# count of its wire to NETS_REPORT. With NETS_BASE set to such a list of the
# base, write each net whose wire differs from the base's, with the layers
# and length of its wire.
foreach name {CHECK_ODB NETS_REPORT} {
  if {![info exists ::env($name)]} { error "set $name" }
}
if {![file exists $::env(CHECK_ODB)]} { error "no database at $::env(CHECK_ODB)" }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the base's list
set base {}
if {[info exists ::env(NETS_BASE)]} {
  set stream [open $::env(NETS_BASE)]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 2} { error "unreadable line in $::env(NETS_BASE): $line" }
    dict set base {*}$line
  }
  close $stream
  if {[dict size $base] == 0} { error "$::env(NETS_BASE) lists no net" }
}

# Sum a wire's length by layer
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set previous {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
      continue
    }
    if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
      set previous {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    set point [$decoder getPoint]
    if {[llength $previous]} {
      set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      dict incr lengths $layer $length
    }
    set previous $point
  }
  return $lengths
}

set stream [open $::env(NETS_REPORT) w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set entries [expr {$wire eq "NULL" ? 0 : [$wire length]}]
  set name [$net getName]
  if {![dict size $base]} {
    puts $stream [list $name $entries]
    incr count
    continue
  }
  if {[dict exists $base $name] && [dict get $base $name] == $entries} continue
  set state [expr {[dict exists $base $name] ? "rerouted" : "new"}]
  set layers [expr {$wire eq "NULL" ? {} : [wire_layers $wire]}]
  set total [tcl::mathop::+ 0 {*}[dict values $layers]]
  puts $stream [format "%-50s %-9s %7.1f um  %s" $name $state [expr {$total / double($dbu)}] \
    [join [lmap {layer length} [lsort -stride 2 -index 0 $layers] { format "%s %.1f" $layer [expr {$length / double($dbu)}] }] ", "]]
  incr count
}
close $stream
puts "Wrote $count nets to $::env(NETS_REPORT)"
