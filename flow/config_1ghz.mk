# Panaro-L1D flow settings of the 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
export SPEED_GRADE = 1ghz
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Placement
# The grade takes the base's pins from constraints/panaro_l1d_pins.tcl, as
# the 900 MHz base does (config.mk)
export PORT_BUFFERS_AT_PINS = 1
# SLVT spare cells, because the fill-order change adds its set compare on
# the hold loop, whose slack at 1.0 ns is 111 ps less than at 900 MHz
export SPARE_FLAVOR = SL

# Clock tree
# Capture leaves of paths within 40 ps of failing are delayed by one buffer
# (about 20 ps at SS) while they arrive ahead of their launch leaves.
export CLOCK_CAPTURE_ROUNDS = 3
export CLOCK_CAPTURE_MARGIN = 40
export CLOCK_CAPTURE_STEP = 20
# Leaves more than 45 ps ahead of the latest sink are delayed (60 ps in the
# 900 MHz grade). In run release_1_2 the leaves spanned 59.6 ps at the tree
# stage and the sinks 87.0 ps at SS once routed (limit 80 ps), the earliest a
# spare flip-flop on an ungated leaf (262 ps) and the latest a gated PLRU set
# (349.0 ps); the 15 ps taken off leave room for that growth.
export CLOCK_SKEW_GOAL = 45

# Post-route repair
# Split the clock nets whose routed wire makes a sink late. The tree plans
# no clock wire over about 33 ps at SS (the longest branch nets, 97 um, read
# 32 ps in run grade_1ghz_2); there the branch net clk_branch_25_0 read
# 83 ps into a leaf 24 um from its driver, routed around the macro of data
# way 12, and its sink was the latest by 45 ps.
export POST_ROUTE_CLOCK_DETOUR_WIRE = 40
