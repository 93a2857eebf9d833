Runs
====

Each run below was made with the flow in ``flow/`` on ``panaro_l1d`` at
16 ways. Setup is at SS and hold at FF, both with 5% OCV and the SRAMs
derated by 10%. Placement figures use ideal clocks and placement parasitics,
clock tree figures propagated clocks and placement parasitics, global route
figures the router's parasitics, and routed figures extracted parasitics.
Every figure that rests on the SRAMs' typical view is an estimate.

=========================  ==================  =========  ==========  =========  =========  =====  ===========
Run                        Stage reached       WNS (ps)   TNS (ps)    Hold (ps)  Overflow   DRC    Cell area
                                                                                                   (um2)
=========================  ==================  =========  ==========  =========  =========  =====  ===========
place_detail_blockages     global placement    not timed  not timed   not timed  not run    none   not placed
place_first                detailed placement  -59        -4,906      -12        not run    none   5,938
place_way_select           detailed placement  +7.9       0           -11.9      not run    none   5,980
cts_first                  clock tree          -0.7       -1          +12.7      not run    none   7,098
cts_trunk (8b8852b)        clock tree          0.0        0           +15.0      not run    none   6,946
cts_trunk (8b8852b)        global route        +0.1       0           +15.0      0          none   stopped
cts_trunk (18769c2)        clock tree          +7.1       0           +15.0      not run    none   6,986
route_first, run 1         global route        +0.2       0           +3.5       0          none   stopped
route_first, run 2         global route        +0.2       0           +3.5       0          none   7,036
route_first, run 2         routed, extracted   -43.4      -1,457      -9.5       0          0      7,036
grt_clock_rules, run 1     global route        not timed  not timed   not timed  3,441      none   7,098
grt_clock_rules, run 2     global route        not timed  not timed   not timed  129        none   7,098
grt_clock_rules, run 3     global route        +0.1       0           -20.6      0          none   stopped
grt_clock_rules, run 4     global route        +0.1       0           -20.6      0          none   stopped
ir_grid (third grid)       global route        +0.6       0           -19.0      0          none   not measured
scan_restitch              clock tree          +4.9       0           +15.0      not run    none   6,712
scan_restitch              global route        +0.9       0           +15.0      0          none   6,790
cts_leaves                 clock tree          0.0        0           +15.0      not run    none   not measured
route_repair, run 3        routed, repaired    +5.2 est.  0           +3.1 est.  not run    none   not measured
setup_rc                   detailed placement  +16.2      0           -12.0      not run    none   not measured
eco_first                  routed, extracted   -43.3      not run     -9.3       0          0      7,038
route_scan_en              global route        not timed  not timed   +3.5       0          none   stopped
route_scan_en              routed, flow RC     -68.9      -2,117      -22.5      0          0      not measured
route_closure              clock tree          0.0        0           +15.0      not run    none   not measured
route_closure              global route        +45.3      0           +15.0      0          none   not measured
route_closure              detailed route      not timed  not timed   not timed  0          2,292  stopped
route_spread               global route        +42.3      0           +13.7      0          none   not measured
route_spread               detailed route      not timed  not timed   not timed  0          3,249  stopped
route_padding              global route        +0.7       0           +11.9      0          none   not measured
route_padding              routed, extracted   -25.0      -961        +0.8       0          5      not measured
route_padding              routed, repaired    +4.7       0           0.0        0          0      6,879
route_slew                 global route        +45.2      0           +11.9      0          none   not measured
route_slew                 routed, extracted   -24.3      -210        -5.6       0          14     not measured
route_slew                 post-route route    +5.5 est.  0           +4.0 est.  0          2-16   stopped
route_mouth                global route        +44.3      0           +15.0      0          none   not measured
route_mouth                routed, extracted   -24.9      -310        -6.7       0          4      not measured
route_mouth, attempt 3     routed, repaired    +2.9       0           +3.4       0          0      not measured
route_mouth                routed, repaired    +7.6       0           +3.6       0          0      6,935
clock_wide                 global route        +23.6      0           +15.0      0          none   not measured
clock_wide                 detailed route      not timed  not timed   not timed  0          2,519  stopped
clock_radius               clock tree          +0.3       0           +15.0      not run    none   not measured
clock_radius               global route        +17.0      0           +15.0      0          none   not measured
clock_radius               routed, extracted   -18.9      -58         -5.0       0          4      not measured
clock_radius               routed, repaired    +13.2      0           +5.5       0          0      6,729
clock_radius, ECO          ECO route           not timed  not timed   not timed  not run    156    not measured
eco_session, probe 2       ECO route           not timed  not timed   not timed  not run    124    not measured
eco_session, base          routed, repaired    +13.2      0           +5.5       0          0      6,729
eco_session, ECO           routed, ECO         +13.3      0           +4.6       0          0      6,731
spare_islands              detailed placement  -9.8       not timed   not timed  not run    none   not measured
spare_islands              routed, repaired    +6.1       0           +3.7       0          0      6,905
spare_islands, ECO 1       routed, ECO         -8.1       not run     -17.6      0          0      not measured
clock_insertion            clock tree          not timed  not timed   not timed  not run    none   not measured
clock_sram                 detailed route      not timed  not timed   not timed  0          none   stopped
clock_reach                routed, repaired    -1.0       -1          +7.0       0          0      not measured
release_1_1, base          routed, repaired    +7.7       0           +4.9       0          0      6,765
release_1_1, ECO           routed, ECO         +7.7       0           +4.7       0          0      6,765
eco_fill_wait, ECO         routed, ECO         +7.7       0           +5.3       0          0      6,765
release_1_1b, base         routed, repaired    +7.7       0           +4.9       0          0      6,765
release_1_1b, ECO          routed, ECO         +7.7       0           +5.3       0          0      6,765
grade_trial t0 (1 GHz)     detailed placement  -23.2      -1,170      -11.5      not run    none   6,169
grade_trial t0 (1 GHz)     clock tree          -0.1       -0.2        +14.3      not run    none   6,753
grade_trial t0 (1 GHz)     global route        -44.0      -3,053      +3.2       0          none   6,892
grade_trial t0 (1 GHz)     routed, extracted   -53.2      -4,893      +2.2       0          4      not measured
grade_trial t1 (1 GHz)     clock tree          -0.1       -0.2        +14.3      not run    none   6,765
grade_trial t2 (1 GHz)     clock tree          -9.7       -31         +14.8      not run    none   6,773
grade_trial t2 (1 GHz)     global route        -11.2      -25         +5.4       0          none   6,909
release_1_2, 900 base      routed, repaired    +7.4       0           +4.7       0          0      6,765
release_1_2, 900 ECO       routed, ECO         +7.4       0           +5.1       0          0      6,765
release_1_2, 1 GHz base    routed, repaired    +8.7       0           +3.1       0          0      6,919
release_1_2, 1 GHz ECO     routed, ECO         +1.5       0           +3.1       0          0      6,919
grade t3 (1 GHz)           clock tree          +0.8       0           +15.0      not run    none   not measured
grade t3 (1 GHz)           global route        +16.0      0           +15.0      0          none   not measured
release_1_2b, 900 base     routed, repaired    +7.4       0           +4.7       0          0      6,765
release_1_2b, 900 ECO      routed, ECO         +7.4       0           +5.1       0          0      6,765
release_1_2b, 1 GHz base   routed, round 1     -3.4       -9.6        +0.4       0          0      stopped
grade_1ghz_2, 1 GHz base   routed, repaired    +1.3       0           +7.2       0          0      6,964
grade_1ghz_2, 1 GHz ECO    routed, ECO         +1.2       0           +7.2       0          0      6,964
grade_1ghz_3, 1 GHz base   routed, round 1     -3.6       -3.6        +8.7       0          0      stopped
release_1_2c, 900 base     routed, repaired    +7.4       0           +4.7       0          0      6,765
release_1_2c, 900 ECO      routed, ECO         +7.4       0           +5.1       0          0      6,765
release_1_2c, 1 GHz base   routed, repaired    -3.6       -3.6        +8.7       0          0      6,964
grade_1ghz_4, 1 GHz base   routed, repaired    +6.0       0           +8.7       0          0      6,964
grade_1ghz_4, 1 GHz ECO    routed, ECO         +6.0       0           +8.6       0          0      6,964
trunk_spacing, 900 base    detailed route      not timed  not timed   not timed  0          1,450  stopped
trunk_spacing, continued   detailed route      not timed  not timed   not timed  0          601    stopped
release_1_1_1b, 900 base   detailed placement  -21.1      not timed   not timed  not run    none   not measured
release_1_1_1b, 900 base   global route        -23.5      not timed   +15.0      0          none   6,966
release_1_1_1b, 900 base   detailed route      not timed  not timed   not timed  0          1,532  stopped
band_crowding, 32 depths   detailed placement  -48.6      not timed   not timed  not run    none   not measured
band_crowding, tripled     detailed placement  -34.4      not timed   not timed  not run    none   not measured
band_crowding, capped      detailed placement  -69.8      not timed   not timed  not run    none   not measured
band_crowding, by rank     detailed placement  -40.9      not timed   not timed  not run    none   not measured
band_crowding, 8b3b87d     detailed placement  not timed  not timed   not timed  not run    none   not measured
band_crowding, pins        detailed placement  -29.6      not timed   not timed  not run    none   not measured
band_crowding, 1.1 pins    detailed placement  -26.5      not timed   not timed  not run    none   not measured
grade_1ghz_5 (1 GHz)       global route        -29.9      not timed   +15.0      0          none   7,075
release_1_1_1c, 900 base   global route        +18.6      not timed   +15.0      0          none   not measured
release_1_1_1c, 900 base   routed, extracted   -27.2      -487.9      -2.4       0          4      not measured
release_1_1_1c, 900 base   routed, repaired    +4.5       0           +3.7       0          0      6,817
release_1_1_1d, 900 base   global route        +18.8      not timed   +15.0      0          none   not measured
release_1_1_1d, 900 base   routed, extracted   -23.5      -1,483.4    +1.0       0          4      not measured
release_1_1_1d, 900 base   routed, repaired    +5.9       0           +4.1       0          0      6,817
release_1_1_1d, 900 ECO    routed, ECO         +5.9       0           +4.5       0          0      6,817
layout_rules, 900 base     routed, extracted   -102.0     -19,355.5   -13.1      0          3      not measured
layout_rules, 900 base     routed, repaired    +6.8       0           +2.8       0          0      6,821
layout_rules, 900 ECO      routed, ECO         +6.6       0           +3.3       0          0      6,821
=========================  ==================  =========  ==========  =========  =========  =====  ===========

