First route to GDS
==================

This pass took the placement of commit 18769c2 through the clock tree of
``cts_trunk.rst``, global routing, detailed routing, fill and the GDS, with
the flow of commit 387e2d4.

Global route
------------

The first global route of this tree converged after nine extra iterations
with no overflow and 18.0% of the tracks used, and repair at global-route
parasitics met setup (203 endpoints from -63.7 ps to +0.2 ps, with 32 buffers
and 43 resized cells). Hold at FF started from 1,390 endpoints under the
15 ps margin, 100 or so of them under zero, and the repair took the worst
slack from -15.5 ps to +3.5 ps in 160 iterations. From there one scan input
held it::

     160 |       0 |     285 |            0 |    +0.1% |   3.494 |   0.000 | u_way_select.g_capture[9].chunk_q[34]$_DFF_P_/SI
   final |       0 |    1141 |            0 |    +0.3% |   3.494 |   0.000 | u_way_select.g_capture[9].chunk_q[34]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The buffer cap of 2% that the earlier pass had set ends the repair with an
error, not a warning, so the stage stopped after 30 minutes without writing
its database. The endpoint is a capture register of way 9 whose chain
predecessor sits on an earlier leaf, and each buffer that the repair put on
its scan input added as much delay on the far side of the leaf as it gained.
The second run caps the repair at 1% and catches the error in
``flow/grt_prepare.tcl``. It repeated the first exactly up to the cap (571
buffers, worst hold +3.5 ps against the margin of 15 ps) and wrote the
database in 23 minutes, 6 of them in pin access.

The antenna repair that follows the timing repair was skipped from this pass
on. The kit's technology LEF has no antenna rules and no diode cell, and in
the clock tree trial the repair ran 13 minutes without effect.

Detailed route
--------------

Detailed routing on M2 to M7 took 69 minutes on 8 threads, 18 of them in the
first iteration, and ended clean after nine iterations, the last a pass over
the stubborn tiles::

   [INFO DRT-0199]   Number of violations = 22122.
   [INFO DRT-0199]   Number of violations = 4408.
   [INFO DRT-0199]   Number of violations = 3812.
   [INFO DRT-0199]   Number of violations = 359.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 749768 um.
   Total number of vias = 575182.

The first iteration's markers were mostly end-of-line keep-outs, shorts and
spacing on M2 and M3, where the pins of the dense center band are reached.

Fill, extraction and the GDS followed. The flow's own check of antennas after
detailed routing cannot be skipped and took 37 minutes on one thread, for the
same reason as the repair.

Routed results
--------------

The project's scripts on ``6_final.odb`` with the flow's extracted
parasitics (``6_final.spef``):

==============================  ==================  =====================
Figure                          Measured            Limit
==============================  ==================  =====================
cells (taps and fill aside)     46,780              planned 48,000
cell area                       7,036 um2
utilization                     53.5%               50% at the start
clock insertion at SS           354.2 ps            350 ps (fails)
clock skew at SS                77.2 ps             80 ps
clock insertion at FF           278.9 ps            350 ps
clock skew at FF                84.0 ps             80 ps (fails)
SLVT share                      9.1%                28%
hold loop slack at SS           +333.0 ps           at least 100 ps
setup WNS at SS                 -43.4 ps            0
hold WNS at FF                  -17.7 ps            0
scan shift, 16 chains           pass                8,115 flip-flops
four-state reset check          pass                final netlist
floorplan check                 pass
==============================  ==================  =====================

The sign-off command was first run on the routed database one group at a
time with ``--only``, each with its own output folder, and then as a whole by
``make signoff SIGNOFF_ARGS=--record``, which kept the database (every stage's
inputs unchanged) and wrote ``runs/signoff.csv``. The whole run took 29
minutes on 8 threads, most of it in DRC (130 of the die's 648 windows) and the
mutants. Its verdict was FAIL on ``drc`` alone, with ``rtl``, ``ir``,
``slack``, ``clocks`` and ``electrical`` open on the pending list, 22 checks
passed and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable. The DRC rule was added to the pending list from the
group run while the whole run was going, after the whole run had read the
list. The results:

====================  ========  ===============================================
Check                 Verdict   Figure or failing item
====================  ========  ===============================================
lock, design          pass
bench, coverage       pass      12 runs, lines and branches over 99%
mutants               pass
goals                 pass      16 bytes and 0.5 stores per cycle, 4 cycles
size                  pass      30,889 logic cells of 96,000
structure             pass
crossings             pass      41 crossings, all listed
equiv                 pass      final netlist against the synthesized one
rtl                   fail      ``u_pn_cache.pn_change_q`` recoded by synthesis
gatesim               pass      24 runs
placement             pass
macros                pass
grid                  pass
routing               pass      no router marker, open or short
antenna               N/A       the kit has no antenna rules
power                 pass      109.3 mW, 97.9 mW of it in the macros (estimate)
ir                    fail      4.76% on VDD, 4.95% on VSS (estimate)
drc                   fail      ``M6.W.3`` twice at the clock root, in 130 of 648
                                windows; 66,196 markers in 19 rules that stock
                                blocks break too
lvs                   pass      macros taken as their LEF pins
parasitics            pass
corners               pass
slack                 fail      setup -43.4 ps at SS, hold -9.5 ps at FF
clocks                fail      clock slew 151.9 ps at TT against 60 ps
electrical            fail      ``scan_en`` slew, 8,262 pins unbuffered
sdc                   pass
constrained           pass
exceptions            pass
====================  ========  ===============================================

The worst setup path runs from ``u_tag_check.way_hit[5]`` through the way
select to ``core_rsp_data[4]``: an OAI22x1 drives 13 fF in 180 ps and an
OR4x1 19 fF in 138 ps, which the repair at global route had sized for the
router's parasitics (``setup_ss_route.txt``). The worst hold path ends at the
scan input of a way 9 capture register whose chain predecessor is a way 14
register on another tap (``hold_ff_route.txt``). The drop is worst at the tag
banks in the center band, whose supply reaches the M8 and M9 mesh only
through the M5 macro straps. The two DRC markers lie on the trunk at the
clock root: its rule of double width gives an M6 wire of an even multiple of
the minimum width, which the deck forbids on M6.

After the sign-off command, ``make signoff`` ran the project's checks:
the four-state reset check on the RTL and on the final netlist, the scan
shift through all 16 chains of the final netlist, the hold-loop report
(+333.0 ps) and the floorplan check passed, and the clock script failed on
insertion at SS and skew at FF, so the target ended with
``Sign-off steps failed: check-clock signoff``.

``make handoff`` wrote every view from this database in about 70 seconds,
and its check passed (967 pins in each Liberty view, 468 setup and hold arcs
on ``clk``, an insertion of 327.3 ps at SS and 261.0 ps at FF as the models
give it). ``check-handoff-bad`` failed on a view with a dropped pin, as it
must.

Each miss stands in ``signoff/pending``. The next pass repairs timing on the
routed database as a scripted stage, leaves ``scan_en`` free in the flow's
constraints so that it is buffered, synthesizes without state recoding,
limits the clock slew on the capture leaves, gives the trunk an odd multiple
of the minimum width, and adds straps over the center band.
