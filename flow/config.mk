# Panaro-L1D flow settings

export PLATFORM = asap7
export DESIGN_NAME = panaro_l1d
export DESIGN_NICKNAME = panaro_l1d

ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
export PROJECT_DIR
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
SRAM_NAMES = fakeram_256x128 fakeram7_64x28 fakeram7_64x256
SRAM_DIR = $(PLATFORM_DIR)

# Synthesis
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/panaro_l1d_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
# Keep every state register as written. Recoding pn_change_q (two bits, three
# values) into three flip-flops left the register without a match in the RTL.
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_MEMORY_MAX_BITS = 4096
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/NLDM/$(m).lib)

# Timing corners for every later stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is fixed so that the bump feed points of the drop analysis and
# the outline that the ECO keeps do not move with the synthesized area. It was
# sized from the first synthesis at 50% utilization and an aspect of 0.88.
export DIE_AREA = 0 0 263.584 232.434
export CORE_AREA = 2.052 2.160 261.576 230.310
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_pads.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pin_place.tcl
# The pins of release 1.1, rectangle for rectangle, put back after the stock
# pin placer (flow/pin_restore.tcl, constraints/panaro_l1d_pins.tcl). Placed
# from the repaired RTL, the stock placer moved 949 of the 967 signal pins,
# drew the way select's merge levels to the band's north edge and crowded
# the mouth of ways 10 and 11 until the detailed router could not finish
# there (run band_crowding); with these pins the placement keeps them in the
# band's middle, as release 1.1 did.
export POST_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pin_restore.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
# Spare cell islands, fixed in the rows ahead of global placement. The
# island pitch is 30 um, and 15 um beside the hold logic and the response
# registers. Each island holds the cells below, low threshold voltage, and
# one tie cell that ties every input. Only the islands of the center band
# hold the flip-flop: elsewhere the nearest ungated clock leaf lies up to
# 115 um away.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spare_place.tcl
export SPARE_PITCH = 30
export SPARE_DENSE_PITCH = 15
export SPARE_FLAVOR = L
export SPARE_ISLAND_SOUTH = SDFHx1 XOR2x1 NAND2x1 NOR2x1 INVx2
export SPARE_ISLAND_NORTH = XOR2x1 OA21x2 AOI22x1 NAND2x1 NOR2x1 INVx2 BUFx4f
export SPARE_TIE = TIELOx1
export SPARE_FLOP_REGIONS = band hold response
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export PLACE_DENSITY = 0.58
# Keep one free site beside every cell, in global placement and in every
# legalization after it. Without it the channel mouths filled to over 80%
# once the tree and the hold repair had added their buffers, and the
# detailed router could not finish the pin access there.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# The placement improver after legalization left a cell beside an end cap
# that the placement check then found short of its padding, for a gain of
# 1.2% of wire length, so it is not run.
export ENABLE_DPO = 0
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# flow/cts_prepare.tcl places the trunk, the taps and the clock gate drivers,
# and the tree builder makes the register trees below the taps and the trees
# behind the clock gates. Clock cells are SLVT, because even so the insertion
# delay at SS ends within a few picoseconds of the 350 ps limit.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/panaro_l1d_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -distance_between_buffers 120 -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_REPEATER_SPACING = 120
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL
export CLOCK_GATE_DRIVER_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_GATES_PER_DRIVER = 14
export CLOCK_LARGE_GATE_SINKS = 100
# A clock gate farther than this (um) from every load of its output is set
# beside the nearest one once the tree is built (flow/cts_finish.tcl)
export CLOCK_GATE_REACH = 10
export CLOCK_LARGE_GATES_PER_TAP = 16
# Each tap stands this far (um) beyond the edge of its channel's mouth toward
# the root, and the large gates take slots in rows of this many columns at this
# pitch (um) from the tap toward the root.
export CLOCK_TAP_MOUTH_OFFSET = 3.0
export CLOCK_LARGE_GATE_COLUMNS = 4
export CLOCK_LARGE_GATE_PITCH = 4.0
# Trees behind the large gates, leaf radius in um from the leaf center
export CLOCK_GATE_TREE_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_BRANCH_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_LEAVES_PER_BRANCH = 6
export CLOCK_BRANCH_REACH = 100
export CLOCK_LEAF_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_LEAF_SINKS = 16
export CLOCK_LEAF_RADIUS = 20
export CLOCK_SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_SRAM_BRANCH_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_SKEW_GOAL = 60
# Leaves of the way_hit registers get a delay only when more than 70 ps early
export CLOCK_EARLY_SINKS = u_tag_check.way_hit*
export CLOCK_EARLY_GOAL = 70
# Leaves of the response registers are delayed while ahead of the latest way_hit leaf
export CLOCK_LATE_SINKS = core_rsp_data*
export CLOCK_DELAY_CELL = BUFx12f_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_prepare.tcl
export SKIP_INCREMENTAL_REPAIR = 0
# Skip antenna repair, because the kit's technology LEF has no antenna rules
# and no diode cell. At global route the repair ran 13 minutes to no effect.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Stop detailed routing after 24 iterations, so that a route that does not
# converge ends with its markers counted instead of running for an hour.
export DETAILED_ROUTE_END_ITERATION = 24
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_finish.tcl
# Slew and capacitance margins of the repair at global route, in percent of
# Liberty's limits. With none, 41 pins of route_padding ended over 320 ps at
# SS once extracted, the worst 8% over.
export GRT_SLEW_MARGIN = 10
export GRT_CAP_MARGIN = 10

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl

