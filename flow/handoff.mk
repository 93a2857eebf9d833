# Hand-off views of the routed block

ifeq ($(filter %/flow.mk,$(MAKEFILE_LIST)),)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/handoff.mk
HANDOFF_REVISION ?= base
HANDOFF_VIEWS = $(FLOW_PROJECT)/build/handoff$(GRADE_SUFFIX)/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_VIEWS)/work
HANDOFF_SCRIPTS = $(FLOW_PROJECT)/scripts/handoff
HANDOFF_PYTHON ?= python3
HANDOFF_RESULTS_base = $(FLOW_RESULTS)
HANDOFF_RESULTS_eco = $(FLOW_PROJECT)/build/eco$(GRADE_SUFFIX)/flow/results/asap7/panaro_l1d/base
HANDOFF_RESULTS = $(HANDOFF_RESULTS_$(HANDOFF_REVISION))
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_NAMES = panaro_l1d.gds panaro_l1d.lef panaro_l1d_ss.lib panaro_l1d_ff.lib panaro_l1d.v panaro_l1d.spef \
  panaro_l1d_func.sdc panaro_l1d_shift.sdc
HANDOFF_FILES = $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_NAMES))
HANDOFF_CORNER_ss = slow
HANDOFF_CORNER_ff = fast
HANDOFF_MODES = func shift
HANDOFF_SIGNOFF_OUT = $(if $(filter /%,$(SIGNOFF_OUT)),,$(FLOW_PROJECT)/)$(SIGNOFF_OUT)
SIGNOFF_REPORT_base = $(HANDOFF_SIGNOFF_OUT)/report.json
SIGNOFF_REPORT_eco = $(HANDOFF_SIGNOFF_OUT)_eco/report.json
SIGNOFF_REPORT = $(SIGNOFF_REPORT_$(HANDOFF_REVISION))
SIGNOFF_CONFIG_base = $(FLOW_PROJECT)/signoff/$(LEVEL).toml
SIGNOFF_CONFIG_eco = $(FLOW_PROJECT)/signoff/$(LEVEL)_eco.toml

# Run an OpenROAD session into a log, and show the log's end if it fails
# $(1) label, $(2) log, $(3) environment and script
define handoff_session
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_VIEWS)
	@echo "handoff: $(1) started, log in $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(2) 2>&1; then tail -30 $(2); echo "handoff: $(1) failed"; exit 1; fi; \
	echo "handoff: $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff handoff-grade handoff-views check-handoff check-handoff-bad check-handoff-sdc check-handoff-sdc-bad

# Views of both revisions of both grades, then the check of each
handoff: $(addprefix handoff-,$(GRADES))

handoff-%:
	$(MAKE) --no-print-directory -C $(FLOW_PROJECT) SPEED_GRADE=$* handoff-grade

# Views of one grade's revisions from their routed databases
handoff-grade: finish
	$(MAKE) --no-print-directory -C $(FLOW_PROJECT) eco-finish
	$(HANDOFF_MAKE) -j 2 handoff-views HANDOFF_REVISION=base
	$(HANDOFF_MAKE) check-handoff HANDOFF_REVISION=base
	$(HANDOFF_MAKE) -j 2 handoff-views HANDOFF_REVISION=eco
	$(HANDOFF_MAKE) check-handoff HANDOFF_REVISION=eco

# Views from the database as it stands, without rebuilding the flow
handoff-views: $(HANDOFF_FILES)

$(HANDOFF_VIEWS)/panaro_l1d.gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/panaro_l1d.spef: $(HANDOFF_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Answers of the mean arrival procedures in the sign-off constraints, each
# mode and corner in a session of its own, as sign-off reads them
$(HANDOFF_WORK)/arrivals_%.txt: $(HANDOFF_ODB) $(HANDOFF_VIEWS)/panaro_l1d.spef \
  $(foreach mode,$(HANDOFF_MODES),$(FLOW_PROJECT)/constraints/panaro_l1d_$(mode).sdc) \
  $(HANDOFF_SCRIPTS)/mean_arrival.tcl $(HANDOFF_SCRIPTS)/corner_views.tcl
	$(call handoff_session,$* mean clock arrival,$(HANDOFF_WORK)/arrivals_$*.log,\
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_VIEWS)/panaro_l1d.spef \
	  HANDOFF_SDC=$(FLOW_PROJECT)/constraints/panaro_l1d_$(firstword $(subst _, ,$*)).sdc \
	  HANDOFF_CORNER=$(HANDOFF_CORNER_$(lastword $(subst _, ,$*))) HANDOFF_ARRIVALS=$@ \
	  $(OPENROAD_BATCH) $(HANDOFF_SCRIPTS)/mean_arrival.tcl)
	@grep -E "^(Answer|Clock)" $(HANDOFF_WORK)/arrivals_$*.log

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/arrivals_$(mode)_ss.txt $(HANDOFF_WORK)/arrivals_$(mode)_ff.txt)

