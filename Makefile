# Panaro-L1D

SIGNOFF_CONFIG = signoff/panaro_l1d.toml
SIGNOFF_THREADS ?= 6

.DEFAULT_GOAL := test

include flow/flow.mk
include flow/eco.mk
include scripts/latency/latency.mk
include flow/clock.mk
include flow/handoff.mk
include scripts/checks.mk
-include model/murphi/model.mk

.PHONY: test bench mutants docs

# The check that every landing must pass
test:
	bash .ci/test

# Bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants

docs:
	mkdir -p build/doc
	for f in doc/*.rst; do python3 -m docutils --halt=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; done
