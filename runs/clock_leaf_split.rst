Clock leaf split after routing
==============================

Sign-off limits the clock slew at TT to 60 ps on every clock pin. The trees
behind the large clock gates meet it, but the tree builder's leaves behind
the small gates of the pseudo-LRU sets and the DTLB entries do not
(``cts_leaves.rst``). This run adds a split of those leaves to the post-route
repair stage and judges it on the global-route parasitics of the closing
run's ``5_1_grt.odb`` (flow of commit f1ff8af). The stage was not run on a
routed database.

Cause
-----

The leaf buffers of the pseudo-LRU sets stand in a column at x 140 to 142 um,
beside their gates, while their 6 to 9 registers sit 20 to 30 um east of them
(x 162 to 172 um) and spread over up to 45 um in y. Each leaf net therefore
starts with a 30 um wire across the center band::

   clknet_1_1__leaf_u_plru.g_set[14].set_clk   driver clkbuf_1_1__f_u_plru.g_set[14].set_clk (BUFx16f) at (141.8, 160.4)
     sinks at x 166.8 to 171.8 um, y 145.6 to 190.1 um

A BUFx16f is the strongest buffer in the list, so the slew comes from the
wire. The slew on these leaves depends on how the global router lays that
wire out. Two global routes of the same database read the untouched leaf
of ``g_set[13]`` at 51.2 and 93.2 ps, ``g_set[18]`` at 48.9 and 88.6 ps and
``g_set[2]`` at 46.0 and 85.7 ps. For this reason the split is made on the
routed database, on its own extracted parasitics, and not before routing.

Fix
---

``flow/clock_leaf_split.tcl`` is sourced by ``flow/route_repair.tcl`` once the
clock network is held:

#. A separate OpenROAD session reads the platform's TT views, the routed
   database and its extracted SPEF, and reports the slew of every register
   and SRAM clock pin. The repair session holds only the slow and fast
   corners.
#. Every clock net with a pin over ``POST_ROUTE_CLOCK_SLEW_SPLIT`` (52 ps)
   whose driver is a buffer with one input and no wiring rule is split. The
   sinks are divided by k-means into two groups, seeded with the sinks
   nearest to and farthest from the driver.
#. In the first round, after the incremental global router has started and
   before the setup and hold repair, a second buffer of the driver's master
   is connected to the driver's input net and placed at the middle of the
   far group. The far group moves to the new net ``clk_split_N``, which has
   sigtype ``CLOCK``. The edited nets get a placement estimate until they are
   routed, so that the hold repair works on the new clock arrivals. The new
   cells are legalized, and their nets are routed by the round's detailed
   route.
#. After each routed round the TT slew is measured again on the round's
   extraction. A leaf still over the threshold is split in the next round,
   and a round is run for a split even when setup and hold are met.

The clock check of each round now compares the whole clock network with its
record: every clock cell keeps its master, every clock net keeps its pins,
and no clock net is added or removed. The only changes it accepts are the
cells that the split added, with their masters, and the pins of the nets
that the split edited, as the split left them. ``POST_ROUTE_CLOCK_SLEW_SPLIT``
is in the section "Post-route repair" of ``flow/config.mk``, and the new
script is one of the stage's inputs in ``flow/flow.mk``.

Results on global-route parasitics
----------------------------------

The split was run in a scratch session on a copy of ``5_1_grt.odb``. The
session made a fresh global route with the flow's settings and estimated
the parasitics from it. It then split the leaves, ended the incremental
global route and estimated again. The TT slew came from the stage's own
measurement. Insertion and skew came from ``scripts/check_clock.tcl`` on the
written database and the estimated SPEF::

   Clock slew at TT (base): 8157 clock pins, worst 110.2 ps at u_plru.g_set\[12\].g_node\[12\].g_kept.bit_state$_DFFE_PP_/CLK, 130 over 52 ps
   Clock leaf split: 25 leaves to split
   Clock slew at TT (after): 8157 clock pins, worst 63.9 ps at u_plru.g_set\[14\].g_node\[14\].g_kept.bit_state$_DFFE_PP_/CLK, 9 over 52 ps

Of the 25 leaves, 24 are pseudo-LRU leaves with a BUFx16f driver. The
remaining one is a leaf of the north-east register tree with a BUFx12f
driver. The legalizer moved the new buffers by at most 2.3 um.

==================================  ============  ============
Figure (global route)               Before        After split
==================================  ============  ============
worst register clock slew at TT     110.2 ps      63.9 ps
clock pins over 60 ps at TT         88            3
clock pins over 52 ps at TT         130           9
insertion at SS                     375.8 ps      378.2 ps
skew at SS                          98.3 ps       100.7 ps
insertion at FF                     287.4 ps      287.4 ps
skew at FF                          93.0 ps       93.0 ps
clock buffers added                               25
SLVT share                          10.1%         10.2%
==================================  ============  ============

The 9 pins still over 52 ps belong to the near groups of ``g_set[14]`` and
``g_set[19]``. Their driver stays in the column, so the 30 um wire to them
remains. Each of these leaves moves one register up to be the latest sink at
SS (+2.4 ps), because the input net from the small gate now also runs to the
new buffer. A second split from a fresh global route of the split database
took 14 more leaves and left 6 pins over 52 ps (worst 73.5 ps). Most of those
leaves had read under 52 ps on the first route, as given above.

Insertion at SS and skew at SS and FF were already over their limits on this
run's global route before the split (375.8 ps, 98.3 ps and 93.0 ps against
350 and 80 ps). The split does not cause those misses, and it does not
remove them.

On the routed base database (``5_route_base.odb`` of the same run, with the
extraction that the stage wrote) the same TT measurement finds fewer leaves
over the threshold. These are the leaves that the stage would split::

   8157 clock pins, worst 80.4 ps at u_plru.g_set\[41\].g_node\[13\].g_kept.bit_state$_DFFE_PP_/CLK, 24 over 60 ps, 34 over 52 ps, on 7 clock nets

Checks
------

The clock check was run on the split database in the scratch session,
using the procedure taken from ``flow/route_repair.tcl``. It passed before
and after the split, and it failed on two bad inputs made by hand::

   resizing clock cell clk_delay_buf17190 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL by hand
   check on the resized cell: FAIL as it must: clock cell clk_delay_buf17190 was changed
   check with the cell restored: pass
   moving clkload178/A from clknet_2_1__leaf_u_reg_port.g_counter\[6\].counter_clk to clk_split_24 by hand
   check on the moved pin: FAIL as it must: pins of clock net clknet_2_1__leaf_u_reg_port.g_counter\[6\].counter_clk were changed

The routed stage
----------------

``make route-repair`` on ``route_padding`` then ran with the split after
the repair (see ``route_padding.rst``). Its one round split 7 leaves and
added 10 clock buffers, and after the incremental detailed route and a new
extraction the worst register clock slew at TT read 51.6 ps with no pin
over 52 ps. Routed setup at SS was +4.7 ps and hold at FF 0.0 ps. The
project's clock script passed on the routed database (insertion 340.6 ps at
SS, skew 61.9 ps at SS and 62.9 ps at FF), and sign-off's clock check passed
on it.

Not run
-------

The re-split in a second round was not needed on that run and was not
exercised on a routed database.

On the global route, the near group of a leaf whose driver stands far from
all of its registers stays over the threshold after one split. This is left
to the second round. Moving the driver to its near group would shorten that
wire, but it changes a routed clock cell and the check forbids it.
