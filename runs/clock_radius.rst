The clock leaves behind the large gates grouped by radius
=========================================================

On the finished database of ``route_mouth`` the project's clock script
missed two of its targets: insertion 354.1 ps at SS (limit 350) and skew
85.9 ps at FF (limit 80). This run traces the latest sink's clock path, fixes
its cause at the tree stage, and is the closing run of both revisions: one
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout.

Cause
-----

The clock script on the detailed route's own database (``5_route_base.odb``
with the post-route stage's base extraction), before any post-route change,
already read 353.9 ps at SS and 82.3 ps at FF, so the post-route stage's
route of every net did not make the miss. A scratch trace of the latest
sink's clock path on the finished database (extracted parasitics, arrival
at each pin at SS and FF) gave::

   pin                                              cell                  place            SS      FF
   clk_trunk_buf_0/Y                                BUFx16f_ASAP7_75t_SL  (259.0,229.2)   27.0    15.9
   clk_trunk_buf_1/A                                                                      42.7    31.9
   clk_trunk_buf_1/Y                                BUFx16f_ASAP7_75t_SL  (251.6,116.1)   68.8    48.7
   clk_root_buf/A                                                                         83.1    63.0
   clk_root_buf/Y                                   BUFx16f_ASAP7_75t_SL  (131.2,115.8)  113.4    81.1
   clk_large_gates_buf_south_west_0/A                                                    136.3   104.7
   clk_large_gates_buf_south_west_0/Y               BUFx16f_ASAP7_75t_SL  (109.5,89.4)   172.8   126.8
   u_way_select.g_capture[1].u_gate.u_icg/CLK                                            182.8   137.5
   u_way_select.g_capture[1].u_gate.u_icg/GCLK      ICGx2_ASAP7_75t_SL                   204.2   150.4
   clk_gate_tree_buf_12/Y                           BUFx16f_ASAP7_75t_SL  (121.6,90.7)   226.2   163.6
   clk_branch_buf_12_8/A                                                                 268.8   209.6
   clk_branch_buf_12_8/Y                            BUFx12f_ASAP7_75t_SL  (100.9,52.1)   298.5   226.9
   clk_leaf_buf_200/A                                                                    330.7   262.7
   clk_leaf_buf_200/Y                               BUFx12f_ASAP7_75t_SL  (90.3,8.1)     354.0   277.5
   u_way_select.g_capture[1].chunk_q[9]$_DFF_P_/CLK                                      354.1   277.6

and for the earliest sink at FF, a pseudo-LRU bit behind a small gate::

   clk_root_buf/Y                                   BUFx16f_ASAP7_75t_SL  (131.2,115.8)  113.4    81.1
   clk_tap_buf_north_west/Y                         BUFx16f_ASAP7_75t_SL  (105.5,143.4)  161.7   117.5
   clk_gates_buf_north_west_1/Y                     BUFx12f_ASAP7_75t_SL  (122.4,163.9)  203.3   145.3
   u_plru.g_set[33].u_gate.u_icg/GCLK               ICGx2_ASAP7_75t_SL                   229.1   162.1
   clkbuf_1_0__f_u_plru.g_set[33].set_clk/Y         BUFx16f_ASAP7_75t_SL                 273.2   190.7
   u_plru.g_set[33].g_node[7].g_kept.bit_state$_DFFE_PP_/CLK                             274.1   191.6

Of the latest sink's 354.1 ps at SS, 144 ps
are wire, the difference between a driver's output and the next input:
36.2 ps on the trunk, 22.9 ps on the root's net, 10.0 ps on the large-gate
tap's net, 42.6 ps on the gate buffer's net to its far branch and 32.2 ps on
that branch's net to its far leaf at the south edge. The routed wires of
those nets, from the finished DEF:

