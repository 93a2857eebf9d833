The channel mouth cleared at placement and the tree stage
==========================================================

``route_slew`` did not finish its post-route route in a spot at the mouth of
the south channel between the data macros of ways 2 and 3 (96 to 100, 87
to 91 um), where its base route had already left 10 of its 14 markers
(``route_slew.rst``). This run finds what fills the spot and moves it at the
stage that puts it there.

Cause
-----

The 8 um square at the mouth (93.1 to 101.1, 86.16 to 94.16 um, just above
the macros' top edge) held, on the databases of ``route_slew``:

==============================  ==================  ===================
Content                         after placement     routed base
==============================  ==================  ===================
logic cells                     269 (30.2 um2)      175 (22.6 um2)
  of them way select cells      194                 129
  fed by both macro rows
scan flip-flops                 31 (11.3 um2)       31 (11.3 um2)
clock cells                     none                54 (15.2 um2)
repair and hold buffers         29 (2.4 um2)        16 (1.3 um2)
share of the square             69%                 79%
==============================  ==================  ===================

Two stages fill it:

- ``flow/cts_prepare.tcl`` stood the south-west tap on the channel's center
  line, 3 um above the macros, and hung the quadrant's 16 large clock gates
  on one buffer beside it, each gate 1.5 um above that buffer with its tree
  buffer (BUFx16f) just east of it. Legalized, the gates and their buffers
  made a column of 32 cells from 89.1 to 92.3 um in the mouth.
- ``flow/place.tcl`` moves the way select's cells that combine both rows out
  of the pin channels into the band, at their x and 2 to 10 um from the
  band's edge. The channels beside the corridor hold most of them, and 194
  of the cells fed by both rows stood in this one square.

Fix
---

- Each tap stands 3 um beyond its channel's mouth toward the root, over the
  corner of the inner macro (``CLOCK_TAP_MOUTH_OFFSET``), with its register
  buffer and the large gates' buffer further toward the root.
- The large gates of a quadrant take slots on a grid from the tap toward the
  root, four to a row at a 4 um pitch, rows four placement rows apart
  (``CLOCK_LARGE_GATE_COLUMNS``, ``CLOCK_LARGE_GATE_PITCH``).
- The select cells spread over 16 steps of four rows (2 to 18 um from the
  edge) instead of 8, and their distance from the channel's center line is
  doubled, so that they also stand over the macros' corners beside the mouth.

Each change was judged on the scratch databases of the placement and tree
stages before the full run (the share of the densest 8 um square at each
mouth):

=====================================  ===========  ===========  ==========
Database                               south-west   south-east   north mouths
                                       mouth        mouth        (worst)
=====================================  ===========  ===========  ==========
``route_slew``, placement              69%          62%          60%
``route_slew``, routed base            83%          69%          65%
taps and gates moved, tree             77%          64%          62%
 + select cells 16 steps deep, tree    72%          62%          58%
 + select cells spread across,         52%          58%          54%
   placement
 + select cells spread across, tree    67%          59%          56%
=====================================  ===========  ===========  ==========

The project's clock script on the tree stage's database (placement
parasitics, clock wires as M5) reads insertion 372.4 ps at SS and 291.7 ps
at FF and skew 68.3 ps at SS and 74.3 ps at FF, against 372.1, 291.1, 64.9
and 69.6 ps in ``route_padding``; the routed figures are given below. The
hold repair of the tree stage inserted 4,289 buffers against 3,270 in
``route_slew``, with the worst hold miss before it on a scan input of the
way capture registers (-73.9 ps against -43.6 ps). That cost was not
analysed further.

The run
-------

``route_mouth`` is the flow of commit b3a42b4 with the post-route fix
below, from the synthesis and floorplan of ``route_slew``, on 8 threads.

==================  ===========================================================
Stage               Result
==================  ===========================================================
global route        0 overflow; the slew repair found 65 nets over the margin
                    and inserted 128 buffers; setup repaired from -18.0 to
                    +44.3 ps (74 buffers, 170 cells resized); hold at FF
                    +15.0 ps with 511 hold buffers
detailed route      4 markers after 20 iterations, all ``Rect Only`` on the
                    clock pin's own net in the die's corner, which the
                    post-route stage routes again; none at the channel mouths
==================  ===========================================================

The router's count::

   20131 4269 3502 335 78 6 6 4 4 4 4 4 4 4 8 4 4 4 4 4 4

The detailed route took 28 minutes, against 76 in ``route_slew``.

Post-route stage
----------------

On the base extraction the stage read::

   Round 0 (routed)             setup WNS   -24.9 ps  TNS    -310.2 ps    47 endpoints   hold WNS   -6.7 ps     7 endpoints   slew  18 pins  cap   0 pins
   Round 1 (slew, estimate)     setup WNS   -22.1 ps  TNS     -88.9 ps    12 endpoints   hold WNS   -6.7 ps     8 endpoints   slew   8 pins  cap   0 pins
   Round 1 (sized, estimate)    setup WNS     9.2 ps  TNS       0.0 ps     0 endpoints   hold WNS   -6.7 ps     8 endpoints   slew   6 pins  cap   0 pins
   Round 1 (repaired, estimate) setup WNS     9.2 ps  TNS       0.0 ps     0 endpoints   hold WNS    3.1 ps     0 endpoints   slew   6 pins  cap   0 pins

The slew repair inserted 45 buffers on 35 nets, the hold repair 21 buffers,
and 10 clock leaves were split (76 cells added, 36 resized). The
incremental route of those changes did not converge, though the spot of
``route_slew`` no longer held markers:

=========================================  =====================================================
Attempt                                    Result
=========================================  =====================================================
1: the stage as committed in b3a42b4:      2,330 markers, then a pin without access point
   the nets of new, resized and moved      (``u_pn_cache.step[1]/SI``, wire of its net cleared),
   cells cleared (256 nets), 30            then 250 markers from the eighth iteration on; the
   iterations, one route again of the      route again of the 122 nets at them came back to
   nets at the markers                     250; stopped by the stage
2: a cell swapped to another threshold     164 nets cleared; the same pin without access point,
   voltage keeps its place and its nets'   then again 250 markers from the eighth iteration on
   wires (31 of the 36 resized cells)      and again after the route of the nets at them;
                                           stopped by hand
3: as 2, and every net routed again        0 markers after 9 iterations (20,280 at the first);
   from the guides in the first round      three rounds ran to their end, see below
   (commit bd5014a)
=========================================  =====================================================

Of the 250 markers of attempt 2, 188 stood in the 20 um square from (88,
86) to (108, 106) um, above the same mouth, among the way select's cells that
now stand deeper in the band; of the others, 15 stood near (83, 113) um and
3 at the clock pin. 61 of them were on ``net14276`` (a BUFx5 driving 35
select inputs), 35 on ``net13006`` and 24 on ``net23385``, a net of a slew
buffer that the stage added. The base route of the same layout had routed
the same area clean, so the stage now routes every net again from the
global route's guides in its first round (``POST_ROUTE_FULL_ROUTE_ROUNDS``),
as the base route does, and a later round routes only its changes and falls
back to a route of every net when that ends with markers. The change of
attempt 2 is kept, since it spares the wires of 90 nets that needed no new
route.

Attempt 3 ran its three rounds::

   Round 1 (routed)             setup WNS   -88.1 ps  TNS   -6435.6 ps   109 endpoints   hold WNS    1.0 ps     0 endpoints   slew  28 pins  cap   0 pins
   Round 2 (routed)             setup WNS     2.9 ps  TNS       0.0 ps     0 endpoints   hold WNS    3.4 ps     0 endpoints   slew  29 pins  cap   0 pins

Round 2 added 15 cells and routed its 39 changed nets incrementally to 0
markers; round 3 changed nothing and was stopped. Every pin over the slew
limit after round 2 was a load of one net, ``net23385``: a BUFx16f that
round 1's slew repair had put at (96.3, 109.6) um drove 69 select inputs
(AND2 and AO221 of the store and fill data) from the band down to 68 um, 42
um into the south-west pin channel. On extraction its 29 farthest inputs
read up to 397 ps, through 190 ps of wire delay, with 27.5 fF of wire and
62 fF in all::

   69   62.2   21.4   39.3  587.9 v wire23402/Y (BUFx16f_ASAP7_75t_R)
    1    0.8   26.3  218.8  806.6 v _37490_/Y (AND2x2_ASAP7_75t_R)

``repair_design`` plans its buffers on its own estimate of the wires, which
read none of those pins over the limit in rounds 2 and 3, so it left them.
The stage now first reads the pins over the limit from the extracted
parasitics and gives each net's such loads a buffer (BUFx4f) of their own
(commit 9ef1a3e). At the loads' center, on the round-2 database of attempt
3, that put one buffer at (97.4, 76.1) um for the 29 loads, and the
placement estimate then read no pin over the limit.

Attempt 4 ran that change and stopped in its first round on a load pin that
the database lookup by name did not find. Its base extraction read 18 pins
over the limit on 10 nets, nine of them a single load at the end of one long
wire from a driver deep in a pin channel (for example from (97, 16) um to
(97, 97) um), where a buffer at the load would leave the wire as it is. The
buffer now stands halfway between the driver and the loads' center, which
splits the wire in two, and the pins are taken from the timer's objects
(commit 890554a). On the base extraction the placement estimate then read
no pin over the limit.

Attempt 5 (flow of commit 890554a) ran the stage to its end::

   Round 0 (routed)             setup WNS   -24.9 ps  TNS    -310.2 ps    47 endpoints   hold WNS   -6.7 ps     7 endpoints   slew  18 pins  cap   0 pins
   Round 1 (repaired, estimate) setup WNS     9.2 ps  TNS       0.0 ps     0 endpoints   hold WNS    3.1 ps     0 endpoints   slew   6 pins  cap   0 pins
   Round 1 (routed)             setup WNS   -70.4 ps  TNS   -4340.5 ps   101 endpoints   hold WNS    0.2 ps     0 endpoints   slew  16 pins  cap   0 pins
   Round 2 (repaired, estimate) setup WNS     7.6 ps  TNS       0.0 ps     0 endpoints   hold WNS    3.0 ps     0 endpoints   slew   0 pins  cap   0 pins
   Round 2 (routed)             setup WNS   -41.1 ps  TNS   -2053.7 ps    67 endpoints   hold WNS    2.9 ps     0 endpoints   slew   0 pins  cap   0 pins
   Round 3 (repaired, estimate) setup WNS     7.6 ps  TNS       0.0 ps     0 endpoints   hold WNS    3.6 ps     0 endpoints   slew   0 pins  cap   0 pins
   Round 3 (routed)             setup WNS     7.6 ps  TNS       0.0 ps     0 endpoints   hold WNS    3.6 ps     0 endpoints   slew   0 pins  cap   0 pins

==========  ====================================================================
Round       Changes and route
==========  ====================================================================
1           10 nets' slow loads buffered (18 pins on the base extraction), 78
            cells added in all, 36 resized (31 in place); every net routed
            again from the guides: 19,933 markers at the first iteration, 0
            after the ninth
2           the 16 slow loads of ``net23394`` (the slew repair's long
            select net into the south-west channel, as in attempt 3) buffered
            at (98.1, 91.4) um; 11 cells added, 4 resized; 23 nets routed
            incrementally to 0 markers
3           2 cells added, 3 resized; 13 nets routed incrementally to 0
            markers
==========  ====================================================================

In all 91 cells were added and 43 resized. The routed setup after rounds 1
and 2 read 70 and 41 ps worse than the stage's own estimate before the
route, on the wires that the route of every net had changed, and the third
round's sizing closed that on the extraction. The stage ended with setup
+7.6 ps at SS, hold +3.6 ps at FF and no pin over the slew or capacitance
limits on its own extraction.

Sign-off
--------

The finishing stage ran on the stage's database, and ``signoff run
signoff/panaro_l1d.toml -j 8 --record`` on the result gave::

   SIGNOFF PASS panaro_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_load_bytes_per_cycle=16 bench_stores_per_cycle=0.5 bench_load_to_use_cycles=4 synth_cells=33196 die_area_um2=61266 core_area_um2=59210 cell_area_um2=6935.2 wire_length_um=7.8905e+05 power_mw=109.86 period_ns=1.111 setup_slack_ns=0.007569 hold_slack_ns=0.00358 timed_endpoints=39028 exceptions=10 excepted_endpoints=164 max_delays_ns=1

A first run of the command on the same database failed only its
``electrical`` group, because the pending row of the slew miss no longer
covered a failing item (``nothing fails under the pending row
panaro_l1d:electrical:slew/*: remove the row``); the row was removed and
the command run again. The worst paths are in ``setup_ss_route.txt`` and
``hold_ff_route.txt``, and the drop map in
``doc/images/panaro_l1d_drop_grid.png`` (8.0 mV, 1.15%, on VDD and 6.8 mV,
0.97%, on VSS, both at the tag banks; estimates).

The project's own checks on the finished database:

==============================  ===========================================
Check                           Result
==============================  ===========================================
scan shift, final netlist       pass: 16 chains, 8,109 flip-flops
four-state reset, final         pass
netlist
hold loop at SS                 +285.1 ps, pass
floorplan check                 pass, after its chain tracer's bound on
                                buffers in a row was raised from 8 to 32:
                                with the bound of 8 it stopped on chain 0,
                                whose scan shift passes
clock script                    fail: insertion 354.1 ps at SS (limit 350),
                                skew 85.9 ps at FF (limit 80); skew 79.9 ps
                                at SS, insertion 277.6 ps at FF and SLVT
                                share 11.8% pass
==============================  ===========================================

On ``route_padding`` the clock script passed on the routed database
(340.6 ps and 62.9 ps). The latest sink is still a way capture register of
way 1 (``u_way_select.g_capture[1].chunk_q[9]``), the earliest a PLRU bit.
This run moved the taps and the large gates and routed every net again in
the post-route stage, and which of them lengthened the tree's late leaves
was not analysed; the tree stage's figures on placement parasitics were
within 3.4 ps of ``route_padding``'s at SS and 4.7 ps at FF. This is the
open miss of the base revision.

ECO revision on this layout
---------------------------

``make eco-finish ECO_THREADS=5`` applied ``flow/eco_apply.tcl`` to the
finished database: 12 cells added (the flip-flop ``p3_fill_active``, its
inverter, six XOR2, an OR4, an OR3 and two OA21), none moved; the new
flip-flop hangs on an existing leaf and joins the scan chain between
``p2_chunk[0]`` and ``p2_set[0]``. The 18 changed nets were routed again
from 238 markers to 0 in four iterations. ``make eco-synth`` and
``signoff run signoff/panaro_l1d_eco.toml -j 6 --record`` then gave::

   SIGNOFF PASS panaro_l1d_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_load_bytes_per_cycle=16 bench_stores_per_cycle=0.5 bench_load_to_use_cycles=4 synth_cells=33299 die_area_um2=61266 core_area_um2=59210 cell_area_um2=6937 wire_length_um=7.8957e+05 power_mw=110.44 period_ns=1.111 setup_slack_ns=0.007185 hold_slack_ns=0.003226 timed_endpoints=39032 exceptions=10 excepted_endpoints=164 max_delays_ns=1

with ``frozen`` (ports, pins, pin order, outline, clock tree with the one
new sink, V7 to M9) and the goals of at most 200 cells added and 400 moved
among the passing groups. The project's checks on the ECO database: scan
shift passes on 16 chains (8,110 flip-flops), the hold loop keeps +283.7 ps
at SS (+285.1 ps on the base), and the clock script reads 354.2 ps of
insertion at SS and 85.6 ps of skew at FF, the base's two misses.
``make handoff`` then wrote the views of both revisions of this layout, and
the view check passed on each (Liberty insertion of ``clk`` 327.2 ps at SS
and 259.7 ps at FF on the base, 327.3 and 259.8 ps on the ECO revision).
