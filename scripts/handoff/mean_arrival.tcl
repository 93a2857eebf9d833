# Mean clock arrival answers at one corner

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_ARRIVALS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "set $name" }
}
set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $script_dir]]
set sdc [file normalize $::env(HANDOFF_SDC)]
set corner $::env(HANDOFF_CORNER)
if {![dict exists {slow SS fast FF} $corner]} { error "HANDOFF_CORNER must be slow or fast, not '$corner'" }
set process [dict get {slow SS fast FF} $corner]
source $script_dir/corner_views.tcl

# Read this corner's views only, as sign-off does
puts "Reading the $process libraries"
read_corner_views $process
puts "Reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
puts "Reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Record each answer of the mean arrival procedures
# The constraints source the file that defines them, so each procedure is
# wrapped as soon as a source defines it.
namespace eval ::arrival {
  variable answers {}
  variable library ""
  variable depth 0
}
proc ::arrival::answer {name args} {
  variable depth
  incr depth
  set code [catch { ::arrival::real_$name {*}$args } result options]
  incr depth -1
  if {$code} { return -options $options $result }
  if {$depth == 0} { lappend ::arrival::answers [list $name $args $result] }
  return $result
}
proc ::arrival::sourced {command code result operation} {
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info procs ::$name] eq ""} continue
    set ::arrival::library [file normalize [lindex $command end]]
    catch { rename ::arrival::real_$name {} }
    rename ::$name ::arrival::real_$name
    interp alias {} ::$name {} ::arrival::answer $name
  }
}

# Read the sign-off constraints as sign-off does, from the project's root
set ::clock_tree_built 1
cd $project_dir
trace add execution source leave ::arrival::sourced
puts "Reading $sdc"
source $sdc
trace remove execution source leave ::arrival::sourced
puts "[llength $::arrival::answers] answers of the mean arrival procedures"

# Time as sign-off does, with the parasitics read again for the loads
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
puts "Reading $::env(HANDOFF_SPEF) again"
read_spef $::env(HANDOFF_SPEF)

# Write each answer, with its register clock pin by name
set stream [open $::env(HANDOFF_ARRIVALS).tmp w]
proc emit {args} { puts $::stream [join $args \t] }
emit library $::arrival::library
set clocks {}
set number 0
foreach answer $::arrival::answers {
  lassign $answer name arguments result
  incr number
  if {$name eq "mean_clock_arrival"} {
    emit answer $number $name $arguments $result
    puts "Answer $number: $name $arguments is $result"
    continue
  }
  set at [lsearch -exact $result -reference_pin]
  if {$at < 0} { error "at_mean_arrival $arguments gave '$result' without a reference pin; the clock tree is not built" }
  set pin [lindex $result $at+1]
  set words [lreplace $result $at+1 $at+1 [get_full_name $pin]]
  emit answer $number $name $arguments {*}$words
  puts "Answer $number: $name $arguments is $words"
  dict set clocks [lindex $result [lsearch -exact $result -clock]+1] 1
}

# Write the early and late rising arrival of each clock at each of its registers
# These are the arrivals that a reference pin lends to setup and hold. Every
# name is read back, so that the stand-alone file can name the pin.
foreach clock [dict keys $clocks] {
  lassign [::clock_arrival::measure $clock] measured pins means
  emit mean $clock [format %.4f [expr {[dict values $means] * 1e12}]]
  set count 0
  foreach pin [dict keys $pins] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key key_clock key_corner key_edge
        if {$key_clock eq $clock && $key_edge eq "rise"} { dict set times $side [format %.4f [expr {$time * 1e12}]] }
      }
    }
    if {[dict size $times] != 2} continue
    set label [get_full_name $pin]
    if {[get_pins $label] ne $pin} { error "get_pins {$label} does not read back as that pin" }
    emit arrival $clock $label [dict get $times min] [dict get $times max]
    incr count
  }
  puts [format "Clock %s: %d registers, mean arrival %.2f ps" $clock $count [expr {[dict values $means] * 1e12}]]
}
close $stream
file rename -force $::env(HANDOFF_ARRIVALS).tmp $::env(HANDOFF_ARRIVALS)
puts "Writing $::env(HANDOFF_ARRIVALS)"