==================================  =========  ==========================================
Net                                 Rule       Length by layer (um)
==================================  =========  ==========================================
``clk_trunk_0`` (trunk)             trunk      M4 7.6, M5 113.1
``clk_trunk_1`` (trunk)             trunk      M6 120.7
``clk_root`` (8 loads)              trunk      M2 8.1, M3 28.5, M4 94.7, M5 27.5
``clk_large_gates_south_west_0``    none       M3 10.2, M4 12.3, M5 3.3
``clk_gate_tree_12`` (11 branches)  none       M4 53.1, M5 50.5
``clk_branch_12_8`` (12 leaves)     none       M4 16.3, M5 42.9
==================================  =========  ==========================================

The loads of those nets, on the finished database's extraction at SS:

==================================  ==============================  ==========  ==========
Net                                 Loads                           Pin cap     Wire cap
==================================  ==============================  ==========  ==========
``clk_root``                        8 tap buffers                   13.8 fF     30.2 fF
``clk_large_gates_south_west_0``    16 clock gates                  23.4 fF     5.3 fF
``clk_gate_tree_12``                11 branch buffers               19.8 fF     20.2 fF
``clk_branch_12_8``                 12 leaf buffers                 21.6 fF     8.0 fF
``clk_leaf_200``                    2 registers                     0.7 fF      0.1 fF
==================================  ==============================  ==========  ==========

The branch's 12 leaf buffers stand within 4 um of each other in x and 16 um
in y at the south edge, and drive 1 to 6 registers each: the leaf inputs
(1.8 fF each) load the branch, and the branches load the gate buffer, far
more than the registers behind them (0.34 fF each). Of the 29 large gates,
five (6, 12, 19, 24 and 25 in the script's order, 12 the way 1 capture
gate) had 43 to 66 leaves on 8 to 11 branches, the others 8 to 21 leaves on 2
to 4 branches. ``flow/cts_prepare.tcl`` grouped a gate's registers into
leaves by shrinking the size of every group from 16 until the widest group
met the 20 um radius, so a few spread registers behind a gate took every
leaf of that gate down to about 2 registers. How many gates fell into that
case in ``route_padding``, which passed the script (340.6 ps), was not
measured; its database no longer exists.

Every clock cell is already SLVT. The wire delay does not shrink at FF as
the cells' delay does, so the skew grows from 79.9 ps at SS to 85.9 ps at
FF; the early trees behind the small gates are mostly cells.

Attempt 1: the upper tree widened (stopped)
-------------------------------------------

The first fix widened the wires instead (commit c514b58, run ``clock_wide``): before global
routing, the trunk below the pin buffer and the root's net took a rule of
three widths and double spacing on M4 to M7, and the 139 nets above the
large gates' leaves a rule of three widths on M4 to M7, since the trunk's
rule covered M6 and M7 only and those nets ran on M4 and M5 at the minimum
width (19 to 20 ohm/um, against 12 on M6 and M7). Run from a clean
checkout, the global route came to 0 overflow after 6 extra iterations, and
the repair there to +23.6 ps of setup with 702 hold buffers (``route_mouth``:
+44.3 ps, 511). The detailed route read::

   33565 9448 8738 3543 2519

markers in its first five iterations (``route_mouth``: 20131 4269 3502 335
78), with 357 Rect Only markers on M4 and 27 on M5 at the fifth, and it was
stopped there. 72 nm is not among the widths that the technology's width
table allows on M4 and M5 (24, 120, 216 nm and on), and a wire of that width
with the minimum-width via landings of its neighbours makes shapes that are
not rectangles. The rule was withdrawn; the fix below does not need it.

Fix
---

``flow/cts_prepare.tcl`` now groups the registers behind a large gate into
leaves of up to 16 and splits only a group wider than the radius, in two,
until each part meets it (commit bc48ec6). The way 1 capture gate now has
11 leaves on 2 branches, and the five gates above 10 to 17 leaves on 2 or 3
branches; in all the script builds 63 branch and 295 leaf buffers, against
106 and 552. The tree builder's balance then put 109 delay buffers on early
leaves, against 660, and the tree stage's hold repair 3,541 hold buffers,
against 4,289.