# Stand-alone constraints of each mode, with one register clock pin for each
# clock that serves as the reference at SS and FF
$(HANDOFF_VIEWS)/panaro_l1d_%.sdc: $(FLOW_PROJECT)/constraints/panaro_l1d_%.sdc $(HANDOFF_WORK)/arrivals_%_ss.txt \
  $(HANDOFF_WORK)/arrivals_%_ff.txt $(HANDOFF_SCRIPTS)/standalone_sdc.py
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/standalone_sdc.py $< $(HANDOFF_WORK)/arrivals_$*_ss.txt \
	  $(HANDOFF_WORK)/arrivals_$*_ff.txt $(HANDOFF_WORK)/panaro_l1d_$*.sdc
	mv $(HANDOFF_WORK)/panaro_l1d_$*.sdc $@

# Abstract and netlist, both from one session
$(HANDOFF_VIEWS)/panaro_l1d.lef $(HANDOFF_VIEWS)/panaro_l1d.v &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/write_abstract.tcl
	$(call handoff_session,abstract and netlist,$(HANDOFF_WORK)/write_abstract.log,\
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_WORK)/panaro_l1d.lef HANDOFF_NETLIST=$(HANDOFF_WORK)/panaro_l1d.v \
	  $(OPENROAD_BATCH) $(HANDOFF_SCRIPTS)/write_abstract.tcl)
	mv $(HANDOFF_WORK)/panaro_l1d.v $(HANDOFF_VIEWS)/panaro_l1d.v
	mv $(HANDOFF_WORK)/panaro_l1d.lef $(HANDOFF_VIEWS)/panaro_l1d.lef

# Timing model constraints: the stand-alone functional SDC without the clock
# port driver
$(HANDOFF_WORK)/panaro_l1d_func_model.sdc: $(HANDOFF_VIEWS)/panaro_l1d_func.sdc $(HANDOFF_SCRIPTS)/model_sdc.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/model_sdc.py $< $@

# One timing model per corner, each in a session of its own
$(HANDOFF_VIEWS)/panaro_l1d_%.lib: $(HANDOFF_ODB) $(HANDOFF_VIEWS)/panaro_l1d.spef $(HANDOFF_WORK)/panaro_l1d_func_model.sdc \
  $(HANDOFF_SCRIPTS)/write_liberty.tcl $(HANDOFF_SCRIPTS)/corner_views.tcl
	$(call handoff_session,$* timing model,$(HANDOFF_WORK)/write_liberty_$*.log,\
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_VIEWS)/panaro_l1d.spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/panaro_l1d_func_model.sdc HANDOFF_CORNER=$(HANDOFF_CORNER_$*) \
	  HANDOFF_LIBERTY=$(HANDOFF_WORK)/panaro_l1d_$*.lib $(OPENROAD_BATCH) $(HANDOFF_SCRIPTS)/write_liberty.tcl)
	@grep -E "^(Reading|Writing)" $(HANDOFF_WORK)/write_liberty_$*.log
	mv $(HANDOFF_WORK)/panaro_l1d_$*.lib $@

# Every view present, not empty, and the Liberty and LEF pins equal to the
# netlist's ports, then the constraints
check-handoff:
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_views.py $(HANDOFF_VIEWS)
	HANDOFF_VIEWS=$(HANDOFF_VIEWS) $(OPENROAD_BATCH) $(HANDOFF_SCRIPTS)/read_views.tcl
	$(HANDOFF_MAKE) check-handoff-sdc

# Worst slack of each mode, setup at SS and hold at FF, in a session of its
# own for each mode, corner and set of constraints
HANDOFF_SDC_UNDER_TEST = $(HANDOFF_VIEWS)
HANDOFF_SDC_CHECK = $(HANDOFF_WORK)/sdc_check
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_UNDER_TEST)/panaro_l1d_$(mode).sdc)
HANDOFF_SLACK_RUNS = $(foreach mode,$(HANDOFF_MODES),$(mode)_ss $(mode)_ff)
HANDOFF_SLACK_FILES = $(foreach run,$(HANDOFF_SLACK_RUNS),$(HANDOFF_SDC_CHECK)/standalone_$(run).slack \
  $(HANDOFF_WORK)/sdc_check/signoff_$(run).slack)
HANDOFF_SLACK_INPUTS = $(HANDOFF_ODB) $(HANDOFF_VIEWS)/panaro_l1d.spef $(HANDOFF_SCRIPTS)/sdc_slack.tcl \
  $(HANDOFF_SCRIPTS)/corner_views.tcl

# $(1) mode_corner, $(2) standalone or signoff, $(3) constraints, $(4) slack file
define handoff_slack
	@mkdir -p $(dir $(4))
	$(call handoff_session,$(1) slack with the $(2) constraints,$(4:.slack=.log),\
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_VIEWS)/panaro_l1d.spef HANDOFF_SDC=$(3) \
	  HANDOFF_CORNER=$(HANDOFF_CORNER_$(lastword $(subst _, ,$(1)))) HANDOFF_READ=$(2) HANDOFF_SLACK=$(4) \
	  $(OPENROAD_BATCH) $(HANDOFF_SCRIPTS)/sdc_slack.tcl)
