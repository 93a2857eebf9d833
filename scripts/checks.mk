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

XCHECK_WORK_NAME ?= xcheck_netlist
xcheck-netlist:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/xcheck/xcheck.py --netlist $(XCHECK_NETLIST) --work $(CHECKS_WORK)/$(XCHECK_WORK_NAME)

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

# Power, leakage and SLVT share of both grades from their base sign-off
# reports (make signoff) and final netlists, per copy and for the chip
CHIP_COPIES = 96
GRADE_POWER_RUN ?= make signoff at commit $(shell git -C $(CHECKS_ROOT) rev-parse --short HEAD)
.PHONY: grade-power grade-power-bad
grade-power:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/grade_power.py --copies $(CHIP_COPIES) --run "$(GRADE_POWER_RUN)" \
	  --grade 900mhz build/signoff/full/report.json build/flow/results/asap7/panaro_l1d/base/6_final.v \
	  --grade 1ghz build/signoff/full_1ghz/report.json build/flow_1ghz/results/asap7/panaro_l1d/base/6_final.v \
	  --out runs/grade_power.txt

# Show the table refused for a report without its leakage figure, and made
# for the same report with it
grade-power-bad:
	@mkdir -p $(CHECKS_ROOT)/$(CHECKS_WORK)/grade_power_bad
	@cd $(CHECKS_ROOT) && work=$(CHECKS_WORK)/grade_power_bad && \
	  jq '.figures.leakage_power_mw = 3.25' tests/cases/power_report_no_leakage.json > $$work/with_leakage.json && \
	  $(CHECKS_PYTHON) scripts/grade_power.py --copies 96 --out $$work/good.txt \
	    --grade a $$work/with_leakage.json tests/cases/power_netlist.v --grade b $$work/with_leakage.json tests/cases/power_netlist.v \
	    > /dev/null || { echo "grade_power refused a good input"; exit 1; }
	@cd $(CHECKS_ROOT) && work=$(CHECKS_WORK)/grade_power_bad && \
	  if $(CHECKS_PYTHON) scripts/grade_power.py --copies 96 --out $$work/bad.txt \
	    --grade a $$work/with_leakage.json tests/cases/power_netlist.v \
	    --grade b tests/cases/power_report_no_leakage.json tests/cases/power_netlist.v 2> $$work/bad.log; then \
	  echo "grade_power passed a report without leakage"; exit 1; fi; \
	  grep -q "figure leakage_power_mw is missing" $$work/bad.log || { echo "grade_power failed for another reason"; cat $$work/bad.log; exit 1; }
	@echo "grade_power refused the report without its leakage figure, as it must"
