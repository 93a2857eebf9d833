Panaro-L1D release 1.0
======================

Release 1.0 of ``panaro_l1d`` is commit 5ba0b8f of the repository. It
delivers two revisions of the block, the base revision and the ECO
revision, with the same outline, pins, power grid and clock tree. Choose
between them as the integration notes say (section ECO revision): the ECO
revision accepts fill beats in any order, and the base revision requires
them in chunk order.

What the figures come from
--------------------------

Every figure of this note comes from run ``eco_session``, a clean
checkout with an empty ``build/`` and the flow on 8 threads. ``make
finish`` built the base revision from synthesis to GDS at commit fd75a59;
the checkout was then fast-forwarded to commit 0853fd6, which changes only
the ECO scripts, and ``make signoff SIGNOFF_ARGS=--record ECO_THREADS=8``
kept the base stages by their content hashes, ran the sign-off command on
the base, applied the ECO script to its routed database, ran the sign-off
command on the ECO revision, and ran the project's own checks on both. ``make handoff`` then
wrote and checked the views of both revisions from the same databases. The
RTL, the constraints, the flow, the ECO patches and scripts and both
sign-off configurations of the release are those of commit 0853fd6; the commits
after it change only documents, run records, report excerpts and pictures.
The base revision's database is byte for byte that of the earlier run
``clock_radius`` (commit bc48ec6), whose records give its flow figures.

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
                       groups passed, ``frozen`` and ``goals`` among them;
                       not applicable: antenna, rebuilt, levels, faults,
                       record
=====================  ======================================================

The kit has no antenna rules. ``signoff/pending`` is empty.

The project's own checks, on the finished database of each revision:

=================================  ==========================  ==========================
Check                              Base                        ECO
=================================  ==========================  ==========================
clock insertion at SS / FF         327.3 / 247.0 ps (<= 350)   327.4 / 247.1 ps (<= 350)
clock skew at SS / FF              67.7 / 63.9 ps (<= 80)      67.6 / 63.9 ps (<= 80)
SLVT share of cells                10.0% (<= 28%)              10.0% (<= 28%)
hold loop at SS                    +295.8 ps (>= 100)          +292.7 ps (>= 100)
scan shift, final netlist          16 chains, 8,109            16 chains, 8,110
                                   flip-flops, pass            flip-flops, pass
four-state reset check             RTL and final netlist pass  final netlist pass
floorplan check                    pass                        not run (outline, pins
                                                               and macros frozen by the
                                                               sign-off ``frozen`` group)
hand-off view check                pass                        pass
=================================  ==========================  ==========================

Main figures
------------

=================================  ==========================  ==========================
Figure                             Base                        ECO
=================================  ==========================  ==========================
setup slack at SS, func            +13.2 ps                    +13.3 ps
setup slack at SS, shift           +662 ps                     +662 ps
hold slack at FF, both modes       +5.5 ps                     +4.6 ps
static IR drop, VDD / VSS          1.15% / 0.96%               1.15% / 0.96%
power at TT, workload activity     108.25 mW                   108.57 mW
standard-cell area                 6,728.8 um2                 6,730.6 um2
wire length                        783,370 um                  783,741 um
cells added / moved by the ECO                                 12 added / 0 moved
workload: load bytes per cycle,    16.0, 0.5, 4                16.0, 0.5, 4
stores per cycle, load-to-use
=================================  ==========================  ==========================

Delivered views
---------------

For each revision ``make handoff`` writes, under ``build/handoff/base`` and
``build/handoff/eco``: the GDS, the LEF abstract, Liberty views at SS and FF
(each corner in a session of its own), the final netlist, the SPEF, and the
SDC of the ``func`` and ``shift`` modes. The Liberty views give the clock
pin 301.7 ps of clock tree insertion at SS and 230.7 ps at FF in both revisions, and the view check passed on each revision's set. The views are not stored in the repository; the make target
rebuilds them from committed files.

What is left open
-----------------

No target of the requirements is open on either revision. These stay as
known weaknesses of the design as specified, each listed in the
integration notes:

* Parity errors are not reported. An M line whose tag parity fails is
  dropped with its data; page-number parity is written but not checked.
* In the ECO revision a held miss may read again before its fill's last
  beat and be held again, so a miss under a fill takes a few cycles longer,
  and its new flip-flop ``u_array_ctrl.p3_fill_active`` has no reset.
* Three mutants survive the base bench and are proved equivalent at the
  ports; in the ECO revision a fourth (107) survives, for the reason given
  in the README.
* The ECO route's first session stops on a pin without access point
  (DRT-1231) on a scan-enable leaf that the ECO does not touch; the second
  session, with the 76 nets beside it cleared, routes clean. Why the router
  found no access point there was not analysed. The base flow's post-route
  stage still retries in the same session after that error, which the ECO
  route showed can leave the router's state behind; no base run has met it
  since.
* The clock slew at TT meets its limit only after the post-route stage
  splits leaves behind the small clock gates, and the post-route stage's
  first rounds read up to 68 ps of setup worse on extraction than on their
  own estimate before its last round closes it. Both are properties of the
  flow, not of the delivered layout.
