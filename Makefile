# Panaro-L1D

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

# Bench, coverage and mutants on the RTL, at the period of SPEED_GRADE
bench: $(if $(GRADE_SUFFIX),grade-design)
	signoff run signoff/$(LEVEL).toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench$(GRADE_SUFFIX)

mutants:
	signoff run signoff/$(LEVEL).toml --only coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants

docs:
	mkdir -p build/doc
	for f in doc/*.rst; do python3 -m docutils --halt=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; done
