# Panaro-L1D implementation targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow

# Speed grade: 900mhz, or 1ghz with its settings in config_1ghz.mk. A grade
# other than 900mhz builds in a folder of its own and signs off as its own level.
SPEED_GRADE ?= 900mhz
export SPEED_GRADE
ifeq ($(filter 900mhz 1ghz,$(SPEED_GRADE)),)
$(error unknown speed grade '$(SPEED_GRADE)')
endif
GRADE_SUFFIX = $(if $(filter 900mhz,$(SPEED_GRADE)),,_$(SPEED_GRADE))
FLOW_CONFIG = $(FLOW_DIR)/config$(GRADE_SUFFIX).mk
FLOW_CONFIG_FILES = $(FLOW_DIR)/config.mk $(if $(GRADE_SUFFIX),$(FLOW_CONFIG))
LEVEL = panaro_l1d$(GRADE_SUFFIX)

GRADE_PERIOD_NS = $(if $(GRADE_SUFFIX),1.0,1.111)
GRADE_CLOCK_JQ = .clocks |= map(if .port == "clk" then .period_ns = $$period | .target_ns = $$period else . end)

# Threads of each grade, pinned so that the runs repeat and the two grades
# fit the machine's 15 cores side by side
GRADE_THREADS_900mhz = 8
GRADE_THREADS_1ghz = 7

FLOW_WORK ?= $(FLOW_PROJECT)/build/flow$(GRADE_SUFFIX)
FLOW_THREADS ?= $(GRADE_THREADS_$(SPEED_GRADE))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/panaro_l1d/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so it is passed on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The stock flow's do- targets name no files that they read, so its make runs
# with -j1: under `make signoff`'s -j 2, a free job slot ran do-gds beside
# do-finish, and the GDS merge read a 6_final.def that was not written yet.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)"
CHECK_THREADS ?= 2
OPENROAD_BATCH = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Stage inputs, each with its part of config.mk
SYNTH_INPUTS = $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv)) $(FLOW_PROJECT)/constraints/panaro_l1d_func.sdc \
  $(FLOW_PROJECT)/constraints/panaro_l1d_flow.sdc
SYNTH_SETTINGS = Synthesis|Timing corners
FLOORPLAN_INPUTS = $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_pads.tcl
FLOORPLAN_SETTINGS = Floorplan|Macro placement|Power grid
PLACE_INPUTS = $(FLOW_DIR)/spare_islands.tcl $(FLOW_DIR)/spare_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/pin_place.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/set_rc.tcl \
  $(FLOW_DIR)/pin_restore.tcl $(FLOW_PROJECT)/constraints/panaro_l1d_pins.tcl
PLACE_SETTINGS = Pins|Placement
CTS_INPUTS = $(FLOW_DIR)/set_rc.tcl $(FLOW_DIR)/cts_prepare.tcl $(FLOW_DIR)/cts_finish.tcl $(FLOW_DIR)/scan_restitch.tcl \
  $(FLOW_PROJECT)/constraints/panaro_l1d_func.sdc $(FLOW_PROJECT)/constraints/panaro_l1d_flow.sdc
CTS_SETTINGS = Clock tree
ROUTE_SETTINGS = Routing
ROUTE_REPAIR_INPUTS = $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/route_repair_edit.tcl $(FLOW_DIR)/route_session.tcl \
  $(FLOW_DIR)/clock_leaf_split.tcl
ROUTE_REPAIR_SETTINGS = Post-route repair
FINISH_INPUTS = $(FLOW_DIR)/final_rc.tcl
FINISH_SETTINGS = Finishing

# Section headings of config.mk and of a grade's settings. A comment line
# inside a section does not end it.
FLOW_SECTIONS = Synthesis|Timing corners|Floorplan|Macro placement|Power grid|Pins|Placement|Clock tree|Routing|Finishing|Post-route repair

