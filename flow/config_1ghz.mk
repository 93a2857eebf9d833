# Panaro-L1D flow settings of the 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
export SPEED_GRADE = 1ghz
export ABC_CLOCK_PERIOD_IN_PS = 1000