The clock script on the tree stage's database (placement parasitics, clock
wires as M5):

===========================  ===============  ===============
Figure                       ``route_mouth``  This run
===========================  ===============  ===============
insertion at SS              372.4 ps         355.0 ps
insertion at FF              291.7 ps         267.9 ps
skew at SS                   68.3 ps          62.3 ps
skew at FF                   74.3 ps          58.5 ps
SLVT share                   11.6%            9.8%
===========================  ===============  ===============

On ``route_mouth`` the routed insertion read 18 ps less than this estimate
at SS and the routed skew 12 ps more at FF.

The run
-------

``clock_radius`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit bc48ec6, with an empty ``build/``, the flow on 8 threads
(``FLOW_THREADS`` as in ``flow/flow.mk``). Synthesis, floorplan and
placement are those of ``route_mouth`` (its tree stage's clock script read
the same figures on the same placement before this fix, see attempt 1).

==================  ===========================================================
Stage               Result
==================  ===========================================================
clock tree          63 branch and 295 leaf buffers behind the large gates, 109
                    delay buffers, 3,541 hold buffers at a 15 ps margin
global route        0 overflow; slew repair 116 buffers on 60 nets; setup
                    repaired to +17.0 ps (80 buffers, 164 cells resized;
                    ``route_mouth`` +44.3 ps); hold +15.0 ps with 479 hold
                    buffers (511)
detailed route      4 markers after 23 iterations, all on the clock pin's own
                    net, which the post-route stage routes again::

                       20220 4297 3362 352 151 51 16 13 11 11 8 4 4 4 4 4 8 4 4 4 4 4 4

post-route stage    three rounds, 72 cells added and 51 resized, see below
==================  ===========================================================

The clock script on the detailed route's database with the post-route
stage's base extraction, before any post-route change, read insertion
328.2 ps at SS and 248.0 ps at FF and skew 68.6 ps at SS and 63.1 ps at FF
(``route_mouth``: 353.9, 277.3, 78.9 and 82.3 ps).

The post-route stage read::

   Round 0 (routed)             setup WNS   -18.9 ps  TNS     -58.1 ps     6 endpoints   hold WNS   -5.0 ps     4 endpoints   slew  16 pins  cap   0 pins
   Round 1 (repaired, estimate) setup WNS     5.2 ps  TNS       0.0 ps     0 endpoints   hold WNS    3.3 ps     0 endpoints   slew   8 pins  cap   0 pins
   Round 1 (routed)             setup WNS   -53.8 ps  TNS   -3059.3 ps    84 endpoints   hold WNS    0.8 ps     0 endpoints   slew  23 pins  cap   0 pins
   Round 2 (repaired, estimate) setup WNS    12.1 ps  TNS       0.0 ps     0 endpoints   hold WNS    3.8 ps     0 endpoints   slew   0 pins  cap   0 pins
   Round 2 (routed)             setup WNS   -67.5 ps  TNS   -4271.2 ps   101 endpoints   hold WNS    4.8 ps     0 endpoints   slew   0 pins  cap   0 pins
   Round 3 (repaired, estimate) setup WNS    13.3 ps  TNS       0.0 ps     0 endpoints   hold WNS    4.8 ps     0 endpoints   slew   0 pins  cap   0 pins
   Round 3 (routed)             setup WNS    13.2 ps  TNS       0.0 ps     0 endpoints   hold WNS    4.8 ps     0 endpoints   slew   0 pins  cap   0 pins

==========  ====================================================================
Round       Changes and route
==========  ====================================================================
1           10 slow loads buffered, 9 clock leaves split (clock slew at TT
            82.8 ps worst, 59 pins over 52 ps on the base extraction; 50.1 ps
            and none over after the round), 64 cells added in all and 3
            resized in place; every signal net (45,910) routed again from the
            guides, to 0 markers
2           8 cells added, 22 resized in place; 16 nets' wires cleared and
            routed incrementally to 0 markers
3           26 cells resized in place, no wire cleared; the incremental
            route still found 545 markers at its first iteration (where
            they stood was not read) and ended at 0
==========  ====================================================================

As in ``route_mouth``, the routed setup after rounds 1 and 2 read 59 and
80 ps worse than the stage's estimate before the route, and the third
round's swaps, which keep every wire, closed it on the extraction. Rounds 1
and 2 each change the route of far more nets than they change cells (the
first routes every net again), and the estimate keeps the old extraction on
the nets that it did not change; why round 2's 16 cleared nets moved the
setup by 80 ps was not analysed.

Sign-off of the base revision
-----------------------------

The sign-off command's run in ``make signoff`` (``signoff run
signoff/panaro_l1d.toml -j 8 --out build/signoff/full --record``) gave::

   SIGNOFF PASS panaro_l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_load_bytes_per_cycle=16 bench_stores_per_cycle=0.5 bench_load_to_use_cycles=4 synth_cells=33196 die_area_um2=61266 core_area_um2=59210 cell_area_um2=6728.8 wire_length_um=7.8337e+05 power_mw=108.25 period_ns=1.111 setup_slack_ns=0.013226 hold_slack_ns=0.005485 timed_endpoints=39028 exceptions=10 excepted_endpoints=164 max_delays_ns=1

``lock`` was not applicable because the original of the locked limits is not
reachable from the clean checkout's location, so the command compared
nothing; ``signoff run signoff/panaro_l1d.toml --only lock``
in the working checkout, on the same limits file, passed. The worst setup
path at SS runs from ``u_tag_check.way_hit[13]`` to ``core_rsp_data[3]``
(+13.2 ps), and the worst hold path at FF from the input ``l2_req_ready`` to
``u_l2_port.beats_due[0]`` (+5.5 ps); shift-mode setup is +662 ps. The
excerpts are ``setup_ss_route.txt`` and ``hold_ff_route.txt``, the drop map
``doc/images/panaro_l1d_drop_grid.png`` (8.0 mV, 1.15%, on VDD and 6.7 mV,
0.96%, on VSS, both at the tag banks; estimates) and the routing use
``doc/images/panaro_l1d_congestion.png`` (busiest 4.32 um tile 86.9% of its
tracks).

A second ``make signoff SIGNOFF_ARGS=--record`` on the same checkout after
commit 4ffbb5f (see below), which changes only the ECO script, kept every
flow stage by its content hash, and its sign-off run and base checks gave
the same verdicts and figures.

The project's checks that ``make signoff`` runs on the base:

==============================  ===========================================
Check                           Result
==============================  ===========================================
clock script                    pass: insertion 327.3 ps at SS and 247.0 ps
                                at FF, skew 67.7 ps at SS and 63.9 ps at
                                FF, SLVT share 10.0% (4,351 of 43,322 cells)
four-state reset, RTL and       pass
final netlist
scan shift, final netlist       pass: 16 chains, 8,109 flip-flops (537 or
                                538 on chains 0 to 14, 49 on chain 15)
hold loop at SS                 +295.8 ps (to ``u_data_way[3]``'s write
                                enable), pass
floorplan check                 pass
==============================  ===========================================

==============================  ===============  ===============
Figure                          ``route_mouth``  This run
==============================  ===============  ===============
insertion at SS                 354.1 ps         327.3 ps
insertion at FF                 277.6 ps         247.0 ps
skew at SS                      79.9 ps          67.7 ps
skew at FF                      85.9 ps          63.9 ps
SLVT share                      11.8%            10.0%
setup at SS (sign-off)          +7.6 ps          +13.2 ps
hold at FF (sign-off)           +3.6 ps          +5.5 ps
hold loop at SS                 +285.1 ps        +295.8 ps
standard-cell area              6,935.2 um2      6,728.8 um2
wire length                     789,049 um       783,370 um
power at TT (estimate)          109.86 mW        108.25 mW
==============================  ===============  ===============

ECO revision
------------

``make signoff`` then ran ``make eco-finish``, whose ECO script (commit
bc48ec6) placed the same 12 cells as on ``route_mouth`` (the flip-flop
``p3_fill_active``, its inverter, six XOR2, an OR4, an OR3 and two OA21, none
moved; the flip-flop joins the scan chain between ``p2_chunk[0]`` and
``p2_set[0]``) and cleared the wires of its 18 changed nets. Its route
stopped at the 0th iteration::

   [ERROR DRT-1231] Pin u_l2_port.fill_data\[97\]$_DFF_P_/SE does not have access point

The pin stands at (103.5, 123.4) um, far from the new cells (127 to 152
um, 139 to 145 um). Its net is a scan-enable leaf net (41 loads) that the
ECO does not touch; the new flip-flop had joined the ``scan_en`` port's
own net, which runs from the port to the first buffer of the enable's tree
(an earlier version of this record named the pin's net wrongly as the one
that the flip-flop joins). The ECO steps of ``make signoff`` failed from
there; the base steps had passed. The causes of this stop and of the
markers below were found later and are in ``eco_session.rst``.

Two changes to ``flow/eco_apply.tcl`` followed, each run on this
checkout's routed base database:

=========================================  =====================================================
Change                                     Result
=========================================  =====================================================
4ffbb5f: on DRT-1231, the signal nets      76 nets cleared around the pin; the route got past
with a wire within 0.3 um of the pin are   its access and read 917, 214, 182, 172 and then 156
cleared too and the route run again        markers from the fifth iteration to the 24th, which
                                           ran in no time: shorts and end-of-line spacing
                                           between rerouted nets and kept wires, which the
                                           incremental route does not take up
61e0d17: the signal nets named in the      the access retry as above, then the same 156
markers are cleared and routed again, up   markers; 90 nets at them cleared (``scan_en``
to 3 times, and a route that still ends    and one register clock leaf among them); the
with markers fails the stage               routes of them read 880, 202, 185 and then 156
                                           again, and 872, 183, 159 and 156 the second
                                           time
=========================================  =====================================================

The 156 markers do not come from the nets that the retries clear: the
first ECO route, before its access error, already stood at 156 markers at
half its 0th iteration, and each route of the nets at them came back to the
same 156, which stand between 110 and 150 um in x and 130 and 150 um in y,
around and west of the new cells (127 to 152, 139 to 145 um), mostly M2
shorts and end-of-line keep-outs; ``scan_en``, the new net
``eco_fill_seen_n`` and nets of the array control are the most named. After its third
route of them the stage stopped with its own error (``the ECO route did not
converge: 156 markers after 3 routes of the nets at them``). Their cause,
found later (``eco_session.rst``), was the router's state left in the
session by the route that stopped on DRT-1231. The ECO revision was
therefore not signed off in this run; run ``eco_session`` signed it off on
the same base database. Clearing every
signal net with a wire within 0.3 um of the pin, on any layer, took 76 nets,
many of them long wires that only pass by; a narrower choice (the wires on
M1 to M3 over the pin, or the pin's neighbours only) was not tried. On
``route_mouth`` the same script routed its 18 nets clean, and that ECO
revision stays signed off there (``route_mouth.rst``), with its clock
script's two misses.

Hand-off
--------

The base views of this layout were written with ``make -f flow/handoff.mk
handoff-views HANDOFF_REVISION=base`` and checked with ``check-handoff``:
every check passed, with the Liberty views giving ``clk`` 301.7 ps of
insertion at SS and 230.7 ps at FF. ``make handoff`` itself, which needs the
ECO revision too, was not run in this run (see ``eco_session.rst``).