# Run a stage when the hash of its inputs, its settings and the stamp of the
# stage before differs from its own stamp, or when its result is missing.
# $(1) stage, $(2) input files, $(3) config.mk sections, $(4) result, $(5) command
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(2); awk '/^# ($(FLOW_SECTIONS))$$/{keep = ($$0 ~ /^# ($(3))$$/)} keep' $(FLOW_CONFIG_FILES); } | sha256sum | cut -c1-16 ); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(4) ]; then \
	  echo "$(1): inputs unchanged, keeping $(notdir $(4))"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(5) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: short-edge-gaps short-edge-gaps-bad short-edge-gap-owners signoff-level signoff-base-steps signoff-eco-steps grade-design synth floorplan place cts grt route route-repair finish power-sources congestion-image ci-place check-clock check-clock-bad hold-loop-routed \
  check-floorplan-routed check-floorplan-spare-bad check-floorplan-macro-bad pin-file layout-image-routed layout-picture drop-map routed-timing signoff flow-checks early-signoff check-floorplan check-floorplan-bad hold-loop hold-loop-bad \
  placed-timing layout-image flow-checks-bad

# The design as a grade's sign-off reads it: the same sources at its period
grade-design:
	@mkdir -p $(FLOW_WORK)
	jq --argjson period $(GRADE_PERIOD_NS) '$(GRADE_CLOCK_JQ)' $(FLOW_PROJECT)/design.json > $(FLOW_WORK)/design.json

synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$(FLOW_RESULTS)/1_synth.odb,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_STAMPS)/synth $(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),$(FLOW_RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan)

place: floorplan
	$(call flow_stage,place,$(FLOW_STAMPS)/floorplan $(PLACE_INPUTS),$(PLACE_SETTINGS),$(FLOW_RESULTS)/3_place.odb,\
	  $(ORFS) do-place)

cts: place
	$(call flow_stage,cts,$(FLOW_STAMPS)/place $(CTS_INPUTS),$(CTS_SETTINGS),$(FLOW_RESULTS)/4_cts.odb,\
	  $(ORFS) do-cts)

grt: cts
	$(call flow_stage,grt,$(FLOW_STAMPS)/cts $(FLOW_DIR)/grt_prepare.tcl,$(ROUTE_SETTINGS),$(FLOW_RESULTS)/5_1_grt.odb,\
	  $(ORFS) do-5_1_grt)

# Keep the router's database as 5_route_base, so that the repair after
# routing writes the 5_route.odb and .sdc that the finishing stage reads.
route: grt
	$(call flow_stage,route,$(FLOW_STAMPS)/grt $(FLOW_DIR)/drt_finish.tcl,$(ROUTE_SETTINGS),$(FLOW_RESULTS)/5_route_base.odb,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  mv $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_base.sdc && \
	  mv $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_base.odb)

route-repair: route
	$(call flow_stage,route-repair,$(FLOW_STAMPS)/route $(ROUTE_REPAIR_INPUTS),$(ROUTE_REPAIR_SETTINGS),$(FLOW_RESULTS)/5_route.odb,\
	  rm -f $(FLOW_RESULTS)/5_route.odb && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair && \
	  test -s $(FLOW_RESULTS)/5_route.odb)

finish: route-repair
	$(call flow_stage,finish,$(FLOW_STAMPS)/route-repair $(FINISH_INPUTS),$(FINISH_SETTINGS),$(FLOW_RESULTS)/6_final.gds,\
	  $(ORFS) do-finish do-gds)

# Floorplan and scan targets on the placed design
check-floorplan: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG="$(FLOW_CONFIG_FILES)" \
	  $(if $(GRADE_SUFFIX),REFERENCE_ODB=$(FLOW_PROJECT)/build/flow/results/asap7/panaro_l1d/base/3_place.odb) \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# Show the check failing on settings that allow signals on M8
