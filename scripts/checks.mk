# Four-state reset check and scan shift simulation

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_PYTHON ?= python3
CHECKS_WORK = build/checks$(GRADE_SUFFIX)
CHECKS_RESULTS = build/flow$(GRADE_SUFFIX)/results/asap7/panaro_l1d/base

# The final netlist once routed, else the synthesized one
XCHECK_NETLIST ?= $(firstword $(wildcard $(CHECKS_ROOT)/$(CHECKS_RESULTS)/6_final.v) $(CHECKS_ROOT)/$(CHECKS_RESULTS)/1_2_yosys.v)

.PHONY: xcheck xcheck-netlist xcheck-bad scan-shift scan-shift-bad

xcheck:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/xcheck/xcheck.py --rtl --work $(CHECKS_WORK)/xcheck_rtl

xcheck-netlist:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/xcheck/xcheck.py --netlist $(XCHECK_NETLIST) --work $(CHECKS_WORK)/xcheck_netlist

# Show the check failing on RTL whose snoop response valid has lost its reset
xcheck-bad:
	@echo "xcheck on the RTL with tests/cases/xcheck_snoop_valid_no_reset.patch, which must fail"
	@cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/xcheck/xcheck.py --rtl \
	  --patch tests/cases/xcheck_snoop_valid_no_reset.patch --work $(CHECKS_WORK)/xcheck_bad; then \
	  echo "xcheck passed a bad input"; exit 1; \
	fi
	@cd $(CHECKS_ROOT) && grep -q "^X .* l2_snp_rsp_valid = x" $(CHECKS_WORK)/xcheck_bad/run.log || \
	  { echo "xcheck failed for another reason"; exit 1; }
	@echo "xcheck found l2_snp_rsp_valid unknown after reset, as it must"

# Shift every chain of SCAN_NETLIST, by default the flow's latest stitched netlist
SCAN_NETLIST ?=
scan-shift:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) \
	  --work $(CHECKS_WORK)/scan_shift

# Show the trace and the shift failing on a copy with two scan inputs swapped
scan-shift-bad:
	@echo "scan shift on a netlist with the scan inputs of chains 3 and 7 swapped, which must fail"
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py --trace-only --work $(CHECKS_WORK)/scan_intact
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) tests/cases/scan_swap.py $(CHECKS_WORK)/scan_intact/chains.json \
	  $(CHECKS_WORK)/scan_bad/swapped.v
	@cd $(CHECKS_ROOT) && if $(CHECKS_PYTHON) scripts/scan_shift/scan_shift.py --netlist $(CHECKS_WORK)/scan_bad/swapped.v \
	  --lengths-from $(CHECKS_WORK)/scan_intact/chains.json --work $(CHECKS_WORK)/scan_bad; then \
	  echo "scan shift passed a bad input"; exit 1; \
	fi
	@cd $(CHECKS_ROOT) && grep -q "^TRACE FAIL: chain 3 reaches scan_in\[7\]" $(CHECKS_WORK)/scan_bad/trace.log || \
	  { echo "the tracer did not find the swap"; exit 1; }
	@cd $(CHECKS_ROOT) && grep -q "^MISMATCH chain 3 " $(CHECKS_WORK)/scan_bad/run.log && \
	  grep -q "^MISMATCH chain 7 " $(CHECKS_WORK)/scan_bad/run.log || \
	  { echo "the shift did not fail on chains 3 and 7"; exit 1; }
	@echo "scan shift found the swapped chains 3 and 7, as it must"
