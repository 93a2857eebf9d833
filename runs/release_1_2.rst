Run release_1_2
===============

The first release check of release 1.2: ``make signoff SIGNOFF_ARGS=--record``
at commit b15c048 from a clean checkout with an empty ``build/``. It built
the two grades side by side from synthesis to GDS, the 900 MHz grade on 8
threads and the 1 GHz grade on 7 (15 threads on a 15-thread machine). It
did not complete as one run, and release 1.2 is not made by it:

* The 1 GHz grade's finish stage failed. Once the 900 MHz grade had
  finished, ``make signoff``'s ``-j 2`` left a job slot free, the stock
  flow's make took it, and the GDS merge ran beside ``do-finish`` and read a
  ``6_final.def`` that was not written yet. The grade's sign-off then found
  no finished layout. The 900 MHz grade's ECO stage would have met the same
  race, so the run was stopped after the 900 MHz base's sign-off (SIGNOFF
  PASS) and while its project checks ran.
* Each grade's sign-off was then run on its own at the same commit, in the
  same checkout, without ``-j``: ``make SPEED_GRADE=1ghz finish`` (every stage
  before it kept, by its inputs' content) followed by
  ``make SPEED_GRADE=1ghz signoff-level SIGNOFF_ARGS=--record``, and
  ``make SPEED_GRADE=900mhz signoff-level SIGNOFF_ARGS=--record``.

Commit c3d58c4 runs the stock flow's make with ``-j1``, so that the race
cannot recur. ``make handoff`` was not run on this build.

Flow figures
------------

Setup at SS with 5% OCV, from the flow's own timing (the layer capacitance
that ``flow/set_rc.tcl`` fits to extraction before routing, extracted
parasitics after it). Global route and the routed rounds had no overflow.

=============================================  ======================  ======================
Stage                                          900 MHz (1.111 ns)      1 GHz (1.0 ns)
=============================================  ======================  ======================
clock tree, after repair                       +0.6 ps                 +0.2 ps
leaves at the tree stage (balance)             271.8 to 336.3 ps       278.6 to 338.2 ps
global route, after repair to a 45 ps margin   +45.1 ps, hold +15.0    +10.4 ps, hold +15.0
detailed route                                 4 markers, then 0       4 markers, then 0
post-route round 0 (routed, extracted)         -31.7 ps, 77            -42.7 ps, 126
                                               endpoints               endpoints, 135 slew
                                                                       pins
round 1: repair estimate / routed              +8.7 / -27.7 ps         +5.5 / -41.2 ps
round 2: repair estimate / routed              +6.3 / +7.4 ps          +5.9 / -27.6 ps
round 3: repair estimate / routed              not needed              +8.5 / +8.7 ps
hold at FF after the last round                +5.4 ps                 +3.1 ps
cells added by the post-route stage            46                      64
global route stage / detailed route            8.5 / 41.5 min          32.5 / 33.7 min
=============================================  ======================  ======================

The first round of the post-route stage routes every signal net again from
the guides, and in both grades its routed figure came out far below its
estimate (36 ps in the 900 MHz grade, 47 ps in the 1 GHz grade). The 1 GHz
grade's second round lost 33 ps on one net (``slow_loads23291``, a slew
buffer's output that the round had cleared, +21.7 ps on its stage once
routed); its third round, which changed 2 nets, came within 0.2 ps of its
estimate.

The access error (DRT-1231) was met once in each grade, in the second
round's route: on the SE pin of ``u_dtlb.g_entry[11].vpn[10]`` (900 MHz)
and on the D pin of ``u_dtlb.g_entry[27].vpn[21]`` (1 GHz). In both, the
next session cleared the pin's own net alone and routed to 0 markers, with
18 and 49 other nets routed again by the router.

Sign-off and project checks of the bases
----------------------------------------

Sign-off command version 1.6d.

=================================  ==========================  ==========================
Item                               900 MHz base                1 GHz base
=================================  ==========================  ==========================
verdict                            SIGNOFF PASS, 28 groups     SIGNOFF FAIL: 28 groups
                                   passed                      passed, ``frozen`` failed
``frozen`` against the 900 MHz     not applicable              ports, outline and V7 to
base                                                           M9 unchanged; pins: 893
                                                               changes; pin order: 768
setup at SS, func / shift          +7.4 / +663.7 ps            +8.7 / +639.0 ps
hold at FF, both modes             +4.7 ps                     +3.1 ps
clock slew at TT (sign-off)        49.0 ps                     49.2 ps
static IR drop (estimate)          1.21%                       1.25%
power at TT, workload (estimate)   108.36 mW                   116.51 mW
leakage at TT (estimate)           3.25 mW                     3.28 mW
cells, cell area                   43,286, 6,764.7 um2         44,421, 6,918.9 um2
wire length                        778,436 um                  805,318 um
clock insertion at SS / FF         315.6 / 235.0 ps            349.0 / 259.6 ps
clock skew at SS / FF              58.9 / 50.6 ps              87.0 / 69.5 ps (limit
                                                               80 ps: fails at SS)