check-floorplan-bad: place
	@echo "check_floorplan on tests/cases/config_routing_m8.mk, which must fail"
	@if CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_PROJECT)/tests/cases/config_routing_m8.mk \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_floorplan.tcl > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
	  cat $(FLOW_WORK)/check_floorplan_bad.log; echo "check_floorplan passed a bad input"; exit 1; \
	fi
	@grep -E "^FAIL" $(FLOW_WORK)/check_floorplan_bad.log
	@grep -q "^FAIL  routing_layers" $(FLOW_WORK)/check_floorplan_bad.log || { echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan failed on the bad input, as it must"

# Show the check failing on a placement whose spare NAND2 has lost its tie
check-floorplan-spare-bad: place
	@echo "check_floorplan on a placement with spare_40_nand2_0/A off its tie cell, which must fail"
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_WORK)/spare_untied.odb \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/tests/cases/spare_untie.tcl
	@if CHECK_ODB=$(FLOW_WORK)/spare_untied.odb CHECK_CONFIG="$(FLOW_CONFIG_FILES)" \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_floorplan.tcl > $(FLOW_WORK)/check_spare_bad.log 2>&1; then \
	  cat $(FLOW_WORK)/check_spare_bad.log; echo "check_floorplan passed a bad input"; exit 1; \
	fi
	@grep -E "^FAIL" $(FLOW_WORK)/check_spare_bad.log
	@grep -q "^FAIL  spare_islands .*spare_40_nand2_0/A not tied" $(FLOW_WORK)/check_spare_bad.log || \
	  { echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan found the untied spare input, as it must"

# Show the macro and pin comparisons failing on a placement with one data
# macro and one pin moved
check-floorplan-macro-bad: place
	@echo "check_floorplan against this placement, on a copy with u_data_way[3] moved 0.27 um and core_req_valid 0.144 um, which must fail"
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_WORK)/macro_shifted.odb \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/tests/cases/macro_shift.tcl
	@if CHECK_ODB=$(FLOW_WORK)/macro_shifted.odb REFERENCE_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG="$(FLOW_CONFIG_FILES)" \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_floorplan.tcl > $(FLOW_WORK)/check_macro_bad.log 2>&1; then \
	  cat $(FLOW_WORK)/check_macro_bad.log; echo "check_floorplan passed a bad input"; exit 1; \
	fi
	@grep -E "^FAIL" $(FLOW_WORK)/check_macro_bad.log
	@grep "^FAIL  macros_as_reference" $(FLOW_WORK)/check_macro_bad.log | grep -qF 'u_data_way\[3\]' || \
	  { echo "check_floorplan failed for another reason"; exit 1; }
	@grep "^FAIL  pins_as_reference" $(FLOW_WORK)/check_macro_bad.log | grep -qF 'core_req_valid (' || \
	  { echo "check_floorplan did not find the moved pin"; exit 1; }
	@echo "check_floorplan found the moved macro and pin, as it must"

# The pins of the 900 MHz base as the 1 GHz grade's floorplan places them
pin-file:
	CHECK_ODB=$(FLOW_PROJECT)/build/flow/results/asap7/panaro_l1d/base/3_place.odb PIN_FILE=$(FLOW_PROJECT)/constraints/panaro_l1d_pins.tcl \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/pin_file.tcl

# Placed timing at SS and the hold loop on its own
placed-timing: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/placed_timing.tcl

hold-loop: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/hold_loop_slack.tcl

# Show the hold loop check failing when a group of startpoints is empty: the
# base has no fill hold, which the ECO revision's check requires; and when
# no path to the SRAM pins passes the nets named as the fill hold
hold-loop-bad: place
	@echo "hold loop of the ECO revision on the placed base, which must fail"
	@if HOLD_LOOP_REVISION=eco CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/hold_loop_slack.tcl \
	  > $(FLOW_WORK)/hold_loop_bad.log 2>&1; then \
	  cat $(FLOW_WORK)/hold_loop_bad.log; echo "the hold loop check passed a bad input"; exit 1; \
	fi
	@grep -q "no startpoints in group fill_hold" $(FLOW_WORK)/hold_loop_bad.log || { tail -5 $(FLOW_WORK)/hold_loop_bad.log; echo "the hold loop check failed for another reason"; exit 1; }
	@echo "the hold loop check failed on the empty fill hold group, as it must"
	@echo "hold loop of the ECO revision on the placed base with two nets that reach no SRAM pin named as the fill hold, which must fail"
	BAD_ODB=$(FLOW_WORK)/hold_loop_bad_fill.odb CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/hold_loop_bad_fill.tcl \
	  > $(FLOW_WORK)/hold_loop_bad_fill_write.log 2>&1 || { tail -5 $(FLOW_WORK)/hold_loop_bad_fill_write.log; exit 1; }
	@if HOLD_LOOP_REVISION=eco CHECK_ODB=$(FLOW_WORK)/hold_loop_bad_fill.odb $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/hold_loop_slack.tcl \
	  > $(FLOW_WORK)/hold_loop_bad_fill.log 2>&1; then \
	  tail -5 $(FLOW_WORK)/hold_loop_bad_fill.log; echo "the hold loop check passed a bad input"; exit 1; \
	fi
	@grep -q "worst paths from the fill hold's registers to the SRAM pins passes the fill hold" $(FLOW_WORK)/hold_loop_bad_fill.log || \
	  { tail -5 $(FLOW_WORK)/hold_loop_bad_fill.log; echo "the hold loop check failed for another reason"; exit 1; }
	@rm -f $(FLOW_WORK)/hold_loop_bad_fill.odb
	@echo "the hold loop check found no path through the misnamed fill hold, as it must"

