Run grade_1ghz_4
================

A trial of the post-route step of commit 5bc79d7, which buffers the longest
wire of each path that the repair leaves failing, on the 1 GHz grade of
release check ``release_1_2c``. That grade's post-route stage had ended
after three rounds at -3.6 ps of setup at SS, on
``u_pn_cache.line_index_q[1]``. It is a trial, not a release check, and
nothing of it is recorded:

* The post-route script of 5bc79d7 ran one round (``POST_ROUTE_REPAIR_ROUNDS=1``,
  ``POST_ROUTE_FULL_ROUTE_ROUNDS=0``, 4 threads) on a copy of the finished
  route of ``release_1_2c`` (its ``5_route.odb``) as the round's input, so
  the round started from the layout that the three rounds had left.
* Its result was then taken, in a checkout at c0cbae6 with a copy of that
  grade build, as the post-route stage's result, and ``make
  SPEED_GRADE=1ghz finish`` wrote the finished layout.

The round
---------

The round's own extraction read the input as ``release_1_2c`` had: setup
-3.6 ps at SS on the one endpoint, hold +8.7 ps at FF, no pin over the slew
or capacitance limits, and the clock sinks at 263.3 to 329.5 ps at SS and
188.2 to 244.3 ps at FF (no sink over its bound, so no clock split). The
repair again changed nothing on the endpoint. The new step then found the
endpoint's wire arc of most delay, 50.5 ps on ``_10225_`` from the OA31x2 at
(114.5, 117.7) um into the D pin at (182.6, 134.7) um, and put a BUFx6f
(SLVT) halfway; the estimate then read +6.0 ps. The route session routed
the two nets that the buffer changed, with no marker and no other net
moved, and the next extraction read:

=================================  ==========================
Figure, extracted                  grade_1ghz_4
=================================  ==========================
setup at SS                        +6.0 ps (was -3.6 ps), 0
                                   failing endpoints
hold at FF                         +8.7 ps
slew and capacitance               no pin over the limits
clock sinks at SS                  263.3 to 329.1 ps
clock sinks at FF                  188.2 to 244.1 ps
=================================  ==========================

The worst endpoints are then the page-number macro's write data
(``u_pn_array.u_macro/wd_in[191]``, +6.0 ps) and the response registers
(``core_rsp_data[87]``, +8.9 ps); ``line_index_q[1]`` is no longer among
the ten worst.

Sign-off of the finished base
-----------------------------

``signoff run signoff/panaro_l1d_1ghz.toml`` (version 1.6d, 8 threads,
without ``--record``) on that layout: SIGNOFF FAIL, 28 groups passing and
two failing:

* ``routing``: one Metal Spacing violation on M6 between ``_10225_``, the
  net from the OA31x2 to the new buffer, and the clock trunk's net
  ``clk_trunk_1``, over 0.84 um at (152.7 to 153.6, 117.9 to 118.0) um. The
  route session's detailed route had reported no marker, so the flow's own
  check does not see it. The trunk carries the wiring rule of
  ``flow/cts_prepare.tcl`` on M6 and M7, three times the width (0.096 um)
  and twice the spacing (0.064 um). The kit's LEF asks 0.072 um beside a
  wire wider than 0.033 um on those layers (its spacing table), and the
  violation's box is exactly 0.064 um high: the router kept the rule's
  spacing beside the trunk, which is less than the LEF's spacing for the
  rule's own width, and the sign-off check holds the trunk to the LEF. A
  rule of at least 0.072 um of spacing on M6 and M7 would remove the
  conflict; it changes the trunk's wiring in both grades, so it has not
  been made yet.
* ``record``: ``runs/signoff.csv`` has no row of the grade (its rows are not
  committed, since it is not signed off), and this run was made without
  ``--record``. It is not a finding on the layout.

``slack`` passes: setup +6.0 ps at SS (func), hold +8.7 ps at FF. ``frozen``
against the 900 MHz base passes (ports, pins, pin order, outline, V7 to
M9). Power 117.04 mW at TT (estimate), 44,663 cells, 6,964.5 um2, wire
length 804,813 um, IR drop 1.25% (estimate).

The project's checks on the base, at c0cbae6: the clock script (insertion
329.1 ps at SS and 244.1 ps at FF, skew 65.8 and 55.8 ps, SLVT 14.9%, 6,666
of 44,663 cells), the hold loop at SS (+200.8 ps), the four-state check of
the final netlist, the scan shift of all 16 chains and the floorplan check
(967 of 967 pins and 24 of 24 macros as in the 900 MHz base, 79 spare
islands) pass. The four-state check of the RTL is that of ``release_1_2c``
(same RTL), and was not run again.

The ECO revision
----------------

``make SPEED_GRADE=1ghz eco-finish`` at c0cbae6 on that base, by the same
script: 21 spare cells and 44 nets found by query, 11 more nets moved by
the router, no marker after the first route session. ``signoff run
signoff/panaro_l1d_1ghz_eco.toml``: SIGNOFF FAIL, 28 groups passing, among
them ``frozen`` (base layers included), ``goals`` (0 cells added, 0 moved)
and ``equiv`` (proved against the patched synthesis), and ``slack`` (setup
+6.0 ps, hold +8.6 ps); ``routing`` fails on the same M6 spacing violation
as the base, which the ECO keeps with the base's layers, and ``record`` as
on the base. The four-state check of its netlist, the scan shift, the clock
script (329.2 ps, skew 65.8 ps at SS and 55.9 ps at FF) and the hold loop
(+198.9 ps) pass.

So on this layout the grade meets its timing, its clock and every project
check in both revisions, and misses sign-off by one spacing violation that
the trial's new route left beside the clock trunk. Release 1.2 needs that
violation's cause found and a release check at a commit with 5bc79d7.