SLVT share                         9.6%                        13.8%
hold loop at SS                    +269.7 ps                   +198.6 ps
scan shift, final netlist          pass, 16 chains             pass, 16 chains
four-state check, RTL and netlist  pass                        pass
floorplan check                    pass                        pass, the 24 macros as in
                                                               the 900 MHz base
=================================  ==========================  ==========================

The stock pin placer placed the grade's ports for its own netlist, inside
the same edge regions but at other places, so the grade base is no drop-in
replacement for the 900 MHz block. The floorplan check did not see it: it
compared the macros with the 900 MHz base, not the pins. The 900 MHz
base's pins are now written, rectangle for rectangle, into
``constraints/panaro_l1d_pins.tcl`` (``make pin-file``; the file is the
same from the bases of ``release_1_1b`` and ``release_1_2``), and the
grade's placement stage puts every signal pin back from that file after
the stock pin placer (``flow/pin_restore.tcl``). The floorplan check now
compares the pins with the reference too, and fails on a copy with one pin
moved 0.144 um. Sourced into the grade's floorplan of this run, the file
gives the same 967 signal pin rectangles as the 900 MHz base. A first try
that sourced it at the floorplan stage instead left the stock step's
placement without IOs skipped, and the scan stitch stopped for want of a
placement; a second one restored the pins after the stock pin placer but
before its database was written, so the check still found 893 pins moved.

The grade's skew at SS runs from a spare flip-flop on an ungated leaf
(``spare_35_sdfh_0``, 262 ps) to a register of a gated PLRU set
(``u_plru.g_set[57]``, 349.0 ps). At the tree stage the leaves spanned
59.6 ps; routing widened it by 27 ps, where the 900 MHz grade's span
narrowed from 64.5 to 58.9 ps. The grade's leaf skew goal is now 45 ps, lowered
from 60 ps. The insertion delay at SS, 349.0 ps against 350 ps,
leaves no room.

The grade's worst setup path (``setup_ss_1ghz_release_1_2.txt``) runs
within the page-number walk, from ``u_pn_cache.pn_row_q[236]`` to
``u_pn_cache.line_index_q[1]``; its worst hold path is in
``hold_ff_1ghz_release_1_2.txt``. The worst endpoint of each path group of
the grade's routed database is in ``release_1_2_groups.txt``, and its
layout picture in ``doc/images/panaro_l1d_1ghz_layout.png``. Power and
leakage of both grades, per copy and for 96 copies, are in
``grade_power.txt`` (``make grade-power``).

ECO revisions
-------------

The ECO script ran on each grade's routed base and found its spares and
nets by query. Both revisions connect 21 spare cells and route 44 changed
nets again, with no cell added, moved or resized; the grade's ECO took
other spares than the 900 MHz one (``eco_nets_spare_1ghz.txt``).

=================================  ==========================  ==========================
Item                               900 MHz ECO                 1 GHz ECO
=================================  ==========================  ==========================
verdict                            SIGNOFF PASS, 29 groups     SIGNOFF PASS, 29 groups,
                                                               against a base that is not
                                                               signed off
``frozen`` (``base_layers`` among  0 changes                   0 changes
them), ``goals``                   0 added, 0 moved            0 added, 0 moved
equivalence with the patched       proved                      proved
synthesis
setup at SS / hold at FF           +7.4 / +5.1 ps              +1.5 / +3.1 ps
hold loop at SS                    +269.3 ps                   +197.0 ps
nets routed again by the router    1                           2
beside the 44
clock skew at SS (clock script)    58.9 ps                     86.9 ps, fails
scan shift, four-state check       pass                        pass
=================================  ==========================  ==========================

The 900 MHz grade's sign-off target (``make SPEED_GRADE=900mhz
signoff-level``) passed every step. The grade's failed on its base's
``frozen`` group and on the clock script's skew at SS, on both revisions.
The latency comparison (``make latency``), run afterwards on the same
build, passed: every outcome agrees with the ECO's rule.

Trial t3
--------

The grade's flow with the pins put back and the 45 ps leaf goal, built in
a cache folder of its own to global route with the committed settings
(``make SPEED_GRADE=1ghz FLOW_WORK=... check-floorplan cts grt``, 7
threads). The floorplan check finds all 967 signal pins and all 24 macros
as in the 900 MHz base. At the tree stage the leaves span 296.0 to
341.3 ps (45.3 ps) after 175 delay buffers on early leaves (17 in
``release_1_2``) and one capture-leaf buffer (12), and setup is +0.8 ps at
SS after the tree's repair. Global route has no overflow, and its repair
ends at +16.0 ps setup at SS and +15.0 ps hold, with
``u_pn_cache.line_index_q[1]`` still the worst endpoint. It was not routed.
