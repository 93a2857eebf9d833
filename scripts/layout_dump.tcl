# Layout picture data

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_FILE) w]

# Write the outline
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Return 1 if the cell drives a clock net
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Classify the cells
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $name]} {
    set kind register
  } elseif {[regexp {^ICG} $name] || ([regexp {^(BUF|INV|CKINV)} $name] && [clock_driver $inst])} {
    set kind clock
  } else {
    set kind logic
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Write the clock nets as lines from driver to each load, leaf nets apart
set lines 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { set driver_xy [list $x $y] }
    }
    if {![info exists driver_xy]} continue
  } else {
    set driver_xy [lrange [$driver getAvgXY] 1 2]
  }
  set kind leaf
  foreach load $loads {
    if {[clock_driver [$load getInst]]} { set kind trunk }
  }
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {!$found} continue
    puts $out [format "$kind %.3f %.3f %.3f %.3f" [expr {[lindex $driver_xy 0] / $dbu}] [expr {[lindex $driver_xy 1] / $dbu}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr lines
  }
  unset -nocomplain driver_xy
}
close $out
puts "Layout picture data: $counts, $lines clock connections"
