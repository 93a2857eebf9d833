# Port latencies of the base and ECO revisions

LATENCY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LATENCY_WORK = $(LATENCY_ROOT)/build/latency
LATENCY_PYTHON ?= python3

.PHONY: latency latency-base latency-bad

# Run +test=latency on both revisions side by side, then compare the logs
latency: eco-sources
	@mkdir -p $(LATENCY_WORK)
	@cd $(LATENCY_ROOT) && \
	  scripts/latency/run_bench.sh design.json $(LATENCY_WORK)/base & base=$$!; \
	  cd $(LATENCY_ROOT) && scripts/latency/run_bench.sh build/eco/design.json $(LATENCY_WORK)/eco & eco=$$!; \
	  status=0; wait $$base || status=1; wait $$eco || status=1; exit $$status
	$(LATENCY_PYTHON) $(LATENCY_ROOT)/scripts/latency/compare.py $(LATENCY_WORK)/base/run.log $(LATENCY_WORK)/eco/run.log

latency-base:
	@cd $(LATENCY_ROOT) && scripts/latency/run_bench.sh design.json $(LATENCY_WORK)/base

# Show the comparison failing on a store hit planted one cycle longer
# The planted log is the base log with the count of store_hit raised by one.
latency-bad: latency-base
	@echo "latency comparison of the base log with a copy whose store_hit is one cycle longer, which must fail"
	@awk '$$1 == "LATENCY" && $$2 == "store_hit" { $$3 = $$3 + 1 } { print }' $(LATENCY_WORK)/base/run.log \
	  > $(LATENCY_WORK)/planted_store.log
	@if $(LATENCY_PYTHON) $(LATENCY_ROOT)/scripts/latency/compare.py $(LATENCY_WORK)/base/run.log \
	  $(LATENCY_WORK)/planted_store.log > $(LATENCY_WORK)/bad.log 2>&1; then \
	  cat $(LATENCY_WORK)/bad.log; echo "the latency comparison passed a bad input"; exit 1; \
	fi
	@grep -E "^FAIL" $(LATENCY_WORK)/bad.log
	@test "$$(grep -c '^FAIL' $(LATENCY_WORK)/bad.log)" = 1 && grep -qE "^FAIL store_hit base [0-9]+ eco [0-9]+$$" $(LATENCY_WORK)/bad.log || \
	  { echo "the latency comparison failed for another reason"; exit 1; }
	@echo "the latency comparison failed on the planted store_hit, as it must"
