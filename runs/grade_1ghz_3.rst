Run grade_1ghz_3
================

A trial of the third attempt at the 1 GHz grade's clock: the post-route
stage of commit c0cbae6, which splits a clock net whose routed wire makes a
sink late, run on the grade build of ``release_1_2b`` (every stage to the
detailed route kept by its inputs' content, as in ``grade_1ghz_2``). The
checkout differed from c0cbae6 by one blank line of ``flow/config_1ghz.mk``,
taken out so that the tree stage's hash of its settings matched the kept
build; no setting differed. The stage ran on 4 threads, beside release
check ``release_1_2c``, and was stopped in its second round's route, once
the first round's route had been timed. It is a trial: nothing of it is
signed off or recorded.

The cause
---------

``grade_1ghz_2`` missed the clock script by one sink
(``u_way_select.g_capture[15].chunk_q[8]``, 381.7 ps at SS, the next sink
at 336.3 ps). A report of its capture clock with wire delays shows where
the time went: the branch buffer ``clk_branch_buf_25_0`` at (141.2,
163.3) um drives four leaf buffers, and the one at (161.8, 159.6) um, 24 um
east across the macro of data way 12 (143.8 to 160.5 um), is reached by a
wire that runs north on M5 through the other leaves to the macro's top
edge (230 um), east on M6 and back down 71 um on M7: 83 ps of wire delay
at SS and about 245 ps of slew at the leaf's input. Over all 9,560 loads
of clock nets in that layout the wire delay is 1.6 ps at the median and
20.7 ps at the 99th percentile; the other branch nets of 85 to 97 um read
22 to 32 ps, and only the branch nets of the way select's capture trees 24
and 25 read over 40 ps (9 loads).
The tree stage estimates wires from placement, straight across the macro.

The edit
--------

Each round's edit session times the round's input on its own extraction,
takes at SS and at FF every sink later than the insertion limit (350 ps)
or than the earliest sink plus the skew limit (80 ps), each less 10 ps,
and traces it up its drivers to the stage with the most wire delay. Over
40 ps (``POST_ROUTE_CLOCK_DETOUR_WIRE``, set in the grade only), on a
buffer's clock net with other loads, that load moves to a second buffer of
the driver's master, with the same input, placed at the load, by the edit
that splits leaves over the slew limit. A net that the slew split already
takes in the same round is left to it.

Results
-------

==========================================  ==========================  ==========================
Post-route stage                            SS sinks (bound)            FF sinks (bound)
==========================================  ==========================  ==========================
round 0, the base route, extracted          266.0 to 380.8 ps, 7 later  188.2 to 292.1 ps, 7 later
                                            than 336.0 ps               than 258.2 ps
round 1, after its edit and route           263.3 to 329.6 ps, none     188.3 to 244.4 ps, none
                                            later than 333.3 ps         later than 258.3 ps
==========================================  ==========================  ==========================

In round 0 six of the seven late sinks were on the leaves of PLRU sets 26,
58 and 59 (345.8 to 346.6 ps, 44 to 46 ps of leaf wire), which the slew
split took in the same round, and the seventh was ``chunk_q[8]``, whose
leaf ``clk_leaf_buf_252`` moved to ``clk_split_buf_11``. After round 1's
route the sinks spanned 66.3 ps at SS and 56.1 ps at FF, with the latest at
329.6 ps: within the limits by 13.7 ps of skew and 20.4 ps of insertion at
SS, as the stage reads them (the clock script reads the finished layout).

Round 1's routed setup was -3.6 ps at SS, on ``u_pn_cache.line_index_q[1]``
(the page-number walk, as in ``grade_1ghz_2``'s -3.4 ps after the same
round), and hold +8.7 ps at FF; round 2's repair estimate did not improve
that endpoint. The trial was stopped there, so whether the later rounds
close setup is shown by ``release_1_2c``, which builds the grade from a
clean checkout at c0cbae6.
