# Kit views at one corner

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Copy a sequential view without the condition on the clock gates' falling arc
# The condition is true only while ENA or SE is 1, and a constant SE of 1 in
# shift then disables the gate's rising arc as well, so no clock would pass
# any gate. Sign-off reads the views mended the same way.
proc mended_clock_gates {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { error "no clock gate arc to mend in $path" }
  set stream [file tempfile copy [file rootname [file tail $path]].lib]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# Read every threshold voltage and the SRAMs of one process corner, into the
# timer corner named if the session holds several
proc read_corner_views {process {corner ""}} {
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavor {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$options $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_${date}.lib.gz
    }
    set copy [mended_clock_gates $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib]
    read_liberty {*}$options $copy
    file delete $copy
  }
  foreach sram {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
    read_liberty {*}$options $::platform_dir/lib/NLDM/$sram.lib
  }
}

