# Block timing model at one corner

foreach name {HANDOFF_ODB HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "set $name" }
}
set corner $::env(HANDOFF_CORNER)
if {![dict exists {slow SS fast FF} $corner]} { error "HANDOFF_CORNER must be slow or fast, not '$corner'" }
set process [dict get {slow SS fast FF} $corner]
source [file join [file dirname [file normalize [info script]]] corner_views.tcl]

# Read this corner's views only
# With both corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top.
puts "Reading the $process libraries"
read_corner_views $process

puts "Reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)

# Annotate the extracted parasitics
if {![info exists ::env(HANDOFF_SPEF)] || ![file exists $::env(HANDOFF_SPEF)]} {
  error "set HANDOFF_SPEF to the block's extracted parasitics"
}
puts "Reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Read the stand-alone constraints
puts "Reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
if {[info commands at_mean_arrival] ne ""} { error "$::env(HANDOFF_SDC) defines at_mean_arrival" }
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency

# Write the model
set library [file rootname [file tail $::env(HANDOFF_LIBERTY)]]
file mkdir [file dirname $::env(HANDOFF_LIBERTY)]
set raw [file rootname $::env(HANDOFF_LIBERTY)].raw.lib
puts "Writing $raw"
write_timing_model -library_name $library -cell_name panaro_l1d $raw

# Declare the supplies as supply pins
# write_timing_model lists VDD and VSS as plain inputs, which a top would
# read as signal pins that the netlist leaves open.
set stream [open $raw]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} { error "no nominal voltage in $raw" }
set map "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"
if {![regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$map" text]} { error "can't add the voltage map to $raw" }
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {[regsub $pin $text $supply text] != 1} { error "no input pin $name in $raw" }
}
set stream [open $::env(HANDOFF_LIBERTY) w]
puts -nonewline $stream $text
close $stream
file delete $raw
puts "Writing $::env(HANDOFF_LIBERTY) at $voltage V"
