# Hold loop slack

source [file join [file dirname [info script]] load_placed.tcl]

# Time a built tree with extracted or estimated parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file exists $::env(CHECK_SPEF)]} { error "no parasitics at $::env(CHECK_SPEF)" }
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/panaro_l1d_func.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    puts "Reading $::env(CHECK_SPEF) for the $corner corner"
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} elseif {[info exists ::env(CHECK_TREE)]} {
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/panaro_l1d_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_sdc $project_dir/constraints/panaro_l1d_func.sdc
  estimate_parasitics -placement
}

# Group the startpoints of the hold term
# The ECO revision adds the fill hold, whose compare of p3_set with fill_set
# and the P3 fill flag enter the term through the nets that the ECO script
# names eco_fill_hold_low_n and eco_fill_hold_high_n.
set revision [expr {[info exists ::env(HOLD_LOOP_REVISION)] ? $::env(HOLD_LOOP_REVISION) : "base"}]
if {$revision ni {base eco}} { error "unknown revision '$revision'" }
set groups [dict create]
dict set groups way_hit_copy [get_cells -quiet *way_hit_hold*]
dict set groups hold_pre [get_cells -quiet u_tag_check.hold_pre*]
dict set groups p3_state [concat [get_cells -quiet u_array_ctrl.p3_live*] [get_cells -quiet u_store_merge.sw_valid*]]

# Find the registers that drive a set of nets through logic
proc cone_registers {nets} {
  set found {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return [lsort -unique $found]
}

set fill_nets {}
if {$revision eq "eco"} {
  set fill_starts {}
  set fill_db_nets {}
  foreach name {eco_fill_hold_low_n eco_fill_hold_high_n} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { lappend fill_db_nets $net }
  }
  if {[llength $fill_db_nets] == 2} {
    set fill_nets [get_nets {eco_fill_hold_low_n eco_fill_hold_high_n}]
    foreach name [cone_registers $fill_db_nets] {
      lappend fill_starts {*}[get_cells -quiet $name]
    }
    puts "Fill hold: [llength $fill_starts] registers drive it: [join [lmap cell $fill_starts { get_full_name $cell }] {, }]"
  }
  dict set groups fill_hold $fill_starts
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeram7_64x28" *] \
  -filter "name =~ addr_in* || name == ce_in || name == we_in"]
set sram_count [llength [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeram7_64x28" *]]
puts "Hold loop of the $revision revision: $sram_count data and tag SRAMs, [llength $sram_inputs] address and enable pins"
if {$sram_count != 23 || [llength $sram_inputs] == 0} { error "expected the address and enable pins of 23 data and tag SRAMs" }

# Time each group to the SRAM pins at SS
set worst_slack ""
set worst_path ""
dict for {group starts} $groups {
  if {[llength $starts] == 0} { error "no startpoints in group $group" }
  set paths [find_timing_paths -from $starts -to $sram_inputs -path_delay max -group_path_count 1 -corner slow]
  if {[llength $paths] == 0} { error "no timing path from group $group to the SRAM pins" }
  set path [lindex $paths 0]
  set slack_ps [get_property $path slack]
  if {![string is double -strict $slack_ps]} { error "unreadable slack '$slack_ps' for group $group" }
  puts [format "hold_loop_group %-13s %3d startpoints  %7.1f ps  %s to %s" $group [llength $starts] $slack_ps \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$worst_slack eq "" || $slack_ps < $worst_slack} {
    set worst_slack $slack_ps
    set worst_path $path
  }
}

# Report the worst path, and the worst through the fill hold
set worst_start [get_property $worst_path startpoint]
set worst_end [get_property $worst_path endpoint]
report_checks -from $worst_start -to $worst_end -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}
puts [format "hold_loop_slack_ps %.1f (%s to %s)" $worst_slack [get_full_name $worst_start] [get_full_name $worst_end]]
if {$revision eq "eco"} {
  # OpenSTA crashes on -through here (with the nets, in the search; with
  # their driver pins, when the path is expanded), so the worst paths from
  # the fill hold's registers to the SRAM pins are searched without it, in
  # order of slack, and the first that passes a driver of the two fill hold
  # nets is the worst through the fill hold.
  set fill_pins {}
  foreach pin [get_pins -of_objects $fill_nets -filter "direction == output"] {
    dict set fill_pins [get_full_name $pin] 1
  }
  if {[dict size $fill_pins] != 2} { error "expected one driver on each fill hold net, found [dict size $fill_pins]" }
  set fill_path ""
  set searched 0
  foreach path [find_timing_paths -from [dict get $groups fill_hold] -to $sram_inputs -path_delay max \
                  -group_path_count 500 -endpoint_path_count 20 -corner slow -sort_by_slack] {
    incr searched
    foreach point [get_property $path points] {
      if {[dict exists $fill_pins [get_full_name [get_property $point pin]]]} {
        set fill_path $path
        break
      }
    }
    if {$fill_path ne ""} break
  }
  if {$fill_path eq ""} { error "none of the $searched worst paths from the fill hold's registers to the SRAM pins passes the fill hold" }
  set fill_slack [get_property $fill_path slack]
  if {![string is double -strict $fill_slack]} { error "unreadable fill hold slack '$fill_slack'" }
  set fill_start [get_property $fill_path startpoint]
  set fill_end [get_property $fill_path endpoint]
  foreach point [get_property $fill_path points] {
    puts [format "  %8.1f ps  %s" [get_property $point arrival] [get_full_name [get_property $point pin]]]
  }
  puts [format "hold_loop_fill_hold_slack_ps %.1f (%s to %s, path %d of those from the fill hold's registers in order of slack)" $fill_slack \
    [get_full_name $fill_start] [get_full_name $fill_end] $searched]
}

# Keep room in the base for the ECO's set compare, and positive slack in the ECO
if {$revision eq "base"} {
  set reserve_ps 100.0
  if {$worst_slack < $reserve_ps} {
    error [format "hold loop slack %.1f ps leaves less than the %.0f ps kept for the ECO" $worst_slack $reserve_ps]
  }
  puts [format "PASS  hold loop keeps %.1f ps, at least the %.0f ps kept for the ECO" $worst_slack $reserve_ps]
} else {
  if {$worst_slack <= 0.0} {
    error [format "hold loop of the ECO revision misses setup by %.1f ps" [expr {-$worst_slack}]]
  }
  puts [format "PASS  hold loop of the ECO revision keeps %.1f ps, %.1f ps through the fill hold" $worst_slack $fill_slack]
}
