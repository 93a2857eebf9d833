# Worst slack of one mode at one corner

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_READ HANDOFF_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "set $name" }
}
set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $script_dir]]
set sdc [file normalize $::env(HANDOFF_SDC)]
set corner $::env(HANDOFF_CORNER)
set reading $::env(HANDOFF_READ)
if {![dict exists {slow SS fast FF} $corner]} { error "HANDOFF_CORNER must be slow or fast, not '$corner'" }
if {$reading ni {standalone signoff}} { error "HANDOFF_READ must be standalone or signoff, not '$reading'" }
set process [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
source $script_dir/corner_views.tcl

# Read this corner's views only
puts "Reading the $process libraries"
read_corner_views $process
puts "Reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Read the stand-alone constraints in a plain session, then the parasitics
# A load set after the parasitics is timed wrongly until they are read again.
proc procedures_defined {} {
  set found [lmap name {at_mean_arrival mean_clock_arrival} { if {[info commands ::$name] eq ""} continue; set name }]
  if {[namespace exists ::clock_arrival]} { lappend found ::clock_arrival }
  return $found
}
if {$reading eq "standalone"} {
  if {[llength [procedures_defined]]} { error "the session already holds [procedures_defined]" }
  puts "No mean arrival procedure is defined"
  puts "Reading $sdc"
  read_sdc $sdc
  if {[llength [procedures_defined]]} { error "$sdc defines [procedures_defined]" }
  puts "Still no mean arrival procedure after $sdc"
  puts "Reading $::env(HANDOFF_SPEF)"
  read_spef $::env(HANDOFF_SPEF)
}

# Read the sign-off constraints as sign-off does
# at_mean_arrival times the clock network with the parasitics, and the
# parasitics are read again afterwards for the loads.
if {$reading eq "signoff"} {
  puts "Reading $::env(HANDOFF_SPEF)"
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  cd $project_dir
  puts "Reading $sdc"
  source $sdc
  puts "Reading $::env(HANDOFF_SPEF) again"
  read_spef $::env(HANDOFF_SPEF)
}

# Time as sign-off does
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Take the worst path to every endpoint, by capture clock and by port
puts "Timing $check at $process"
set worst {}
set ends 0
foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
  set slack [expr {[$end slack] * 1e12}]
  set clock [expr {[$end target_clk] eq "NULL" ? "unclocked" : [get_name [$end target_clk]]}]
  set groups [list all $clock]
  if {[[get_property $end startpoint] is_top_level_port]} { lappend groups input/$clock }
  if {[[$end pin] is_top_level_port]} { lappend groups output/$clock }
  foreach group $groups {
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
  }
  incr ends
}
if {!$ends} { error "no $check path is timed" }

# Compare with the timer's own worst slack
set overall [expr {[sta::worst_slack_cmd $side] * 1e12}]
if {abs($overall - [dict get $worst all]) > 0.001} {
  error [format "the worst of %d endpoints is %.4f ps, and the timer's worst slack %.4f ps" $ends [dict get $worst all] $overall]
}

# Write one line for each group
set stream [open $::env(HANDOFF_SLACK).tmp w]
puts $stream "endpoints $ends"
foreach group [lsort [dict keys $worst]] {
  set line [format "%s %s %.4f" $check $group [dict get $worst $group]]
  puts $stream $line
  puts $line
}
close $stream
file rename -force $::env(HANDOFF_SLACK).tmp $::env(HANDOFF_SLACK)
puts "Writing $::env(HANDOFF_SLACK)"