Overflow is the router's total after its extra iterations (runs 1 and 2 were
stopped while it still fell). DRC counts the detailed router's markers, and
"none" means that detailed routing was not reached. The clock tree run is
timed again from its database by ``scripts/placed_timing.tcl``, so its setup
figure differs by under 1 ps from the flow's own. The tree-stage and global-route setup figures of
``clock_wide`` and ``clock_radius`` are the flow's own repair figures. Cell area is that of the
standard cells, taps and fill aside. The ``route_repair`` figures marked est. are the
stage's own timing on extracted parasitics after its repair and before its
ECO route, which was stopped.

The ``release_1_1_1b``, ``band_crowding``, ``grade_1ghz_5``, ``release_1_1_1c`` and ``release_1_1_1d`` global-route rows are timed by
``scripts/placed_timing.tcl`` (the global-route rows on the router's
parasitics with propagated clocks), and their hold figure is the flow's own
after its repair at global route.

The ``grade_trial`` rows are the 1 GHz grade's, timed at 1.0 ns by
``scripts/placed_timing.tcl`` (its t2 tree-stage setup figure is a port
path, which that script reads about 20 ps off the flow's own), and the
routed row is the post-route stage's own figure on the extracted layout.

The records:

- ``place_first.rst``: the first placement and its timing
- ``place_detail_blockages.rst``: detailed placement stalled on blockages in the pin channels
- ``place_way_select.rst``: the way select reordered, and placed setup met
- ``cts_first.rst``: the tree builder's tree, its latency split and the repair
- ``cts_trunk.rst``: the trunk and taps built by script, the tree builder below them
- ``route_padding.rst``: the channel mouths after the spread move, one site of padding beside every cell, the route and the first post-route repair
- ``route_first.rst``: global and detailed routing, the GDS and the sign-off groups on it
- ``grt_clock_rules.rst``: global routing against the tree's wiring rules, the
  layer adjustment and the hold repair at global route
- ``ir_grid.rst``: the power grid rebuilt for the drop limit
- ``scan_restitch.rst``: chains restitched by clock arrival, and the hold repair at global route
- ``cts_leaves.rst``: the trees behind the large gates rebuilt by location, and the trunk width
- ``route_repair.rst``: timing repair after detailed routing, and the ECO route stopped after
  DRT-1231 on scan_en
- ``setup_rc.rst``: the layer capacitance fitted to extraction, the setup margin at global
  route and the way select move
- ``eco_first.rst``: the ECO revision applied to the first routed layout, and the failing
  bench draw after a core reset
- ``route_slew.rst``: slew margins at global route and after routing, and the post-route
  route that did not converge at a channel mouth
- ``route_mouth.rst``: the south-west channel mouth cleared at the tree and placement stages,
  the post-route stage's route of every net, and its buffers for the loads that extraction
  reads over the slew limit
- ``clock_radius.rst``: the latest clock sink traced, the upper tree widened on M4 to M7
  (``clock_wide``, stopped in the detailed route), the leaves behind the large gates
  split by radius only where needed, and the closing ``make signoff`` of both revisions
  from a clean checkout
- ``eco_session.rst``: the ECO route's two causes (the scan enable on the port's net, the
  router's state after DRT-1231), each detailed route of the ECO in a session of its own,
  and the closing ``make signoff`` and ``make handoff`` of both revisions
- ``spare_islands.rst``: the spare islands placed by script, the clock tree's seven attempts
  with the spare flip-flops, and the base that missed the clock insertion limit
- ``route_sessions.rst``: the access error (DRT-1231) and the post-route stage's estimate,
  probed before the base with spare cells was routed, the router's check that raises it, and
  its cause shown on the input of the route that met it in ``release_1_1b``
- ``clock_insertion.rst``: the clock tree stage probed at global route: the SRAM clock
  buffers, the buffer that the tree builder moves, a far leaf, and the response leaves
- ``release_1_1.rst``: the first release check of release 1.1, with the two runs beside it,
  which failed the ECO revision's latency comparison
- ``eco_fill_wait.rst``: the ECO's held access made to wait for the fill's end, and the ECO
  stage run again on the base of ``release_1_1``
- ``release_1_1b.rst``: the release check of release 1.1 at commit 8b3b87d
- ``grade_trial.rst``: the first trials of the 1 GHz grade at placement and the tree, the
  first one routed, with the worst endpoint of each path group in ``grade_trial_groups.txt``
- ``release_1_2.rst``: the first release check of release 1.2 at commit b15c048, which built both
  grades side by side, re-closed both 900 MHz revisions, and found the 1 GHz grade's pins moved
  and its clock skew at SS over its limit, with the grade's trial t3 at the tree stage
- ``release_1_2b.rst``: the second release check at commit 455ce1e, whose 900 MHz grade passed
  every step again and whose 1 GHz grade stopped in its post-route stage on a held clock gate;
  with the comparison of each grade's clock arrivals at the tree stage and routed, and run
  grade_1ghz_2, its grade carried on with commit 545ca66 to SIGNOFF PASS with the clock script
  failing (insertion 381.7 ps, skew 114.6 ps at SS)
- ``grade_1ghz_3.rst``: the trial of the split of clock nets whose routed wire makes a sink
  late, on the grade build of ``release_1_2b``: one net split, and after the first post-route
  round the sinks spanned 66.3 ps at SS (insertion 329.6 ps) and 56.1 ps at FF
- ``release_1_2c.rst``: the third release check at commit c0cbae6: the 900 MHz grade passed
  every step again; the 1 GHz grade's clock met its limits (329.5 ps, 66.2 ps at SS) and its base
  failed setup at SS by 3.6 ps on one endpoint that the post-route repair could not buffer; its
  ECO steps did not run
- ``grade_1ghz_4.rst``: the trial of the buffer on the longest wire of a path left failing, one
  post-route round on the finished route of ``release_1_2c``'s grade, then its sign-off
- ``trunk_spacing.rst``: the clock trunk's rule at the kit's 0.072 um of spacing on the 900 MHz
  base, first stopped in detailed routing as if it did not converge, then routed further and
  set beside the old rule's route: the markers of both sit at one crowded channel mouth, and the
  new rule's route falls faster
- ``grade_1ghz_5.rst``: the 1 GHz grade on the repaired RTL with the trunk rule at 0.072 um, to
  global route: the page walk misses by 29.9 ps, and the band at the mouth of ways 10 and 11
  is as crowded as at 900 MHz
- ``band_crowding.rst``: the band below the channel mouth of ways 10 and 11, where the
  repaired RTL's route in ``release_1_1_1b`` converges slowly, what fills it, four
  changes of the placement step and one of the response pins tried at placement, none kept,
  the placement of release 1.1's RTL beside it, and release 1.1's pins, which bring the mouth to 63%
- ``route_closure.rst``: the runs with the flow's constraints, the grid, the clock leaves and
  the scan restitch, and the detailed route that did not converge at a channel mouth
- ``release_1_1_1c.rst``: the release check of the repaired RTL at commit ee04fe8, with release
  1.1's pins and the trunk rule at 0.072 um: it routes and closes timing, and fails the sign-off
  command's clock check on one register at a chain head, behind a gated tree whose buffers
  stand 20 to 26 um from the gate; the chain-end change tried at the tree stage
- ``release_1_1_1d.rst``: the release check of the repaired RTL with each scan chain's ends
  at the mean clock arrival and a clock gate far from its tree set beside it: both revisions
  signed off, with the project's checks and the hand-off views
- ``layout_rules.rst``: both revisions laid out again with the clock pin one M7 track wide
  (rule M7.W.3) and the supply stacks' M3 pads 38 nm tall (rule M3.S.2): both signed off, the
  project's checks pass but for the new short-edge gap check, which fails on 15,058 gaps on M1
  and one on M3 (``short_edge_gaps_layout_rules.txt``)
- ``gap_owners.rst``: what draws each gap that the short-edge gap check finds on the layout of
  ``layout_rules``, traced on both revisions (``short_edge_gap_owners_layout_rules.txt``): every
  M1 gap at a router V1 pad, none left with those vias taken out; the platform's stock design
  ``gcd`` with the same kinds of gap (``short_edge_gaps_gcd.txt``); and the check's summary
  leaving uncounted a gap that KLayout reports inside a cell placed once

Report excerpts: ``setup_ss_cts.txt`` and ``hold_ff_cts.txt`` (worst paths
after the clock tree), ``congestion_grt.txt`` (the converged global route of
``grt_clock_rules``), and ``setup_ss_route.txt`` and ``hold_ff_route.txt``
(worst paths of ``clock_radius``'s routed database in the sign-off timing), and
``setup_ss_eco.txt`` and ``hold_ff_eco.txt`` (the same for the ECO revision of
``eco_session``). The routing
use of ``clock_radius``'s routed database is drawn in ``doc/images/panaro_l1d_congestion.png``
(busiest layer of each 4.32 um tile, white to red at full use).

``setup_ss_spare.txt`` is the worst setup path of ``spare_islands``, and
``setup_ss_release_1_1.txt`` and ``hold_ff_release_1_1.txt`` those of the base of
``release_1_1``, whose base ``release_1_1b`` built again byte for byte, and
``setup_ss_release_1_1_1d.txt`` and ``hold_ff_release_1_1_1d.txt`` those of the base of
``release_1_1_1d``, the repaired RTL; ``eco_nets_spare.txt`` lists the nets that the ECO of
``release_1_1b`` routed again, with their layers, and its hold-loop path before and after.

``setup_ss_1ghz_release_1_2.txt`` and ``hold_ff_1ghz_release_1_2.txt`` are the worst paths of the
1 GHz grade base of ``release_1_2``, ``release_1_2_groups.txt`` the worst endpoint of each of its
path groups, ``eco_nets_spare_1ghz.txt`` its ECO revision's spares and nets, and ``grade_power.txt``
the power, leakage and SLVT share of both grades (``make grade-power``, now from the 900 MHz base
and the grade base of ``release_1_2c``). ``setup_ss_1ghz_grade_1ghz_2.txt`` and
``hold_ff_1ghz_grade_1ghz_2.txt`` are the worst paths of the grade base of ``grade_1ghz_2``, and
``eco_nets_spare_1ghz_grade_1ghz_2.txt`` its ECO revision's spares and nets,
``setup_ss_1ghz_release_1_2c.txt`` and ``hold_ff_1ghz_release_1_2c.txt`` are the worst paths of
the grade base of ``release_1_2c``, ``clock_shift.txt`` the per-branch comparison of clock arrivals at the tree stage and routed
(``make clock-shift``) on the bases of ``release_1_2`` and ``grade_1ghz_2``.

``signoff.csv`` holds the main figures of the latest recorded sign-off run of each revision of the 900 MHz grade (both from ``release_1_2``, commit b15c048, and the same in ``release_1_2b`` and ``release_1_2c``), written by ``make signoff-level SIGNOFF_ARGS=--record``; the 1 GHz grade has no recorded run, since it is not signed off (its base of ``release_1_2c`` fails the sign-off command on setup), and its rows are not committed; the
sign-off command compares later runs with it.
