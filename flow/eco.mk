# ECO revision targets

ECO_WORK = $(FLOW_PROJECT)/build/eco$(GRADE_SUFFIX)
ECO_PATCHES = $(sort $(wildcard $(FLOW_PROJECT)/eco/*.patch))
ECO_FLOW = $(ECO_WORK)/flow
ECO_THREADS ?= 3
ECO_RESULTS = $(ECO_FLOW)/results/asap7/panaro_l1d/base

.PHONY: eco-sources eco-synth eco-bench

# Copy the base sources and apply every ECO patch in name order
eco-sources:
	rm -rf $(ECO_WORK)/rtl $(ECO_WORK)/tb $(ECO_WORK)/model $(ECO_WORK)/sim $(ECO_WORK)/design.json
	mkdir -p $(ECO_WORK)
	cp -r $(FLOW_PROJECT)/rtl $(FLOW_PROJECT)/tb $(FLOW_PROJECT)/model $(FLOW_PROJECT)/sim $(FLOW_PROJECT)/design.json $(ECO_WORK)/
	@for p in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$(basename $$p)"; \
	  patch -p1 -s -d $(ECO_WORK) < $$p || exit 1; \
	done
	@if find $(ECO_WORK) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco-sources: patch left rejects"; exit 1; fi
	@# Point the design's sources at the copy, since signoff reads every path from the project's root
	jq --arg dir build/eco$(GRADE_SUFFIX)/ --argjson period $(GRADE_PERIOD_NS) \
	  '(.files, .inc, .bench.files, .bench.inc, .bench.data) |= map($$dir + .) | .model |= $$dir + . | $(GRADE_CLOCK_JQ)' \
	  $(ECO_WORK)/design.json > $(ECO_WORK)/design.json.tmp
	mv $(ECO_WORK)/design.json.tmp $(ECO_WORK)/design.json

# Run the bench on the patched RTL
eco-bench: eco-sources
	cd $(FLOW_PROJECT) && signoff run signoff/$(LEVEL)_eco.toml --only lock,design,bench -j 2 --out build/so_eco_bench$(GRADE_SUFFIX)

# Synthesize the patched RTL with the flow's synthesis settings
eco-synth: eco-sources
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW) \
	  NUM_CORES=$(ECO_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" RTL_DIR=$(ECO_WORK)/rtl \
	  do-yosys-canonicalize do-yosys
	test -s $(ECO_RESULTS)/1_2_yosys.v

# The routed base database that the ECO starts from
ECO_BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(FLOW_RESULTS)/6_final.sdc
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW) \
  NUM_CORES=$(ECO_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)"

.PHONY: eco-route eco-finish eco-signoff eco-hold-loop eco-scan-shift eco-nets

# Apply the change to the routed base database, then route it in sessions of
# its own (flow/route_session.tcl) until a session writes the routed database or
# asks for no retry; the script bounds its own retries. The ORFS run target
# pipes its log through tee, so the databases are checked afterwards instead
# of the exit status.
ECO_ROUTE_SESSIONS = 8
eco-route: FLOW_STAMPS = $(ECO_FLOW)/stamps
eco-route:
	@test -s $(ECO_BASE_ODB) || { echo "eco-route: no base database at $(ECO_BASE_ODB)"; exit 1; }
	$(call flow_stage,eco-route,$(FLOW_DIR)/eco_apply.tcl $(FLOW_DIR)/route_session.tcl $(ECO_BASE_ODB),$(ROUTE_SETTINGS),$(ECO_RESULTS)/5_route.odb,\
	  ( mkdir -p $(ECO_RESULTS) && cd $(ECO_RESULTS) && rm -f 5_route.odb 5_eco_edit.odb eco_route_* && cd - >/dev/null && \
	    cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_route.sdc && \
	    ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_SDC=$(ECO_BASE_SDC) ECO_EDIT_ODB=$(ECO_RESULTS)/5_eco_edit.odb \
	      $(ECO_ORFS) RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco run && \
	    test -s $(ECO_RESULTS)/5_eco_edit.odb && \
	    for session in $$(seq $(ECO_ROUTE_SESSIONS)); do \
	      rm -f $(ECO_RESULTS)/eco_route_retry; \
	      ROUTE_EDIT_ODB=$(ECO_RESULTS)/5_eco_edit.odb ROUTE_OUTPUT_ODB=$(ECO_RESULTS)/5_route.odb \
	        ROUTE_STATE=$(ECO_RESULTS)/eco_route ROUTE_LABEL="ECO route" ROUTE_FILL=0 \
	        $(ECO_ORFS) RUN_SCRIPT=$(FLOW_DIR)/route_session.tcl RUN_LOG_NAME_STEM=5_eco_route_$$session run; \
	      test -s $(ECO_RESULTS)/5_route.odb && break; \
	      test -f $(ECO_RESULTS)/eco_route_retry || { echo "eco-route: session $$session failed"; break; }; \
	    done && \
	    test -s $(ECO_RESULTS)/5_route.odb ))

# Finish the ECO database as the base flow does: report, extraction and GDS
eco-finish: FLOW_STAMPS = $(ECO_FLOW)/stamps
eco-finish: eco-route
	$(call flow_stage,eco-finish,$(ECO_FLOW)/stamps/eco-route $(FINISH_INPUTS),$(FINISH_SETTINGS),$(ECO_RESULTS)/6_final.gds,\
	  $(ECO_ORFS) do-finish do-gds)

# Sign off the ECO revision, and run the project's checks on it
ECO_SIGNOFF_OUT ?= build/so_eco$(GRADE_SUFFIX)
eco-signoff: eco-synth eco-finish
	cd $(FLOW_PROJECT) && signoff run signoff/$(LEVEL)_eco.toml -j $(ECO_THREADS) --out $(ECO_SIGNOFF_OUT)

# Nets whose wires the ECO changed, with their layers and lengths
eco-nets:
	CHECK_ODB=$(ECO_BASE_ODB) NETS_REPORT=$(ECO_FLOW)/base_nets.txt $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/eco_nets.tcl
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb NETS_BASE=$(ECO_FLOW)/base_nets.txt NETS_REPORT=$(ECO_FLOW)/eco_nets.txt \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/eco_nets.tcl
	@cat $(ECO_FLOW)/eco_nets.txt

# Hold loop and scan shift on the finished ECO database
eco-hold-loop:
	HOLD_LOOP_REVISION=eco CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/hold_loop_slack.tcl

eco-scan-shift:
	cd $(FLOW_PROJECT) && python3 scripts/scan_shift/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v --work build/checks$(GRADE_SUFFIX)/scan_shift_eco
