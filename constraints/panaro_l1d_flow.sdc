# Panaro-L1D constraints for implementation

source $::env(PROJECT_DIR)/constraints/panaro_l1d_func.sdc

# Free the scan enable
# The functional mode holds scan_en at 0, which hides its net from repair and
# left 8,262 scan-enable pins on one unbuffered net. Left free here, its
# buffer tree is built and repaired for slew, capacitance and hold.
unset_case_analysis [get_ports scan_en]

# Bound scan_en by its shift-mode budget
# scan_en changes only between shift and capture, on the 100 MHz shift clock,
# where the tester takes 5 ns of the 10 ns period. Timed against the 1.111 ns
# core period instead, the tree to 8,262 pins across the die missed setup by
# 104 ps and drew repair away from the functional paths. The bound counts from
# the input delay of half the core period above, so the tree gets less than
# its 5 ns in shift.
# In the functional mode scan_en is tied at 0, so no functional path starts
# at it. Its hold check is the same in both modes and stays as it is.
set_max_delay 5000 -from [get_ports scan_en]
