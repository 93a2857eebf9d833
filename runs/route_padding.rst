Cell padding against the crowded channel mouths
===============================================

The closing run ``route_closure`` stopped in detailed routing with 2,292
markers at the mouth of a south pin channel, and the way select move was
taken as the cause. The move now spreads its cells over eight steps of four
rows. Two full runs followed on this machine with 8 threads: the first
(``route_spread``) with the spread move alone, the second
(``route_padding``) with one site of padding beside every cell.

route_spread
------------

The flow of commit f1ff8af ran from synthesis to detailed routing in about
25 minutes. The tree stage added 4,665 hold buffers, and global route ended
with no overflow, setup at SS repaired to +42.3 ps against the 45 ps margin
and hold at FF at +13.7 ps. The detailed router did not converge::

   [INFO DRT-0199]   Number of violations = 25074.
   [INFO DRT-0199]   Number of violations = 8204.
   [INFO DRT-0199]   Number of violations = 7962.
   [INFO DRT-0199]   Number of violations = 3684.
   [INFO DRT-0199]   Number of violations = 3249.

It was stopped after the fifth iteration. The standard cells cover 83.4% of
the free area in an 8 um square at (96, 88) um at global route, the mouth
of the channel between the south data macros of ways 2 and 4. That square
holds 912 logic cells, 98 registers (store data, write-back and fill data),
94 hold buffers, 102 placement buffers and 47 clock buffers (branch, leaf
and balance buffers, each a BUFx12f). Spreading the way select cells moved
the peak by 8 um and took it down by less than 1 point, so the move was not
the only cause. The buffers added after placement, by the tree and the hold
repair, fill the room that global placement leaves at its target density of
0.58.

Fix
---

``flow/config.mk`` now pads every cell by one site on each side in global
placement and in each legalization after it (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``
and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``). The cells cover 23.0% of the
core at placement. The placement improver after legalization left one
buffer beside an end cap short of its padding, and the placement check
stopped the stage::

   [WARNING DPL-0011] Padding check failed (1).
    place12564
   [ERROR DPL-0033] detailed placement checks failed.

The improver gained 1.2% of wire length, so it is left out (``ENABLE_DPO = 0``).

route_padding
-------------

==================  ===========================================================
Stage               Result
==================  ===========================================================
placement           23.0% of the core, way select cells moved and spread
clock tree          551 delay buffers on early leaves, 3,270 hold buffers,
                    8,109 flip-flops restitched on 930 clock leaves
global route        0 overflow, setup at SS +0.7 ps (the 45 ps margin not
                    reached), hold at FF +11.9 ps
detailed route      5 markers after 24 iterations, 31,834 um2 of cell area
                    with the macros (54%)
==================  ===========================================================

The router's count fell steadily::

   20894 5485 4623 1159 775 657 488 360 320 285 272 147 57 57 14 13 13 17 7 7 7 5 5 5 5

Four of the five markers are ``Rect Only`` on M7 at the clock pin in the
northeast corner, where the trunk rule's triple width meets the pin shape on
the pin's own net. The fifth is a short on M2 at (98.6, 90.6) um, at the
channel mouth above.

The post-route stage timed the routed database on its own extraction::

   Round 0 (routed)             setup WNS   -25.0 ps  TNS    -961.3 ps    77 endpoints   hold WNS    0.8 ps     0 endpoints
   Round 1 (sized, estimate)    setup WNS     5.0 ps  TNS       0.0 ps     0 endpoints   hold WNS    0.8 ps     0 endpoints
   Round 1 (repaired, estimate) setup WNS     5.0 ps  TNS       0.0 ps     0 endpoints   hold WNS    4.0 ps     0 endpoints
   Round 1: 3 cells added, 15 resized, 0 removed

It resized 15 cells and added 3 hold buffers, cleared the wires of 55 nets
and routed them again. The short went, but the four markers at the clock pin
stayed through 20 iterations and the stage stopped, as it must::

   Error: route_repair.tcl, 249 detailed route did not converge: 4 violations after 20 iterations

The stage now takes the trunk rule off the pin's own net, which runs only to
the pin buffer, and routes it again at the default width. It also splits
the clock leaves whose pins read over 52 ps at TT before the repair. On the
global-route parasitics of this run the split of 25 leaves took the worst
register clock slew at TT from 110.2 to 63.9 ps and the pins over 60 ps from
88 to 3.

Two more attempts of the stage stopped before its route. With the split
ahead of the repair, OpenROAD crashed while the repair estimated the new
clock nets::

   Signal 11 received
    2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*) in /usr/local/bin/openroad.bin

The split now follows the repair, so the new nets are routed and extracted
before they are timed, and hold on their arrivals is left to the next round.
The next attempt split the same seven leaves and legalized 10 new and 15
resized cells, then stopped on the held pin buffer::

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance clk_trunk_buf_0

The buffer is now released while its input is reconnected.

The project's clock script on the tree stage's database of
``route_padding`` (placement parasitics, clock wires as M5)::

   slow: 8084 sinks of clk, 24 of them SRAM clock pins; latest u_way_select.g_capture[15].chunk_q[47]$_DFF_P_/CLK, earliest u_plru.g_set[52].g_node[13].g_kept.bit_state$_DFFE_PP_/CLK
   FAIL  insertion_slow   insertion_ps 372.1 (limit 350)
   PASS  skew_slow        skew_ps 64.9 (limit 80)
   PASS  insertion_fast   insertion_ps 291.1 (limit 350)
   PASS  skew_fast        skew_ps 69.6 (limit 80)
   PASS  slvt_share       slvt_pct 11.4, 4910 of 42997 cells (limit 28)

Insertion at SS rose from 340.2 ps (``cts_leaves``) to 372.1 ps, and the
balance step added 551 delay buffers against 59 in ``route_spread``. The
padding moves the clock buffers of the way capture trees away from the spots
that the script gives them, which was not analysed further.

The routed result
-----------------

The fourth attempt of the post-route stage, with the pin net routed again
and the split after the repair, ran one round to its end:

==============================  =============================================
Step                            Result
==============================  =============================================
repair on the base extraction   15 cells resized, 3 hold buffers added
clock leaf split                7 leaves split, 10 clock buffers added
incremental detailed route      from 1,083 markers to 0
routed, extracted               setup at SS +4.7 ps, hold at FF 0.0 ps
clock slew at TT                worst 51.6 ps, no pin over 52 ps
==============================  =============================================

The finishing stage and the sign-off command then ran on this database
(``signoff run signoff/panaro_l1d.toml -j 12 --record``). The verdict was
SIGNOFF OPEN with 27 checks passed and only the electrical check open:

==============================  =============================================
Figure                          Value
==============================  =============================================
setup slack                     +4.74 ps
hold slack                      +1.16 ps
cell area                       6,879 um2
wire length                     789,010 um
power                           109.66 mW (estimate, typical SRAM views)
slew over 320 ps                41 pins at SS, 24 at TT, 25 at FF; worst
                                345.9 ps at SS on ``place15344/A`` and
                                347.4 ps at FF on ``_37733_/B``
==============================  =============================================

The post-route stage repaired timing but not slew, and the repair at global
route ran without a slew margin, so the pins that extraction reads over the
limit stay there. The project's clock script on the routed database passed:
insertion 340.6 ps at SS and 260.0 ps at FF, skew 61.9 ps at SS and 62.9 ps
at FF, SLVT share 11.6%. On the tree stage's database (placement
parasitics) it still reads 372.1 ps at SS, as given above.

The trunk rule still reaches the pin net at the clock tree stage, so the
markers at the pin are made by every detailed route and removed by the
post-route stage.
