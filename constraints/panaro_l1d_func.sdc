# Panaro-L1D functional mode

# Speed grade
# Core period and neighbor budgets of each grade, in ps. The 1 GHz grade keeps
# the share of the cycle that the 900 MHz grade gives each neighbor. The
# grade comes from SPEED_GRADE, and 900mhz when it is unset.
set speed_grades {
  900mhz {period 1111 core_in 445 core_out 500 l2 610 tlb 500}
  1ghz   {period 1000 core_in 401 core_out 451 l2 550 tlb 451}
}
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "900mhz"}]
if {![dict exists $speed_grades $speed_grade]} {
  error "unknown speed grade '$speed_grade'"
}
set budget [dict get $speed_grades $speed_grade]

# Clocks
create_clock -name clk -period [dict get $budget period] [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Keep the scan path off in functional use.
set_case_analysis 0 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Drivers
# Set the clock drivers last, because reg_* also matches reg_clk.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {core_* l2_* tlb_* reg_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]

# Loads
set_load 5 [get_ports -filter "direction == output" {core_* tlb_* reg_* scan_*}]
set_load 10 [get_ports -filter "direction == output" l2_*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, because they have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# Core request and response (west edge)
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$clk_outside -max [dict get $budget core_in] $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max [dict get $budget core_out] $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# L2 channels (east edge)
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$clk_outside -max [dict get $budget l2] $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max [dict get $budget l2] $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# DTLB channels (south edge)
set tlb_inputs [get_ports -filter "direction == input" tlb_*]
set tlb_outputs [get_ports -filter "direction == output" tlb_*]
set_input_delay {*}$clk_outside -max [dict get $budget tlb] $tlb_inputs
set_input_delay {*}$clk_outside -min 0 $tlb_inputs
set_output_delay {*}$clk_outside -max [dict get $budget tlb] $tlb_outputs
set_output_delay {*}$clk_outside -min 0 $tlb_outputs

# Register port (south edge)
set reg_inputs [get_ports -filter "direction == input" {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_clk_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_clk_outside -min 0 $reg_inputs
set_output_delay {*}$reg_clk_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_clk_outside -min 0 $reg_outputs

# Scan (south edge), half of each chain's clock period
set scan_clk_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_budget [expr {([dict get $budget period] + 1) / 2}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set_input_delay {*}$reg_clk_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clk_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[15]}]

# Clock crossings
# Bound every path between clk and reg_clk to one core period and drop its hold
# check. The two clocks are asynchronous, and each crossing enters a two-stage
# synchronizer or a register that a synchronized handshake qualifies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
