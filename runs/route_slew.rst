Slew margins and the post-route marker routes
=============================================

``route_padding`` ended SIGNOFF OPEN on the electrical check alone: 41 pins
over Liberty's 320 ps slew limit at SS, 24 at TT and 25 at FF, the worst
347.4 ps. The repair at global route ran without a slew margin, and the
post-route stage repaired timing only, so a pin that extraction reads slower
than the router's parasitics stayed over the limit.

Fix
---

- The repair at global route takes 10% margins on slew and capacitance
  (``GRT_SLEW_MARGIN`` and ``GRT_CAP_MARGIN``, set by ``flow/grt_prepare.tcl``
  so that the placement's own repair keeps its settings).
- Each round of the post-route stage runs ``repair_design`` on the routed
  database's extraction with the same margins before its timing repair,
  prints the pins over the slew and capacitance limits with its timing, and
  goes on to a further round while any remain (three rounds at most).

The run ``route_slew`` is the flow of commit 3fc39c6 and the fixes below,
rebuilt from synthesis on a new machine with 8 threads. Synthesis, placement
and the tree are those of ``route_padding``.

Global route and detailed route
-------------------------------

==================  ===========================================================
Stage               Result
==================  ===========================================================
global route        0 overflow; the slew repair found 70 nets over the margin
                    and inserted 133 buffers; setup repaired to the 45 ps
                    margin (79 buffers, 177 cells resized), hold at FF
                    +11.9 ps with 9 hold buffers
detailed route      14 markers after 24 iterations: 4 ``Rect Only`` on the
                    clock pin's own net, 10 in a 3 um spot at the south
                    channel mouth between the data macros of ways 2 and 3
                    (96 to 100, 87 to 91 um)
==================  ===========================================================

The router's count::

   20690 5399 4377 1070 772 502 419 410 382 297 206 189 151 151 108 108 104 108 70 44 22 22 14 14 14

In a 4.5 um square over the spot stand 41 OAI22x1 and 12 OR4x1, 12 scan
flip-flops of the write-back, fill and store data, 13 BUFx12f (balance and
leaf buffers of the tree) and 10 BUFx16f (the south-west tap and a column of
the large gates' trees); the standard cells fill 80% of the free area in
the 8 um square around it. ``route_padding`` had left one
short there.

Post-route stage
----------------

On the base extraction the stage read::

   Round 0 (routed)             setup WNS   -24.3 ps  TNS    -210.3 ps    39 endpoints   hold WNS   -5.6 ps     1 endpoints   slew  11 pins  cap   0 pins
   Round 1 (slew, estimate)     setup WNS   -24.3 ps  TNS    -210.3 ps    39 endpoints   hold WNS   -5.6 ps     1 endpoints   slew   4 pins  cap   0 pins
   Round 1 (sized, estimate)    setup WNS     5.5 ps  TNS       0.0 ps     0 endpoints   hold WNS   -5.6 ps     1 endpoints   slew   4 pins  cap   0 pins
   Round 1 (repaired, estimate) setup WNS     5.5 ps  TNS       0.0 ps     0 endpoints   hold WNS    4.0 ps     0 endpoints   slew   4 pins  cap   0 pins
   Round 1: 38 cells added, 15 resized, 0 removed

The margin at global route took the pins over 320 ps from 41 to 11 (worst
353.9 ps at ``_52891_/C``). The stage's slew repair inserted 27 buffers on
22 nets, and 4 pins still read over the limit on the estimate; 7 clock
leaves were split and 4 hold buffers added. Its incremental detailed route
did not converge at the channel mouth:

=========================================  =====================================================
Attempt                                    Result
=========================================  =====================================================
1: 20 iterations (the stage as it was)     16 markers left, all in the spot; the stage stopped
2: 64 iterations                           4 markers at iteration 20, 3 at 28, 2 from 39 on;
                                           stopped after 44 iterations
3: cells near the markers spread           not kept: the 165 logic cells within 1.5 um of the
   (two sites of padding, legalized)       base's markers were padded and 105 of them moved,
                                           443 nets were cleared, and the route rose from
                                           18,967 to 23,121 markers by its third iteration
4: 30 iterations, then the nets at the     4 markers after 30 iterations; the wires of the 7 signal
   markers cleared and routed again        nets at them were cleared and routed again (190, 53,
                                           24, 20, ... markers) back to 4 after 20 more
                                           iterations; stopped
5: 0.1 um around the base's markers        3 of the 17 cells moved and 132 nets were cleared;
                                           the route began at 4,451 markers and stood at 432
                                           after 13 iterations; stopped
   spread, 30 iterations, one route again
   of the nets at the markers
=========================================  =====================================================

Attempts 3 and 4 were scratch runs in a build folder of their own, each
with 8 threads; attempt 2 was stopped to give attempt 4 the machine. The
markers that stayed in attempt 4 were shorts, each at one pin::

   Short  net14763 / net15838    M2  (97.222, 88.938) - (97.259, 88.956)
   Short  _13325_ / net16136     M2  (98.563, 90.594) - (98.600, 90.612)
   Short  _03568_ / net16967     M3  (97.092, 89.227) - (97.110, 89.267)
   Short  VSS / net12795         M4  (99.500, 89.628) - (99.604, 89.640)

The second of them is the short that ``route_padding`` also left at
(98.6, 90.6) um. Attempt 5 padded the logic cells that touch the base's
markers (0.1 um around them, 17 cells, clock cells excepted) by two sites
and legalized them again with the new cells. A moved cell lands under the
wires of nets that are not cleared, so even three moved cells gave the
route thousands of markers to work off, as the 105 of attempt 3 did.

Cause and next step
-------------------

The spot is made before the repair: ``route_padding`` left a short at the
same place, and the base route of this run left 10 markers there before
the stage changed anything. The balance step of ``flow/cts_finish.tcl``
inserts each delay buffer on an early leaf at the leaf's driver, and 23 of
the 551 delay buffers stand within 5 um of a tap and 74 within 10 um, the
taps standing at the channel mouths. A scratch run of the tree stage with
each delay buffer placed at the center of its leaf's sinks
(``insert_buffer -location``) gave 548 delay buffers, 72 of them within
10 um of a tap, and the same 79.5% of the free area in the 8 um square at
the spot, so that was not the cause and the change was dropped before
global route. The leaves there serve registers that stand at the mouth
themselves (write-back, fill and store data beside their select cells), so
the next run should lower the placement density at the channel mouths, or
give those registers and their select cells room beside the mouth above
the macros, where the 8 um squares to the west and east hold 41% and 48%
of their free area, and judge it at detailed route before the post-route
stage.

The flow as committed keeps 30 iterations and one route again of the nets
at the markers (attempt 4), and leaves the spread off
(``POST_ROUTE_SPREAD_MARGIN = 0``), since it made the route worse. None of
these closed the spot. ``make route-repair`` on this run stops with the route's marker
count, as it must, and the finishing stage and sign-off were not reached.