# Post-route repair
export POST_ROUTE_REPAIR_ROUNDS = 3
# Slew and capacitance margins of the repair on the routed database, in
# percent of Liberty's limits, for the estimate of the new wires
export POST_ROUTE_SLEW_MARGIN = 10
export POST_ROUTE_CAP_MARGIN = 10
export POST_ROUTE_SETUP_MARGIN = 5
export POST_ROUTE_HOLD_MARGIN = 3
# Iterations of the incremental detailed route, and the routes again of the
# nets at the markers that it leaves. With 20 iterations and no such route,
# the first round after the slew margins stalled at 16 markers in a 3 um spot
# at the south channel mouth of ways 2 and 3 (96 to 100, 87 to 91 um), where
# the base route had left 10; with 64 it still held 2 after 44 iterations.
export POST_ROUTE_END_ITERATION = 30
export POST_ROUTE_MARKER_RETRIES = 1
# Rounds up to this one route every net again from the guides; a later round
# routes only its changed nets, and every net again if that ends with markers
export POST_ROUTE_FULL_ROUTE_ROUNDS = 1
# Buffer that each round puts halfway between a net's driver and the center
# of its loads that read over the slew limit on extraction
export POST_ROUTE_SLOW_LOAD_BUFFER = BUFx4f_ASAP7_75t_R
# Logic cells within this distance of a marker of the route, in um, are
# padded by this many sites each side and legalized again in the first
# round; 0 leaves them. Routing the nets at the markers again left 4 shorts
# on M2 to M4 at single pins of the spot. With 1.5 um, 105 cells moved and
# the route diverged; with 0.1 um, 3 cells moved and the route began at
# 4,451 markers instead of 1,540, so the spread is off.
export POST_ROUTE_SPREAD_MARGIN = 0
export POST_ROUTE_SPREAD_PADDING = 2
# Retries of a route that stops on a pin without access point (DRT-1231).
# A pin's first retry clears its own net, a second the signal nets beside it.
export POST_ROUTE_ACCESS_RETRIES = 3
# Route sessions a round may take, each one detailed route
export POST_ROUTE_SESSIONS = 8
export POST_ROUTE_REPAIR_RETRIES = 20
# Split every clock leaf with a pin over this slew at TT, in ps. It stands
# 8 ps inside the sign-off limit, because the split is judged on the routed
# parasitics before the repair and its new wires are routed after it.
export POST_ROUTE_CLOCK_SLEW_SPLIT = 52
# Split a clock net whose routed wire makes a sink late (flow/clock_leaf_split.tcl):
# sinks later than the clock limits less the margin, insertion and skew in ps,
# are traced to their stage of most wire delay, which is split if over
# POST_ROUTE_CLOCK_DETOUR_WIRE ps; 0 leaves the arrivals as routed. The
# 900 MHz grade's routed tree kept 34 ps of insertion and 21 ps of skew
# (run release_1_2b), so it is off here.
export POST_ROUTE_CLOCK_DETOUR_WIRE = 0
export POST_ROUTE_CLOCK_INSERTION = 350
export POST_ROUTE_CLOCK_SKEW = 80
export POST_ROUTE_CLOCK_DETOUR_MARGIN = 10
# Buffer, halfway to its load, the wire arc of most delay on each path that
# the repair left failing, if over this many ps (flow/route_repair_edit.tcl)
export POST_ROUTE_LONG_WIRE = 30
export POST_ROUTE_LONG_WIRE_BUFFER = BUFx6f_ASAP7_75t_SL
