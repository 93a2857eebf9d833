Panaro-L1D release 1.1
======================

Release 1.1 of ``panaro_l1d`` is commit 1ae74e2 of the repository. It
delivers the base revision and the ECO revision, as release 1.0 did, with
two changes. The base now carries 79 islands of spare cells (981 cells,
108.8 um2), and the ECO revision is made on them in metal alone: it maps the
fill-order change onto 20 spare cells of the routed base, routes only the
41 nets that it changes, and adds, removes, moves or resizes no cell. The
two revisions therefore share every base layer and differ only in their
wiring. Choose between them as the integration notes say (section ECO
revision).

What the figures come from
--------------------------

Every figure of this note comes from run ``release_1_1``: ``make signoff
SIGNOFF_ARGS=--record`` at commit 1ae74e2 from a clean checkout with an
empty ``build/``, the flow on 8 threads and the ECO script on 3, with no
change of commit during the run; it built the base revision from synthesis
to GDS, ran the sign-off command on it, applied the ECO script to its routed
database, ran the sign-off command on the ECO revision and the project's own
checks on both. Every step ran, and one failed: the latency comparison of
the ECO revision (below). ``make handoff`` then wrote and checked the views of
both revisions in the same checkout. The commits after 1ae74e2 change
documents, run records, report excerpts, the layout picture and the
hand-off constraints check (section Delivered views), nothing that builds
the layout.

Figures with an SRAM on their path, the clock figures at the SRAM pins, the
static IR drop and the power rest on the SRAMs' typical-only views and are
estimates.

Verdicts
--------

=====================  ======================================================
Revision               Verdict of the sign-off command (version 1.6d)
=====================  ======================================================
base                   SIGNOFF PASS for ``signoff/panaro_l1d.toml``: 28
                       groups passed; not applicable: frozen, antenna,
                       rebuilt, levels, faults, record
ECO                    SIGNOFF PASS for ``signoff/panaro_l1d_eco.toml``: 29
                       groups passed, ``frozen`` (``base_layers`` among
                       them) and ``goals`` with them; not applicable:
                       antenna, rebuilt, levels, faults, record
=====================  ======================================================

The kit has no antenna rules. ``signoff/pending`` holds one row,
``latency``, below.

The project's own checks, on the finished database of each revision:

=================================  ==========================  ==========================
Check                              Base                        ECO
=================================  ==========================  ==========================
clock insertion at SS / FF         315.6 / 235.0 ps (<= 350)   315.6 / 235.0 ps (<= 350)
clock skew at SS / FF              58.9 / 50.6 ps (<= 80)      58.9 / 50.6 ps (<= 80)
SLVT share of cells                9.6% (<= 28%)               9.6% (<= 28%)
hold loop at SS                    +269.7 ps (>= 100)          +268.9 ps (>= 100)
scan shift, final netlist          16 chains, 8,142            16 chains, 8,142
                                   flip-flops, pass            flip-flops, pass
four-state reset check             RTL and final netlist pass  final netlist pass
floorplan check, with the spare    pass                        not run (outline, pins,
islands                                                        macros and every base
                                                               layer frozen by the
                                                               sign-off ``frozen`` group)
port latencies (``make latency``)  reference                   fails: 3 outcomes over
                                                               the limit, last beats
                                                               later (open, below)
hand-off view check                pass                        pass
hand-off constraints check         pass, within 0.04 ps        pass, within 0.15 ps, in
                                                               the second run of the
                                                               check (below)
=================================  ==========================  ==========================

Main figures
------------

=================================  ==========================  ==========================
Figure                             Base                        ECO
=================================  ==========================  ==========================
setup slack at SS, func            +7.7 ps                     +7.7 ps
setup slack at SS, shift           +663.6 ps                   +663.6 ps
hold slack at FF, both modes       +4.9 ps                     +4.7 ps
static IR drop, VDD / VSS          1.21% / 0.96%               1.21% / 0.96%
power at TT, workload activity     108.36 mW                   108.67 mW
standard-cell area                 6,764.7 um2                 6,764.7 um2
spare cells                        981 in 79 islands,          20 of them connected
                                   108.8 um2