# Continuous integration: synthesis through detailed placement, then the checks
# four at a time, each on two threads
ci-place: place
	$(MAKE) --no-print-directory -j 4 -f $(FLOW_DIR)/flow.mk flow-checks early-signoff check-floorplan check-floorplan-bad check-floorplan-spare-bad check-floorplan-macro-bad hold-loop hold-loop-bad

flow-checks: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_placed.tcl

early-signoff: place $(if $(GRADE_SUFFIX),grade-design)
	cd $(FLOW_PROJECT) && signoff run signoff/$(LEVEL).toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early$(GRADE_SUFFIX)

# Placement picture for the documents
layout-image: place
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def" | openroad -no_init -no_splash -exit
	mkdir -p $(FLOW_PROJECT)/doc/images
	$(or $(PYTHON_EXE),python3) $(FLOW_PROJECT)/scripts/layout_image.py $(FLOW_WORK)/3_place.def $(FLOW_PROJECT)/doc/images/panaro_l1d_placed.png

# Routed picture for the documents
layout-image-routed: finish
	mkdir -p $(FLOW_PROJECT)/doc/images
	$(or $(PYTHON_EXE),python3) $(FLOW_PROJECT)/scripts/layout_image.py --routed $(FLOW_RESULTS)/6_final.def \
	  $(FLOW_PROJECT)/doc/images/panaro_l1d$(GRADE_SUFFIX)_routed.png

# Small layout picture: macros, cells by kind and the clock tree above the leaves
layout-picture: finish
	CHECK_ODB=$(FINAL_ODB) DUMP_FILE=$(FLOW_WORK)/layout_dump.txt $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/layout_dump.tcl
	mkdir -p $(FLOW_PROJECT)/doc/images
	python3 $(FLOW_PROJECT)/scripts/layout_picture.py $(FLOW_WORK)/layout_dump.txt $(FLOW_PROJECT)/doc/images/panaro_l1d$(GRADE_SUFFIX)_layout.png

# Drop map of a sign-off run's IR reports
DROP_MAP_IR ?= $(FLOW_PROJECT)/$(SIGNOFF_OUT)/ir
drop-map:
	$(or $(PYTHON_EXE),python3) $(FLOW_PROJECT)/scripts/drop_map.py $(FLOW_PROJECT)/doc/images/panaro_l1d_drop_grid.png \
	  $(DROP_MAP_IR)/VDD.voltage.csv $(DROP_MAP_IR)/VSS.voltage.csv

# Routing use of the routed design: the busiest layer of each tile
congestion-image: finish
	mkdir -p $(FLOW_PROJECT)/doc/images
	$(or $(PYTHON_EXE),python3) $(FLOW_PROJECT)/scripts/congestion_image.py $(FLOW_RESULTS)/6_final.def \
	  $(FLOW_PROJECT)/doc/images/panaro_l1d_congestion.png

# Show the flow checks failing on constraints that name a missing port
flow-checks-bad: place
	@echo "check_placed on tests/cases/func_misnamed_port.sdc, which must fail"
	@if cd $(FLOW_PROJECT) && CHECK_SDC=tests/cases/func_misnamed_port.sdc CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_placed.tcl > $(FLOW_WORK)/check_placed_bad.log 2>&1; then \
	  cat $(FLOW_WORK)/check_placed_bad.log; echo "check_placed passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  constraints" $(FLOW_WORK)/check_placed_bad.log || { echo "check_placed failed for another reason"; exit 1; }
	@echo "check_placed failed on the bad input, as it must"

# Clock insertion, skew and SLVT share on the routed design
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

check-clock: finish
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_clock.tcl

# Show the clock check failing on tighter limits, the SLVT share among them
check-clock-bad: finish
	@echo "check_clock with tests/cases/clock_targets_tight.txt, which must fail"
	@if CLOCK_TARGETS=$(FLOW_PROJECT)/tests/cases/clock_targets_tight.txt CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_clock.tcl > $(FLOW_WORK)/check_clock_bad.log 2>&1; then \
	  cat $(FLOW_WORK)/check_clock_bad.log; echo "check_clock passed a bad input"; exit 1; \
	fi
	@grep -E "^(PASS|FAIL)" $(FLOW_WORK)/check_clock_bad.log
	@grep -q "^FAIL  slvt_share" $(FLOW_WORK)/check_clock_bad.log || { echo "check_clock failed for another reason"; exit 1; }
	@echo "check_clock failed on the tight SLVT limit, as it must"

