Run spare_islands
=================

The base with its spare islands, built from synthesis on 7 threads. The
islands are placed by ``flow/spare_place.tcl`` ahead of global placement, on
the plan's grid (see the plan, section Spare cells). The clock tree stage
took seven attempts before its balance converged; each attempt was stopped at
the tree stage, where its log showed the fault.

Placement
---------

The first placement held 79 islands of 13 cells, a flip-flop in each. The
floorplan check passed every item but the reach, which it read as 32.4 um
against a limit of 30 um. The limit was then set to the pitch plus the 6 um
that an island may stand from its anchor (36 um), as the plan derives it.
Setup at placement, with ideal clocks, read -9.8 ps on the way select path
from ``u_tag_check.way_hit[13]`` to ``core_rsp_data[13]``, against -0.4 ps
on the same path of the base of release 1.0 (``scripts/placed_timing.tcl``
on both placed databases). The equivalence and RTL checks of the sign-off
command passed on the placed netlist with the spare cells in it::

    PASS  equiv        6 of 6 items passed, 28 s
    PASS  rtl          ...
            note: not a full proof: 3 of 27643 compare points rest on 20000 random cycles

Clock tree
----------

=====================================================  =============================  ==================
Attempt                                                Balance at SS (ps)             Outcome
=====================================================  =============================  ==================
1. spare flip-flops built into the tree, response      leaves 272 to 388, 598 early   stopped in the
   leaves delayed to within 20 ps of the latest                                       hold repair
2. spare flip-flops off the tree, each on its          272 to 365, 224 early;         stopped in the
   nearest free leaf, up to 115 um away                ``spare_74`` the latest sink   hold repair
3. as 2, far ones on a BUFx2 of their own fed from     latest 386 at                  stopped
   the leaf's input; response registers on a buffer    ``core_rsp_id[4]``
   of their own on each leaf
4. as 3 without the response buffers                   272 to 375, ``spare_72``       stopped
                                                       the latest sink
5. as 4, the BUFx2 fed from a level above, spare       272 to 364; ``spare_29`` the   stopped
   flip-flops left out of the balance                  earliest sink at 165
6. flip-flops in the band's islands only, on their     262 to 351, then 369 and 382:  stopped
   nearest free leaf                                   the balance diverged
7. as 6, delay buffers only ahead of a net's sinks     262 to 343, 52 delay buffers   kept
=====================================================  =============================  ==================

The tree builder gave the spare flip-flops of the side bands and the channel
ends branches of their own, and the latest leaf came 33 ps later than in the
base of release 1.0 (355 ps). Most registers are behind clock gates, so an
ungated leaf can lie up to 115 um from an island. Hung on such a leaf, or on
a buffer of its own fed from the leaf's input, a far spare flip-flop became
the latest sink, and the balance delayed every other leaf after it; fed from
a level above, it became the earliest sink by 100 ps. The islands outside the
center band therefore hold no flip-flop, and the spare flip-flops are left
out of the balance.

The hold repair of attempts 1 and 2 stopped with RSZ-3009 on the output of
``core_rsp_data[48]``, whose only scan load was a spare flip-flop then marked
not to be touched. The spare flip-flops are no longer so marked.

Attempts 1 and 3 also tried to set the response registers late for the way
select path. Delayed with their whole leaves, they took the request
registers on the same leaves with them, whose input hold then read -44 ps;
on buffers of their own they became the latest sinks of the tree (386 ps)
and the balance delayed everything after them. Only the way_hit side is
kept: the way_hit registers' leaves take a delay only when more than 70 ps
early, so that the way select path launches early.

In attempt 6 the balance diverged: a leaf input that also fed an SRAM clock
buffer was early, its delay buffer took every load of the net, the SRAM
buffer with it, and the SRAM pin became the latest sink of the next round
(``u_tag_bank[0]`` at 395 ps after round 3). Only the registers and SRAM
pins of a net now go behind its delay buffer.

In attempt 7 the balance ended at 291 to 343 ps after 52 delay buffers
(109 in the base of release 1.0, which ended at 295 to 355 ps).

Route
-----

The detailed route ended after 17 iterations with 4 markers, which the
post-route stage routes again, as in run ``clock_radius``.

The post-route stage read -21.9 ps of setup after the route. Round 1
estimated +5.2 ps and extraction after its route read -0.9 ps; round 2
estimated +5.6 ps and read +6.1 ps. Its first route session stopped on
DRT-1231 at ``u_l2_port.g_wb_chunk[3].chunk_q[74]/SE`` and the second, with
the 38 nets beside the pin cleared, routed to no marker.

Sign-off and checks
-------------------

The sign-off command passed every group of the base but ``record`` (cell
area 6,905.4 um2 against the 6,728.8 um2 recorded for release 1.0), which a
run with ``--record`` renews: setup +6.1 ps at SS, hold +3.7 ps at FF, IR
1.147%, power 108.54 mW, wire length 784,362 um, clock slew 47.4 ps at TT.
The worst setup path is in ``setup_ss_spare.txt``: ``way_hit[13]`` to
``core_rsp_data[1]``, launched at 313.9 ps and captured at 248.8 ps.

The project's clock script failed: insertion 360.4 ps at SS against
350 ps, the pin of ``u_tag_bank[3]`` the latest sink and many registers of
the north-west quadrant at about 356 ps; skew 74.6 ps passed. The hold loop
kept 277.2 ps, and the floorplan check with the islands, the scan shift and
the four-state check of the final netlist passed. Run ``clock_insertion``
traced the clock miss.

The ECO revision's first metal-only version routed its nets in one session
with no access error, and its frozen groups, ``base_layers`` among them, and
its equivalence passed; its slack failed, setup -8.1 ps at SS and hold
-17.6 ps at FF, both on the new logic. The ECO script then took two spare
buffers after the inverter ahead of the new flip-flop, for hold, and a spare
buffer beside each NAND2 toward the OA21 of ``collision``, for setup (20
spares in all). That version is the one of run ``release_1_1``.
