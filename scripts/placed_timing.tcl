# Timing and size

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
  if {[grt::have_routes]} {
    puts "Estimating parasitics from the global route"
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
} else {
  read_sdc $project_dir/constraints/panaro_l1d_func.sdc
  estimate_parasitics -placement
}

# Count standard cells without taps and fill, and the SLVT share
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {FILLER*} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "placed_cells %d cell_area_um2 %.0f slvt_pct %.1f" $cells $area [expr {100.0 * $slvt / $cells}]]

# Report setup and hold at each corner
foreach corner {slow fast} {
  puts [format "%s setup wns_ps %.1f tns_ps %.1f, hold wns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -path_group clk -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded

# Worst setup endpoint of each path group at SS
# A group is named by its start or end points. A path counts in every group
# whose points it has, so the groups overlap and the last row takes the rest.
set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
set data_tag_cells [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeram7_64x28" *]
set path_groups [list \
  way_select    [list -from [get_cells u_tag_check.way_hit*] -to [get_cells core_rsp_data*]] \
  sram_outputs  [list -from $sram_cells] \
  hold_loop     [list -from [get_cells *way_hit_hold*] -to [get_pins -of_objects $data_tag_cells -filter "name =~ addr_in* || name == ce_in || name == we_in"]] \
  sram_inputs   [list -to [get_pins -of_objects $sram_cells -filter "direction == input"]] \
  core_inputs   [list -from [get_ports -filter "direction == input" core_*]] \
  core_outputs  [list -to [get_ports -filter "direction == output" core_*]] \
  l2_inputs     [list -from [get_ports -filter "direction == input" l2_*]] \
  l2_outputs    [list -to [get_ports -filter "direction == output" l2_*]] \
  tlb_inputs    [list -from [get_ports -filter "direction == input" tlb_*]] \
  tlb_outputs   [list -to [get_ports -filter "direction == output" tlb_*]] \
  store_merge   [list -to [get_cells u_store_merge.*]] \
  page_walk     [list -to [get_cells u_pn_cache.*]] \
  dtlb          [list -to [get_cells u_dtlb.*]] \
  l2_port       [list -to [get_cells u_l2_port.*]] \
  array_control [list -to [get_cells u_array_ctrl.*]] \
  all           {}]
puts [format "%-14s %10s  %s" group slack_ps "startpoint -> endpoint"]
foreach {name selection} $path_groups {
  if {[llength $selection] && [lsearch -exact [lmap item $selection {llength $item}] 0] >= 0} {
    error "path group $name matches no object"
  }
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -corner slow]
  if {[llength $paths] == 0} { error "no setup path in group $name" }
  set path [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  puts [format "%-14s %10.1f  %s -> %s" $name [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