# Gaps at short edges, measured on the whole layout
# The layout check's rule deck leaves some of the manual's gaps at short
# edges unmeasured and reads only some windows of the die, so
# scripts/short_edge_gaps.drc measures them all on the streamed layout.
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
SHORT_EDGE_NAME = $(LEVEL)
SHORT_EDGE_WORK = $(FLOW_PROJECT)/build/short_edge_gaps
SHORT_EDGE_THREADS ?= 4
short-edge-gaps: finish
	@mkdir -p $(SHORT_EDGE_WORK)
	@test -s $(FINAL_GDS) || { echo "short-edge gaps: no layout $(FINAL_GDS)"; exit 2; }
	rm -f $(SHORT_EDGE_WORK)/$(SHORT_EDGE_NAME).lyrdb
	klayout -b -r $(FLOW_PROJECT)/scripts/short_edge_gaps.drc -rd in_gds=$(FINAL_GDS) \
	  -rd report=$(SHORT_EDGE_WORK)/$(SHORT_EDGE_NAME).lyrdb -rd threads=$(SHORT_EDGE_THREADS) > $(SHORT_EDGE_WORK)/$(SHORT_EDGE_NAME).log 2>&1
	python3 $(FLOW_PROJECT)/scripts/short_edge_gaps.py $(SHORT_EDGE_WORK)/$(SHORT_EDGE_NAME).lyrdb $(SHORT_EDGE_WORK)/$(SHORT_EDGE_NAME).txt

# Show the check failing on a layout with one gap of each kind too small,
# and passing on the same layout with the gaps opened to the rules' values
# (tests/cases/short_edge_gaps.py draws both)
short-edge-gaps-bad:
	@mkdir -p $(SHORT_EDGE_WORK)
	klayout -b -r $(FLOW_PROJECT)/tests/cases/short_edge_gaps.py -rd out_dir=$(SHORT_EDGE_WORK) > $(SHORT_EDGE_WORK)/cases.log 2>&1 || { cat $(SHORT_EDGE_WORK)/cases.log; exit 1; }
	@for case in bad good; do \
	  rm -f $(SHORT_EDGE_WORK)/$$case.lyrdb; \
	  klayout -b -r $(FLOW_PROJECT)/scripts/short_edge_gaps.drc -rd in_gds=$(SHORT_EDGE_WORK)/$$case.gds \
	    -rd report=$(SHORT_EDGE_WORK)/$$case.lyrdb -rd threads=1 > $(SHORT_EDGE_WORK)/$$case.log 2>&1 || { cat $(SHORT_EDGE_WORK)/$$case.log; exit 1; }; \
	done
	@if python3 $(FLOW_PROJECT)/scripts/short_edge_gaps.py $(SHORT_EDGE_WORK)/bad.lyrdb $(SHORT_EDGE_WORK)/bad.txt > /dev/null; then \
	  cat $(SHORT_EDGE_WORK)/bad.txt; echo "short-edge gaps passed a bad layout"; exit 1; fi
	@cat $(SHORT_EDGE_WORK)/bad.txt
	@for rule in M1.S.2 M2.S.3 M2.S.4 M3.S.2 M3.S.5 M8.S.2 M8.S.3 M9.S.2; do \
	  grep -Eq "^$$rule +top cell +1 " $(SHORT_EDGE_WORK)/bad.txt || { echo "short-edge gaps missed the bad $$rule gap"; exit 1; }; \
	done
	@grep -q "^FAIL: 8 markers in the top cell" $(SHORT_EDGE_WORK)/bad.txt || { echo "short-edge gaps found other markers than the eight bad gaps"; exit 1; }
	@python3 $(FLOW_PROJECT)/scripts/short_edge_gaps.py $(SHORT_EDGE_WORK)/good.lyrdb $(SHORT_EDGE_WORK)/good.txt > /dev/null || \
	  { cat $(SHORT_EDGE_WORK)/good.txt; echo "short-edge gaps failed the layout with the gaps opened"; exit 1; }
	@tail -n 1 $(SHORT_EDGE_WORK)/good.txt
	@rm -f $(SHORT_EDGE_WORK)/absent.lyrdb
	@if python3 $(FLOW_PROJECT)/scripts/short_edge_gaps.py $(SHORT_EDGE_WORK)/absent.lyrdb $(SHORT_EDGE_WORK)/absent.txt; then \
	  echo "short-edge gaps passed without a report"; exit 1; fi
	@echo "short-edge gaps failed on each bad gap and on a missing report, and passed with the gaps opened, as it must"

