Run release_1_1_1c
==================

The release check of the repaired RTL: ``make signoff GRADES=900mhz
SIGNOFF_ARGS=--record`` at commit ee04fe8 from a clean checkout with an
empty ``build/`` (a link to an empty cache folder), the flow on its pinned 8
threads, with no change of commit during the run. ``make handoff`` was not
run, since the base fails sign-off.

Commit ee04fe8 differs from 6e870df, the commit of the stopped check
``release_1_1_1b``, in two flow changes and in documents:

* Both grades keep release 1.1's pins: the pin file is release 1.1's again,
  and ``flow/pin_restore.tcl`` puts every signal pin back after the stock pin
  placer in the 900 MHz base too (``band_crowding.rst``).
* The clock trunk's rule spaces its wires 0.072 um apart on M6 and M7, as
  the kit's spacing table asks beside a wire of that width
  (``trunk_spacing.rst``).

Placement and route
-------------------

The placed database (``3_place.odb``) is identical byte for byte to that of
the build of the pin fix alone at 71c9e1c, whose densest 8 um square at any
channel mouth read 63% (``band_crowding.rst``). ``make pin-file`` on it
writes the committed pin file again unchanged.

Timed from the global-route database by ``scripts/placed_timing.tcl``
(router's parasitics, propagated clocks, SS), every group is positive; the
stopped check's page walk missed by 23.5 ps there:

=============  =========  ==========================================================================
Group          Slack      Worst path
=============  =========  ==========================================================================
way select     +41.6 ps   ``u_tag_check.way_hit[14]`` to ``core_rsp_data[13]``
page walk      +18.6 ps   ``u_pn_cache.bg_lock_set[0]`` to ``u_pn_cache.bg_row[35]``
SRAM inputs    +50.1 ps   ``u_pn_cache.bg_lock_set[3]`` to ``u_data_way[6]`` ``addr_in[7]``
l2 inputs      +47.9 ps   ``l2_wb_ready`` to a write-back chunk's clock gate
dtlb           +46.3 ps   ``held_vpn[32]`` to an entry's clock gate
store merge    +66.7 ps   ``u_pn_cache.bg_lock_set[3]`` to the store merge's clock gate
hold loop      +302.6 ps  ``u_tag_check.way_hit_hold[6]`` to ``u_tag_bank[2]`` ``ce_in``
=============  =========  ==========================================================================

Global route ended with no overflow (885,651 um), and the flow's hold
repair left +15.0 ps. The detailed route converged in 55 minutes, as
release 1.1's did: 19,648 markers after the first iteration, then 4,157,
3,346, 133, 10 and 4, and 4 at the end of its iterations, which the
post-route stage clears. The first two iterations took 20 and 19 minutes,
the third 9, and every later one under a minute.

The post-route stage ran two rounds. On the routed database the flow's own
timing read setup -27.2 ps (82 endpoints) and hold -2.4 ps, with 59 pins
over the slew margin and 18 clock pins over 52 ps at TT. Round 1 buffered
the slew loads and split those clock leaves, sized, and repaired hold (58
cells added, 59 resized), estimating +5.2 ps; it routed every net again
from the guides, to no marker, and read -4.8 ps on the new route. Round 2
added 7 cells and resized 7, routed its 18 nets to no marker and read
+4.5 ps of setup and +3.4 ps of hold, and the stage ended there.
``make signoff`` then reached the sign-off of both revisions; the flow to
GDS took 3 hours 7 minutes.

Base revision
-------------

Sign-off (``signoff/panaro_l1d.toml``, version 1.6d): SIGNOFF FAIL, with
``clocks`` the only failing group; not applicable: frozen, antenna,
rebuilt, levels, faults, record. The failing items::

    port_skew/func/SS/clk fail 0.08603 ns (at most 0.05555), u_plru.g_set[20].g_node[12].g_kept.bit_state$_DFFE_PP_/CLK at 0.3423, mean 0.2563; 1 of 887 port registers over
    port_skew/func/TT/clk fail 0.065452 ns (at most 0.05555), u_plru.g_set[20].g_node[12].g_kept.bit_state$_DFFE_PP_/CLK at 0.2739, mean 0.2084; 1 of 887 port registers over

At FF the same register stands 55.47 ps from the mean, inside the limit.
Clock slew at TT is 49.5 ps (limit 60).

Every other group passed. Setup +4.5 ps at SS in ``func``, from
``p3_size[0]`` to ``core_rsp_data[57]`` (+688.9 ps in ``shift``); hold
+3.7 ps at FF; static IR drop 1.14% on VDD and 0.96% on VSS; power
108.19 mW at TT on the workload; 43,904 cells, 6,817.1 um2 of standard
cells, 53.7% of the core; wire length 791,633 um; 0 routing and 0 deck
violations; the bench's twelve runs pass with 16.0 load bytes and 0.5
stores per cycle and a load-to-use latency of 4 cycles; coverage 99.8% of
lines (996 of 998) and 99.3% of branches (404 of 407); 29 of 30 mutants
caught (mutant 1 survives, 14 set aside) and 18 of 20 in control logic
(93 and 96 survive; 98 and 99 proved equivalent by the command); ``equiv``
proved 440 of 440 outputs and 8,152 of 8,152 register next states.

The project's clock script fails on the same sink::

    FAIL  insertion_slow   insertion_ps 369.3 (limit 350)
    FAIL  skew_slow        skew_ps 119.8 (limit 80)
    PASS  insertion_fast   insertion_ps 259.1 (limit 350)
    FAIL  skew_fast        skew_ps 82.0 (limit 80)
    PASS  slvt_share       slvt_pct 10.9, 4782 of 43904 cells (limit 28)

The four-state checks of the RTL and of the final netlist, the scan shift
of the final netlist, the hold loop and the floorplan check left no failure
mark in the run; their figures are printed when ``make signoff`` ends, which
it had not when this was written.

The cause
---------

The register is the first flip-flop of scan chain 14: ``scan_in[14]``
reaches its scan input through the port's hold buffers, so sign-off counts
it among the registers on port paths. The restitch after the clock tree
(``flow/scan_restitch.tcl``) starts every chain on its latest clock leaf,
so that the chain only ever steps to an earlier clock, and in chain 14 that
leaf is the tree behind the clock gate of pseudo-LRU set 20. At the tree
stage the chain's head arrived at 210.1 ps at FF, within the spread of the
other heads (190.0 to 219.8 ps).

``scripts/clock_shift.tcl`` on the tree-stage and routed databases
(latest rising arrival at SS, per branch below the root) shows why it
became late: the routed tree arrives 22.8 to 33.8 ps earlier than the tree
stage's estimate on every branch, on average, while the branch of set 20 gained::

    +32.6  clk_gates_buf_north_east_4 -> u_plru.g_set[20].u_gate.u_icg  (15 sinks below)
    +25.0  u_plru.g_set[20].u_gate.u_icg -> clkbuf_0_u_plru.g_set[20].set_clk  (15 sinks below)
    routed: 8133 sinks, 249.4 (spare_54_sdfh_0/CLK) to 369.3 ps (u_plru.g_set[20].g_node[12].g_kept.bit_state$_DFFE_PP_/CLK), span 119.9 ps

The gate of set 20 stands at (161.8, 169.3) um, in the middle of its
registers, 20 to 26 um east of the other fifteen gates on its driver
(``clk_gates_buf_north_east_4`` at (137.4, 170.1)). The tree builder put the
buffers of the gate's tree at (140.1, 170.4), (135.8, 164.7) and
(141.4, 181.7) um, beside those other gates and 20 to 26 um west of the
gate, and the leaf buffer at (141.4, 181.7) drives the chain head at
(169.1, 155.8) um. The gate's clock therefore runs east to the gate, back
west to its tree and east again to the register, and the routed wires of
that path are what the estimate missed. The buffers stood there from the
tree stage on, in every later database.

The mend tried
--------------

Both ends of a chain are on port paths, so branch ``fix-chain-ends``
(commit 396f4c7) takes each chain's first and last flip-flop from the leaf
nearest the clock's mean late arrival (at SS), and orders the rest as
before. Run at the tree stage on this check's placement (clone of the
branch with the placed database copied, 6 threads), the ends of chains 0 to
14 arrive at 302.5 to 307.9 ps at SS against a mean of 305.4 ps, and the
ends of chain 15 at 126.3 ps against 124.1 ps. The chains cross between
leaves 683 times, 203 of them to a later clock (652 and 172 in this
check), the chain wiring grows from 37,262 to 38,152 um, and the tree
stage's hold repair inserted 3,458 buffers (3,445 in this check).

