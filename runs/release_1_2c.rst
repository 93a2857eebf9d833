Run release_1_2c
================

The third release check of release 1.2: ``make signoff SIGNOFF_ARGS=--record``
at commit c0cbae6 from a clean checkout with an empty ``build/``, with no
change of commit during the run, the two grades built side by side, the
900 MHz grade on 8 threads and the 1 GHz grade on 7. Commit c0cbae6 adds the
split of clock nets whose routed wire makes a sink late (the third attempt
at the grade's clock, tried in ``grade_1ghz_3``). Release 1.2 is not made by
it: the 1 GHz grade's clock now meets its limits, but its setup at SS does
not.

=====================================  ==============================================
Step                                   Result
=====================================  ==============================================
900 MHz base, sign-off command         SIGNOFF PASS for ``signoff/panaro_l1d.toml``,
                                       28 groups passing
900 MHz base, project checks           clock script, hold loop (+269.7 ps), scan
                                       shift, four-state (RTL and netlist) and
                                       floorplan check pass
900 MHz ECO, sign-off command          SIGNOFF PASS for
                                       ``signoff/panaro_l1d_eco.toml``, 29 groups
                                       passing, ``frozen`` with ``base_layers`` and
                                       ``goals`` among them
900 MHz ECO, project checks            clock script, hold loop (+269.3 ps), scan
                                       shift and four-state check pass
latency comparison (``make latency``)  pass: every outcome agrees with the ECO rule
1 GHz base, sign-off command           SIGNOFF FAIL for
                                       ``signoff/panaro_l1d_1ghz.toml``: 28 groups
                                       passing, ``frozen`` against the 900 MHz base
                                       among them; ``slack`` fails on setup at SS
1 GHz base, project checks             clock script, hold loop (+200.8 ps), scan
                                       shift, four-state (RTL and netlist) and
                                       floorplan check pass
1 GHz ECO                              not run: the grade's sign-off target was
                                       killed after the base's floorplan check
=====================================  ==============================================

``make signoff`` reported ``1ghz:signoff`` as the one failed step. The
grade's sign-off target did not reach its ECO steps: a ``kill`` meant for
the processes of another checkout's trial matched the command line of this
run's ``make SPEED_GRADE=1ghz signoff-level`` too, and stopped it after its
floorplan check (``make`` reported it ``Killed``, and that step as failed).
Nothing that the target had already judged was touched, and the 900 MHz
grade's target, which ran beside it, completed. The grade's ECO revision
was then made on the layout of trial ``grade_1ghz_4`` instead (its own
record). ``make handoff`` was not run, since release 1.2 is not made by
this run. The 900 MHz rows of ``runs/signoff.csv`` came out unchanged; the
grade's rows are not committed.

900 MHz figures, all as in ``release_1_2b``: setup at SS +7.43 ps (base)
and +7.42 ps (ECO), hold at FF +4.75 and +5.10 ps, clock insertion 315.6 ps
and skew 58.9 ps at SS, SLVT 9.6%, power 108.36 and 108.25 mW at TT
(estimates), IR drop 1.21%, wire length 778,436 and 778,898 um.

Flow figures
------------

Both grades built as in ``release_1_2b`` up to the detailed route: the
900 MHz tree balanced its leaves to 271.8 to 336.3 ps with 23 delay
buffers, the grade's to 296.0 to 341.3 ps with 175, both global routes ended
without overflow and with hold at +15.0 ps after repair, and each detailed
route ended with 4 markers, then none (39.6 and 39.0 min). The 900 MHz
post-route stage ran as before: -31.7 ps routed, then -27.7 ps after the
first round's full route, +7.4 ps after the second round; the split of
clock nets by late sinks is off in that grade.

In the grade, the post-route stage's first round read the base route at
-41.8 ps (99 endpoints) and 16 pins over the slew limit, split the 11 PLRU
leaves over 52 ps at TT, and took the one sink over its clock bound at SS
and FF, ``u_way_select.g_capture[15].chunk_q[8]`` (380.8 ps at SS, 83.0 ps
of wire on ``clk_branch_25_0`` into ``clk_leaf_buf_252``), whose leaf moved to
``clk_split_buf_11``. The rounds then read:

=============================================  =================================
Post-route stage, 1 GHz grade                  release_1_2c
=============================================  =================================
round 0 (base route, extracted)                -41.8 ps, 99 endpoints; clock
                                               sinks 266.0 to 380.8 ps at SS,
                                               188.2 to 292.1 ps at FF
round 1: repair estimate / routed              +3.0 / -3.6 ps; sinks 263.3 to
                                               329.6 ps at SS, 188.3 to 244.4
                                               ps at FF
round 2: repair estimate / routed              -3.6 / -3.6 ps
round 3: repair estimate / routed              -3.6 / -3.6 ps, hold +8.7 ps,
                                               no pin over the slew limit
=============================================  =================================

Each round's repair left one endpoint failing, ``u_pn_cache.line_index_q[1]``
of the page-number walk, at -3.6 ps, the same endpoint that was worst in
``grade_1ghz_2`` at +1.3 ps. Its last stage is an OA31x2, SLVT and the
largest size of its kind, at (114.5, 117.7) um, which drives the one D pin
at (182.6, 134.7) um through 50.5 ps of wire; the pin reads 204 ps of slew
and takes 45 ps of setup time. The repair swapped threshold voltages on 22
cells of the path's neighborhood and put no buffer on the net, because its
moves do not repeat a net of one load. So the stage ended after three rounds
with setup at -3.6 ps.

Commit 5bc79d7 adds a step to each round: after the repair, every endpoint
still failing has its wire arc of most delay buffered halfway, if over
30 ps, and sizing and hold repair run again. Trial ``grade_1ghz_4`` (its own
record) ran one such round on this run's finished route.

The grade's base
----------------

=================================  ==========================================
Figure                             release_1_2c (limit)
=================================  ==========================================
setup at SS, func                  -3.6 ps (0): 1 of 19,091 endpoints,
                                   ``u_pn_cache.pn_row_q[111]`` to
                                   ``u_pn_cache.line_index_q[1]``
hold at FF                         +8.7 ps (0)
clock insertion at SS / FF         329.5 / 244.3 ps (350)
clock skew at SS / FF              66.2 / 56.1 ps (80)
SLVT share                         14.9%, 6,665 of 44,662 cells (28%)
hold loop at SS                    +200.8 ps (100 kept for the ECO), to
                                   ``u_data_way[15].u_sram.u_macro/addr_in[7]``
frozen against the 900 MHz base    0 changes of ports, pins, pin order,
                                   outline, V7, M8, V8, M9
floorplan check                    967 of 967 signal pins and 24 of 24 macros
                                   as in the 900 MHz base, 79 spare islands
IR drop                            1.25% (2%, estimate)
power at TT, workload              117.04 mW, leakage 3.29 mW (estimates)
cells, area, wire length           44,662, 6,964.3 um2, 804,857 um
=================================  ==========================================

The worst paths are in ``setup_ss_1ghz_release_1_2c.txt`` and
``hold_ff_1ghz_release_1_2c.txt``, and the power of both grades, from this
run's two base reports, in ``grade_power.txt``. The clock's sinks span
66.2 ps at SS where ``grade_1ghz_2`` read 114.6 ps, and the latest sink is
329.5 ps against 381.7 ps: the third attempt at the grade's clock meets
both limits at both corners, in a release check.