# What draws each edge of the gaps that make short-edge-gaps found on the
# same layout (a library cell, a via's pad or a wire of the top cell),
# counted by rule; a report with no bar, which fails only when it can't
# trace a marker
short-edge-gap-owners:
	@test -s $(SHORT_EDGE_WORK)/$(SHORT_EDGE_NAME).lyrdb || { echo "short-edge gap owners: no report of make short-edge-gaps for $(SHORT_EDGE_NAME)"; exit 2; }
	$(or $(PYTHON_EXE),python3) $(FLOW_PROJECT)/scripts/short_edge_gap_owners.py $(FINAL_GDS) \
	  $(SHORT_EDGE_WORK)/$(SHORT_EDGE_NAME).lyrdb $(SHORT_EDGE_WORK)/$(SHORT_EDGE_NAME)_owners.txt

# Routed timing at both corners
routed-timing: finish
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/placed_timing.tcl

# Hold loop and floorplan on the routed design
hold-loop-routed: finish
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/hold_loop_slack.tcl

# A grade other than 900mhz keeps the 900 MHz base's macros, so its check
# compares them with that layout
REFERENCE_ODB = $(FLOW_PROJECT)/build/flow/results/asap7/panaro_l1d/base/6_final.odb
check-floorplan-routed: finish
	CHECK_ODB=$(FINAL_ODB) CHECK_CONFIG="$(FLOW_CONFIG_FILES)" $(if $(GRADE_SUFFIX),REFERENCE_ODB=$(REFERENCE_ODB)) \
	  $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# Full rebuild to GDS of both grades side by side, then sign-off of both
# revisions of each grade and the project's own checks on each. Every step
# runs, each failure leaves a file in a grade's SIGNOFF_FAILED, and the target
# fails at the end. SIGNOFF_ARGS=--record renews runs/signoff.csv after a
# change that moves the main figures.
GRADES = 900mhz 1ghz
SIGNOFF_OUT ?= build/signoff/full$(GRADE_SUFFIX)
SIGNOFF_FAILED = $(FLOW_WORK)/signoff_failed
SIGNOFF_FAILED_ALL = $(FLOW_PROJECT)/build/signoff_failed
PROJECT_MAKE = $(MAKE) --no-print-directory -C $(FLOW_PROJECT)
signoff:
	@rm -rf $(SIGNOFF_FAILED_ALL) && mkdir -p $(SIGNOFF_FAILED_ALL)
	-$(PROJECT_MAKE) --output-sync=line -j 2 $(addprefix finish-,$(GRADES))
	-$(PROJECT_MAKE) --output-sync=line -j 2 $(addprefix signoff-level-,$(GRADES))
	-$(PROJECT_MAKE) latency || touch $(SIGNOFF_FAILED_ALL)/latency
	@failed="$$(ls $(SIGNOFF_FAILED_ALL))"; \
	  for grade in $(GRADES); do \
	    folder=$(FLOW_PROJECT)/build/flow$$(test $$grade = 900mhz || echo _$$grade)/signoff_failed; \
	    if [ -d $$folder ]; then failed="$$failed $$(ls $$folder | sed "s/^/$$grade:/")"; else failed="$$failed $$grade:not-run"; fi; \
	  done; \
	  failed=$$(echo $$failed); if [ -n "$$failed" ]; then echo "Sign-off steps failed: $$failed"; exit 1; fi
	@echo "Every sign-off step passed"

finish-%:
	$(PROJECT_MAKE) SPEED_GRADE=$* finish

signoff-level-%:
	$(PROJECT_MAKE) SPEED_GRADE=$* signoff-level