wire length                        778,433 um                  778,936 um
ECO change                                                     0 cells added or moved,
                                                               20 spares, 41 nets
workload: load bytes per cycle,    16.0, 0.5, 4                16.0, 0.5, 4
stores per cycle, load-to-use
=================================  ==========================  ==========================

The worst setup path of the base runs from ``u_tag_check.way_hit[15]`` to
``core_rsp_data[3]``: it is launched at 279.2 ps and captured at 245.6 ps,
each with 5% OCV, where release 1.0 had 306 and 240 ps on the same kind of
path. The response registers' clock leaves are delayed at the tree stage
until they arrive no earlier than the latest ``way_hit`` leaf.

Delivered views
---------------

For each revision ``make handoff`` writes, under ``build/handoff/base`` and
``build/handoff/eco``: the GDS, the LEF abstract, Liberty views at SS and FF
(each corner in a session of its own), the final netlist, the SPEF, and the
SDC of the ``func`` and ``shift`` modes. The SDC files stand alone: their
port delays are resolved against the clock's mean arrival, and they read in
a session without the sign-off command. The Liberty views give the clock
pin 290.5 ps of clock tree insertion at SS and 219.2 ps at FF in the base
revision (290.6 and 219.2 ps in the ECO revision), and the view check passed
on each revision's set. The check of the stand-alone constraints compares
their slack with that of the sign-off constraints and with the sign-off
report's own figures. In the release run it passed on the base and stopped
on the ECO revision before comparing, because it looked for the only routed
database among the report's inputs, and the ECO report also names the
base's database, as the reference of its frozen checks. The check now takes
the layout that the revision's sign-off configuration names; this changes
the check alone, in the commit after 1ae74e2. Run again on the same views
and reports, it passed on both revisions, the ECO revision's slack within
0.15 ps of sign-off's at SS and FF, and it failed when given the base's
database against the ECO report. The views are not
stored in the repository; the make target rebuilds them from committed
files.

What is left open
-----------------

* Port latencies of the ECO revision. A load whose chunk comes in a fill's
  first beat, and a load or a store to a chunk that a fill in progress has
  already written, take 37, 39 and 39 cycles in the ECO revision against a
  limit of 34 cycles, which follows from the one difference that the ECO
  specifies (such an access is held until the fill's last beat), and the
  fill's last beat comes two or three cycles later than in the base. Every
  other outcome counts the same in both. The cause is in ``eco/rtl.patch``,
  which keeps the base's exit from the fill wait; the patch is part of the
  ECO's definition and is delivered as it is (interface specification,
  section Latencies). This is the ``latency`` row of ``signoff/pending``.
* The router's access error (DRT-1231) on a routed layout in a new session
  was met again in the base's post-route stage, on the scan-enable pin of an
  SDFHx1, and the next session recovered by clearing the 38 signal nets
  beside the pin. The check in the router that raises it is known, and the
  pin of release 1.0's ECO route has what that check needs to fail, but this
  run's pin does not, so the cause is narrowed, not proved. The metal-only
  ECO route did not meet it.
* The worst setup path is still captured 33.6 ps before it is launched, of
  which about 7 ps are nominal and the rest the 5% OCV on the two branches.
* The post-route stage's first round routes every net again from the
  guides, and its estimate read 36.4 ps better than the extraction after
  that route; its second round, which routes only its changed nets, came
  within 1.4 ps.
* As in release 1.0: parity errors are not reported (an M line whose tag
  parity fails is dropped with its data, and page-number parity is written
  but not checked); in the ECO revision a held miss may read again before
  its fill's last beat and be held again, and the spare flip-flop that
  holds its fill-active flag at P3 has no reset; three mutants survive the
  base bench and are proved equivalent at the ports, and in the ECO
  revision a fourth (107) survives.
