Run release_1_1_1d
==================

The release check of the repaired RTL with the clock mends: ``make signoff
GRADES=900mhz SIGNOFF_ARGS=--record`` from a clean checkout with an empty
``build/`` (a link to an empty cache folder), the flow on its pinned 8
threads and the ECO script on 3, then ``make handoff GRADES=900mhz`` in the
same checkout.

The run started at commit 950f755. While the base's post-route stage ran,
the checkout was moved to commit 5bedec8, which changes only the order of
the sign-off steps (``flow/flow.mk``) and the work folder of the netlist
four-state check (``scripts/checks.mk``); neither file is an input of a flow
stage, whose stamps hash their scripts and configuration sections. The make
targets after the base's finished layout therefore ran as at 5bedec8, and
the layout is the one that 5bedec8 builds. During the ECO revision's
sign-off the checkout was moved again, to commit 56e44f2, which changes only
the ECO revision's hold-loop check (below), before ``make signoff`` reached
that check; 56e44f2 builds the same layout.

Against ee04fe8, the commit of ``release_1_1_1c``, the flow has three
changes:

* Each scan chain starts and ends on the leaves nearest its clock's mean
  late arrival at SS, and runs from its latest leaf to its earliest in
  between (``flow/scan_restitch.tcl``). Both ends are on port paths, which
  the sign-off command holds within 5% of the period of the mean arrival of
  such registers; ``release_1_1_1c`` began chain 14 on its latest leaf.
* A clock gate that stands more than 10 um from every load of its output
  once the tree is built is set beside the nearest one, and held there while
  the cells around it are legalized (``flow/cts_finish.tcl``,
  ``CLOCK_GATE_REACH``). In ``release_1_1_1c`` the gate of pseudo-LRU set
  20 stood 22.8 um east of its tree, across data way 12's macro, and every
  other gate within 6 um of its first load.
* ``make signoff``'s sign-off of a grade runs the base's sign-off and checks
  beside the ECO revision's route, sign-off and checks, the ECO revision's
  sign-off after the base's.

Placement and clock tree
------------------------

The placed database (``3_place.odb``) is identical byte for byte to that of
``release_1_1_1c``; the clock changes act after it. The clock tree stage
moved one gate, ``u_plru.g_set[20].u_gate.u_icg``, 22.8 um to the west side
of its tree's first buffer; the legalizer then moved cells 101 um in all, at
most 5 um. The tree stage's database is identical byte for byte to that of
a trial of the same commit on the placement of ``release_1_1_1c``.

On placement parasitics (``scripts/clock_shift.tcl``, SS), set 20's
registers arrive 312.7 to 320.8 ps, against 332.3 to 340.4 ps in
``release_1_1_1c``; the latest sink of the tree (342.4 ps) and the mean
(305.2 ps) are unchanged. Every chain's two ends arrive within 3 ps of the
mean late arrival of 305.4 ps (chain 15: 126.3 ps against 124.1 ps). The
restitch has 683 crossings between leaves, 206 of them toward a later clock
(652 and 172 in ``release_1_1_1c``), and 38,443 um of chain (37,262 um).
The hold repair at the tree stage added 3,451 buffers (3,445).

Route
-----