# Sign-off of one grade's two revisions on its finished base
# The base's sign-off and checks and the ECO revision's route, sign-off and
# checks need only the finished base, so the two run side by side: the ECO
# route (ECO_THREADS) beside the base's sign-off (FLOW_THREADS) keeps within
# the machine, and the ECO revision's sign-off starts when the base's has
# ended. Each step leaves a file in SIGNOFF_FAILED when it fails.
signoff-level: $(if $(GRADE_SUFFIX),grade-design)
	@rm -rf $(SIGNOFF_FAILED) && mkdir -p $(SIGNOFF_FAILED)
	@test -s $(FLOW_RESULTS)/6_final.gds || { touch $(SIGNOFF_FAILED)/finish; echo "$(LEVEL): no finished layout"; exit 1; }
	@rm -f $(SIGNOFF_OUT)/report.json
	-$(PROJECT_MAKE) --output-sync=line -j 2 signoff-base-steps signoff-eco-steps
	@failed="$$(ls $(SIGNOFF_FAILED))"; if [ -n "$$failed" ]; then echo "$(LEVEL): sign-off steps failed:" $$failed; exit 1; fi
	@echo "$(LEVEL): every sign-off step passed"

signoff-base-steps:
	-cd $(FLOW_PROJECT) && signoff run signoff/$(LEVEL).toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)/signoff
	-$(PROJECT_MAKE) xcheck || touch $(SIGNOFF_FAILED)/xcheck
	-$(PROJECT_MAKE) xcheck-netlist XCHECK_NETLIST=$(FLOW_RESULTS)/6_final.v || touch $(SIGNOFF_FAILED)/xcheck-netlist
	-$(PROJECT_MAKE) scan-shift SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v || touch $(SIGNOFF_FAILED)/scan-shift
	-$(PROJECT_MAKE) check-clock || touch $(SIGNOFF_FAILED)/check-clock
	-$(PROJECT_MAKE) hold-loop-routed || touch $(SIGNOFF_FAILED)/hold-loop-routed
	-$(PROJECT_MAKE) check-floorplan-routed || touch $(SIGNOFF_FAILED)/check-floorplan-routed
	-$(PROJECT_MAKE) short-edge-gaps || touch $(SIGNOFF_FAILED)/short-edge-gaps
	-$(PROJECT_MAKE) short-edge-gap-owners || touch $(SIGNOFF_FAILED)/short-edge-gap-owners

signoff-eco-steps:
	-$(PROJECT_MAKE) eco-finish || touch $(SIGNOFF_FAILED)/eco-finish
	-$(PROJECT_MAKE) eco-synth || touch $(SIGNOFF_FAILED)/eco-synth
	@while [ ! -f $(SIGNOFF_OUT)/report.json ] && [ ! -f $(SIGNOFF_FAILED)/signoff ]; do sleep 30; done
	-cd $(FLOW_PROJECT) && signoff run signoff/$(LEVEL)_eco.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)_eco $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)/signoff-eco
	-$(PROJECT_MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v XCHECK_WORK_NAME=xcheck_netlist_eco || touch $(SIGNOFF_FAILED)/xcheck-netlist-eco
	-$(PROJECT_MAKE) eco-scan-shift || touch $(SIGNOFF_FAILED)/scan-shift-eco
	-$(PROJECT_MAKE) check-clock FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_SPEF=$(ECO_RESULTS)/6_final.spef || touch $(SIGNOFF_FAILED)/check-clock-eco
	-$(PROJECT_MAKE) eco-hold-loop || touch $(SIGNOFF_FAILED)/hold-loop-eco
	-$(PROJECT_MAKE) short-edge-gaps FINAL_GDS=$(ECO_RESULTS)/6_final.gds SHORT_EDGE_NAME=$(LEVEL)_eco || touch $(SIGNOFF_FAILED)/short-edge-gaps-eco
	-$(PROJECT_MAKE) short-edge-gap-owners FINAL_GDS=$(ECO_RESULTS)/6_final.gds SHORT_EDGE_NAME=$(LEVEL)_eco || touch $(SIGNOFF_FAILED)/short-edge-gap-owners-eco

# Bump feed points for the drop analysis, from the power grid of the fixed
# outline. The file is committed, so rerun this after a change to the outline
# or the grid and commit the result.
power-sources: floorplan
	{ echo "# Generated by scripts/bump_sources.tcl (make power-sources) from the floorplan's grid; do not edit"; \
	  echo "[power]"; \
	  CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/bump_sources.tcl \
	    | grep -E '^(# (VDD|VSS):|sources\.)'; } > $(FLOW_WORK)/power_sources.toml
	test "$$(grep -c '^sources\.' $(FLOW_WORK)/power_sources.toml)" -eq 2
	cp $(FLOW_WORK)/power_sources.toml $(FLOW_PROJECT)/signoff/panaro_l1d_power.toml
