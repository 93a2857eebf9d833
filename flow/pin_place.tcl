# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the corridor as the widest gap in the south row of data macros
set core_bottom [[$block getCoreArea] yMin]
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box yMin] == $core_bottom} { lappend south_row [list [$box xMin] [$box xMax]] }
}
if {[llength $south_row] < 2} { error "no south row of data macros to find the corridor in" }
set south_row [lsort -integer -index 0 $south_row]
set corridor {0 0}
for {set i 1} {$i < [llength $south_row]} {incr i} {
  set gap_left [lindex $south_row [expr {$i - 1}] 1]
  set gap_right [lindex $south_row $i 0]
  if {$gap_right - $gap_left > [lindex $corridor 1] - [lindex $corridor 0]} {
    set corridor [list $gap_left $gap_right]
  }
}
set corridor_left [expr {[lindex $corridor 0] / double($dbu) + 1.0}]
set corridor_right [expr {[lindex $corridor 1] / double($dbu) - 1.0}]
puts [format "South corridor from %.3f to %.3f um" $corridor_left $corridor_right]

# Bring the clock in at the northeast corner on M7
set clock_x [expr {[$die xMax] / double($dbu) - 3.0}]
set clock_y [expr {[$die yMax] / double($dbu)}]
# (flow/pin_restore.tcl then puts it on its M7 track at one track's width)
place_pin -pin_name clk -layer M7 -location [list $clock_x $clock_y] -pin_size {0.032 0.512} -force_to_die_boundary

# Keep each interface on its own edge
set core_pins {}
set l2_pins {}
set south_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  switch -glob -- $name {
    core_* { lappend core_pins $name }
    l2_* { lappend l2_pins $name }
    tlb_* - reg_* - scan_* { lappend south_pins $name }
  }
}
set_io_pin_constraint -pin_names $core_pins -region left:*
set_io_pin_constraint -pin_names $l2_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:$corridor_left-$corridor_right