endef

$(HANDOFF_SDC_CHECK)/standalone_%.slack: $(HANDOFF_SDC_FILES) $(HANDOFF_SLACK_INPUTS)
	$(call handoff_slack,$*,standalone,$(HANDOFF_SDC_UNDER_TEST)/panaro_l1d_$(firstword $(subst _, ,$*)).sdc,$@)

$(HANDOFF_WORK)/sdc_check/signoff_%.slack: $(foreach mode,$(HANDOFF_MODES),$(FLOW_PROJECT)/constraints/panaro_l1d_$(mode).sdc) \
  $(HANDOFF_SLACK_INPUTS)
	$(call handoff_slack,$*,signoff,$(FLOW_PROJECT)/constraints/panaro_l1d_$(firstword $(subst _, ,$*)).sdc,$@)

# Stand-alone constraints read in plain sessions, each mode's worst slack
# within 1 ps of sign-off, and each clock's and port's within 1 ps of the
# sign-off constraints
check-handoff-sdc:
	$(HANDOFF_MAKE) -j 2 $(HANDOFF_SLACK_FILES) $(HANDOFF_WORK)/panaro_l1d_func_model.sdc
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_sdc.py --report $(SIGNOFF_REPORT) --config $(SIGNOFF_CONFIG_$(HANDOFF_REVISION)) --odb $(HANDOFF_ODB) \
	  --standalone $(HANDOFF_SDC_CHECK) --signoff $(HANDOFF_WORK)/sdc_check \
	  $(HANDOFF_SDC_FILES) $(HANDOFF_WORK)/panaro_l1d_func_model.sdc

# Show the constraints check failing on func constraints whose late output
# delays are 5 ps longer
check-handoff-sdc-bad:
	@echo "check_sdc on func constraints with every late output delay 5 ps longer, which must fail"
	@rm -rf $(HANDOFF_WORK)/bad_sdc && mkdir -p $(HANDOFF_WORK)/bad_sdc
	$(HANDOFF_PYTHON) $(FLOW_PROJECT)/tests/cases/sdc_late_outputs.py 5 \
	  $(HANDOFF_VIEWS)/panaro_l1d_func.sdc $(HANDOFF_WORK)/bad_sdc/panaro_l1d_func.sdc
	@ln -s $(HANDOFF_VIEWS)/panaro_l1d_shift.sdc $(HANDOFF_WORK)/bad_sdc/panaro_l1d_shift.sdc
	@if $(HANDOFF_MAKE) check-handoff-sdc HANDOFF_SDC_UNDER_TEST=$(HANDOFF_WORK)/bad_sdc HANDOFF_SDC_CHECK=$(HANDOFF_WORK)/bad_sdc \
	  > $(HANDOFF_WORK)/check_sdc_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/check_sdc_bad.log; echo "check_sdc passed a bad input"; exit 1; \
	fi
	@grep -E "^FAIL" $(HANDOFF_WORK)/check_sdc_bad.log
	@grep -Eq "^FAIL  setup_output_func_SS_clk .* [45]\.[0-9]{2} ps apart$$" $(HANDOFF_WORK)/check_sdc_bad.log || \
	  { echo "check_sdc failed for another reason"; exit 1; }
	@if grep -E "^FAIL  " $(HANDOFF_WORK)/check_sdc_bad.log | grep -v "^FAIL  setup_output_func_SS_"; then \
	  echo "check_sdc failed for another reason as well"; exit 1; \
	fi
	@echo "check_sdc found the func output delays 5 ps off, as it must"

# Show the check failing on an SS view that has lost core_req_valid
check-handoff-bad:
	@echo "check_views on the views with core_req_valid cut from the SS Liberty, which must fail"
	@rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad
	@for name in $(HANDOFF_NAMES); do ln -s $(HANDOFF_VIEWS)/$$name $(HANDOFF_WORK)/bad/$$name; done
	@rm $(HANDOFF_WORK)/bad/panaro_l1d_ss.lib
	$(HANDOFF_PYTHON) $(FLOW_PROJECT)/tests/cases/liberty_drop_pin.py core_req_valid \
	  $(HANDOFF_VIEWS)/panaro_l1d_ss.lib $(HANDOFF_WORK)/bad/panaro_l1d_ss.lib
	@if $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_views.py $(HANDOFF_WORK)/bad > $(HANDOFF_WORK)/check_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/check_bad.log; echo "check_views passed a bad input"; exit 1; \
	fi
	@grep -E "^FAIL" $(HANDOFF_WORK)/check_bad.log
	@grep -q "^FAIL  liberty_ss_ports .*missing 1: core_req_valid$$" $(HANDOFF_WORK)/check_bad.log || \
	  { echo "check_views failed for another reason"; exit 1; }
	@echo "check_views found core_req_valid missing from the SS view, as it must"