That mends the sign-off item. It does not move the tree of set 20, so the
clock script's insertion and skew would still fail.

Set 20's fifteen registers stand in two pin channels on either side of
data way 12's macro (x 143.8 to 160.5 um, from y 146.3 um up): ten at x 127
to 141 um, between ways 11 and 12, and five at x 164 to 171 um, between
ways 12 and 13. ``flow/cts_prepare.tcl`` moves each gate to the mean of its
registers, here (145.7, 170.7) um, which lies on the macro, and the tree
builder puts the gate's tree at that center, legalized into the west
channel; the legalization after the tree moved the gate into the east
channel instead, 16 um east. It is the only one of the 136 gates that ends
more than 6 um from its tree's first buffer. A
second change, legalizing the gates in ``flow/cts_prepare.tcl`` before the
tree is built, was tried on the same placement (8 threads): the gate went
to the same spot, (161.8, 169.3) um, and the tree builder still put the
tree at the registers' center, so the tree stage's arrival at
``g_node[12]`` moved only from 340.4 to 335.9 ps at SS. It was not kept. A gate whose registers straddle a macro needs its tree and
itself on one side of it, or one gate for each side.

ECO revision
------------

The ECO script was applied to this base's routed database: it took 21
spare cells and took the wires off 44 nets, as in release 1.1, and its
route, on 3 threads, reached no marker after 61 minutes (276 markers after
the first iteration).

Sign-off (``signoff/panaro_l1d_eco.toml``): SIGNOFF FAIL, with ``clocks``
the only failing group, on the same register (85.98 ps after the mean at
SS, 65.41 ps at TT), since the revision keeps the base's clock tree.
``frozen`` read 0 changes in ports, pins, pin order, outline, clock tree,
base layers and V7 to M9; ``goals`` 0 cells added and 0 moved; ``equiv``
proved 440 of 440 outputs and 8,152 of 8,152 register next states. Setup
+4.4 ps at SS, hold +3.8 ps at FF, IR 1.14%, power 108.09 mW, wire length
792,102 um. The revision's project checks (the netlist's four-state check,
scan shift, clock script, hold loop with the fill hold's paths) were still
running when this was written.
