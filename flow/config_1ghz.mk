# Panaro-L1D flow settings of the 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
export SPEED_GRADE = 1ghz
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Placement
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