Timed from the global-route database by ``scripts/placed_timing.tcl``
(router's parasitics, propagated clocks, SS), every group is positive:

=============  =========  ==========================================================================
Group          Slack      Worst path
=============  =========  ==========================================================================
way select     +46.2 ps   ``u_tag_check.way_hit[2]`` to ``core_rsp_data[14]``
page walk      +18.8 ps   ``u_pn_cache.bg_lock_set[1]`` to ``u_pn_cache.bg_pn_addr[3]``
SRAM inputs    +54.3 ps   ``u_pn_cache.bg_lock_set[0]`` to ``u_data_way[6]`` ``addr_in[7]``
l2 inputs      +24.6 ps   ``l2_wb_ready`` to a write-back chunk's clock gate
dtlb           +45.0 ps   ``held_vpn[0]`` to an entry's clock gate
store merge    +111.2 ps  ``u_pn_cache.bg_lock_set[2]`` to the store merge's clock gate
hold loop      +291.4 ps  ``u_tag_check.way_hit_hold[6]`` to ``u_tag_bank[2]`` ``ce_in``
=============  =========  ==========================================================================

Global route ended with no overflow (883,275 um) in 21 minutes, and the
flow's hold repair left +15.0 ps. The detailed route converged in 49
minutes: 19,682 markers after the first iteration, then 3,965, 3,265, 128,
8, 8 and 4, and 4 at the end of its iterations, which the post-route stage
clears.

The post-route stage ran two rounds. On the routed database the flow's own
timing read setup -23.5 ps (130 endpoints) and hold +1.0 ps, with 30 pins
over the slew margin and 24 clock pins over 52 ps at TT. Round 1 buffered
the slew loads and split 9 clock leaves, sized, and repaired hold (67 cells
added, 17 resized), estimating +5.4 ps; it routed every net again from the
guides, to no marker, and read -44.0 ps on the new route, at
``core_rsp_data[14]`` (72.4 ps more data delay than estimated, on wires
that the estimate had kept). Round 2 added 9 cells and resized 7, routed
its 21 nets (and 28 others that the router moved) to no marker and read
+5.9 ps of setup and +4.1 ps of hold, against +6.3 ps estimated, and the
stage ended there. The flow to GDS took 3 hours 21 minutes.

Base revision
-------------

Sign-off (``signoff/panaro_l1d.toml``, version 1.6d): SIGNOFF PASS, 28
groups passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record.

* Setup +5.9 ps at SS in ``func``, from ``u_pn_cache.bg_lock_set[2]`` to
  ``u_pn_cache.bg_row[61]`` (``setup_ss_release_1_1_1d.txt``): launched at
  291.2 ps on a leaf of the north-east register tree, captured at 217.4 ps
  on one of the south-west tree. +677.9 ps in ``shift``.
* Hold +4.1 ps at FF in both modes, from ``core_req_id[4]`` to
  ``p1_id[4]`` (``hold_ff_release_1_1_1d.txt``).
* Port skew 22.8 ps at SS, 19.9 ps at TT and 18.8 ps at FF over 888
  port-path registers (limit 55.6 ps), where ``release_1_1_1c`` had 86.0 ps
  at SS; clock slew 51.7 ps at TT (limit 60).
* Static IR drop 1.14% on VDD and 0.96% on VSS; power 108.19 mW at TT on
  the workload; 43,965 cells, 6,816.8 um2 of standard cells, 53.7% of the
  core; wire length 790,868 um; 0 routing and 0 deck violations.
* The bench's twelve runs pass with 16.0 load bytes and 0.5 stores per
  cycle and a load-to-use latency of 4 cycles; 99.8% of lines and 99.3% of
  branches are covered, 29 of 30 mutants caught; ``equiv`` passes.

The project's checks on the base, from the same make target, passed: the
clock script (insertion 313.4 ps at SS and 234.5 ps at FF, skew 62.9 ps at
SS and 56.8 ps at FF, SLVT 10.9%, 4,791 of 43,965 cells), the hold loop
(+229.5 ps at SS, from ``u_store_merge.sw_valid`` to ``u_data_way[7]``
``addr_in[0]``), the scan shift of all 16 chains (8,158 flip-flops), the
four-state check of the RTL and of the final netlist, and the floorplan
check. Routed, set 20's registers arrive at 288.2 to 294.8 ps at SS, and
the whole tree 27 ps earlier than at the tree stage on average
(``scripts/clock_shift.py``, per branch -23.5 to -32.0 ps).

ECO revision
------------

The ECO script started on the finished base as soon as it was written,
beside the base's sign-off. It mapped the fill-order change onto 21 spare
cells, took the wires of the 44 changed nets off and routed them in one
session of 69 minutes on 3 threads: 211 markers after the first iteration,
then 22, 21, 3, 2, 1, 1 and 0; the router moved 46 other nets.

Sign-off (``signoff/panaro_l1d_eco.toml``): SIGNOFF PASS, 29 groups passed;
not applicable: antenna, rebuilt, levels, faults, record.

* ``frozen``: 0 changes of ports, pins, pin order, outline, clock tree and
  base layers (V7, M8, V8 and M9 among them). ``goals``: 0 cells added,
  0 moved, the workload's 16 load bytes and 0.5 stores per cycle and 4
  cycles of load-to-use. ``equiv``: 440 of 440 outputs and 8,153 of 8,153
  registers' next states equal to the patched synthesis.
* Setup +5.9 ps at SS (func), on the base's worst path; +677.9 ps
  (shift). Hold +4.5 ps at FF.
* Port skew 22.8 ps at SS; clock slew 51.7 ps at TT; IR drop 1.14% on VDD
  and 0.96% on VSS; 108.09 mW at TT; wire length 791,344 um; 0 routing and
  0 deck violations.
* The bench on the patched RTL: 99.6% of lines and 99.0% of branches
  covered, 29 of 30 mutants caught (17 of 20 in control logic).

Project checks and hand-off
---------------------------

The ECO revision's hold-loop check (``make eco-hold-loop``) crashed OpenSTA
on this layout, run by hand on the ECO database while its sign-off ran: a
segmentation fault in the search for the worst path ``-through`` the two
fill hold nets, and with the nets' driver pins in their place an abort when
the path was expanded. Its release 1.1 form had timed only the ``way_hit``
copy, and the form with the fill hold had not yet run on an ECO database.
Commit 56e44f2 searches the worst paths from the fill hold's registers to
the SRAM pins in order of slack, without ``-through``, and takes the first
that passes a driver of a fill hold net; the checkout was moved to it
before ``make signoff`` reached that check. The groups of startpoints read:

=============  ===========  =========  ============  ==========================================================
Group          Startpoints  Base       ECO           Worst path (ECO)
=============  ===========  =========  ============  ==========================================================
way_hit copy   16           +270.9 ps  +270.5 ps     ``u_tag_check.way_hit_hold[6]`` to ``u_tag_bank[2]`` ``ce_in``
hold_pre       1            +320.6 ps  +294.9 ps     ``u_tag_check.hold_pre`` to ``u_tag_bank[2]`` ``ce_in``
P3 state       2            +229.5 ps  +228.9 ps     ``u_store_merge.sw_valid`` to ``u_data_way[7]`` ``addr_in[0]``
fill hold      13           (none)     +9.1 ps       ``p3_set[4]`` to ``u_tag_bank[2]`` ``ce_in``
=============  ===========  =========  ============  ==========================================================

The ECO's worst path passes ``spare_55_xor2_0``, ``spare_42_nor2_0``,
``spare_43_nand2_1`` (the fill hold) and ``spare_55_oa21_0`` before the
base's hold logic, and reaches the SRAM pin at 1,252.8 ps against a
required time of 1,261.9 ps.

Every other project check passed on both revisions: the clock script (the
same figures on both: insertion 313.4 ps at SS and 234.5 ps at FF, skew
62.9 and 56.8 ps, SLVT 10.9%), the scan shift of the 16 chains of each final
netlist (8,158 flip-flops), the four-state check of the RTL and of both
final netlists, the floorplan check of the base, and the latency comparison
(13 of 16 outcomes the same, the 3 that the ECO holds at 31, 34 and 34
cycles against its limit of 34, last beats no later). ``make signoff``
ended with "Every sign-off step passed", 5 hours 29 minutes after it started.

``make handoff GRADES=900mhz`` was started in the same checkout when ``make
signoff`` ended. To have the views before this record landed, each
revision's views were first written and checked with the same targets by
hand (``make -f flow/handoff.mk handoff-views`` and ``check-handoff``, the
base's once its sign-off report existed, the ECO revision's views during its
sign-off and its check after it). The view check passed on both, and so did
the check of the stand-alone constraints, within 0.02 ps of the sign-off
constraints' slack on the base and 0.04 ps on the ECO revision. The Liberty
views give the clock pin 288.5 ps of insertion at SS and 218.7 ps at FF in
both revisions, and the stand-alone SDC resolves the port delays against a
mean arrival of ``clk`` of 256.9 ps at SS and 185.3 ps at FF. The ``make
handoff`` run found every stage's inputs unchanged and the views written,
checked them again with the same results, and ended with exit status 0,
2 minutes after it started.
