Panaro-L1D release 1.1
======================

Release 1.1 of ``panaro_l1d`` is commit 8b3b87d of the repository. It
delivers the base revision and the ECO revision, as release 1.0 did, with
two changes. The base now carries 79 islands of spare cells (981 cells,
108.8 um2), and the ECO revision is made on them in metal alone: it maps the
fill-order change onto 21 spare cells of the routed base, routes only the
44 nets that it changes, and adds, removes, moves or resizes no cell. The
two revisions therefore share every base layer and differ only in their
wiring. Choose between them as the integration notes say (section ECO
revision).

What the figures come from
--------------------------

Every figure of this note comes from run ``release_1_1b``: ``make signoff
SIGNOFF_ARGS=--record`` at commit 8b3b87d from a clean checkout with an
empty ``build/``, the flow on 8 threads and the ECO script on 3, with no
change of commit during the run; it built the base revision from synthesis
to GDS, ran the sign-off command on it, applied the ECO script to its routed
database, ran the sign-off command on the ECO revision and the project's own
checks on both. Every step passed. ``make handoff`` then wrote and checked
the views of both revisions in the same checkout. The commits after 8b3b87d
change documents, run records, report excerpts and the layout picture,
nothing that builds the layout.

An earlier release check, run ``release_1_1`` at commit 1ae74e2, failed one
step: the ECO revision's latency comparison. The ECO's RTL patch kept the
base's exit from the fill wait, so a held access read the array between the
fill's beats and delayed them (interface specification, section
Latencies). Commit 8b3b87d makes the held access wait for the fill's end
and maps that onto one more spare cell. The check of the stand-alone
constraints, which had stopped on the ECO revision in that run because it
took the base's database from the ECO report, was fixed before it, in
commit bb908fd. The base
revision built the same in both runs: its databases from placement to the
finished layout are identical byte for byte.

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

The kit has no antenna rules. ``signoff/pending`` is empty.

The project's own checks, on the finished database of each revision:

=================================  ==========================  ==========================
Check                              Base                        ECO
=================================  ==========================  ==========================
clock insertion at SS / FF         315.6 / 235.0 ps (<= 350)   315.6 / 235.0 ps (<= 350)
clock skew at SS / FF              58.9 / 50.6 ps (<= 80)      58.9 / 50.6 ps (<= 80)
SLVT share of cells                9.6% (<= 28%)               9.6% (<= 28%)
hold loop at SS                    +269.7 ps (>= 100)          +269.3 ps (>= 100)
scan shift, final netlist          16 chains, 8,142            16 chains, 8,142
                                   flip-flops, pass            flip-flops, pass
four-state reset check             RTL and final netlist pass  final netlist pass
floorplan check, with the spare    pass                        not run (outline, pins,
islands                                                        macros and every base
                                                               layer frozen by the
                                                               sign-off ``frozen`` group)
port latencies (``make latency``)  reference                   pass: 13 outcomes the same,
                                                               3 held within the ECO's
                                                               limit, last beats no later
hand-off view check                pass                        pass
hand-off constraints check         pass, within 0.04 ps        pass, within 0.01 ps
=================================  ==========================  ==========================

The hold-loop check of this release timed the loop from the ``way_hit`` copy
alone, so the ECO revision's figure is the base's path. The ECO's own part of
the loop, from ``p3_set``, ``fill_set`` and the P3 fill flag through the fill
hold, was not timed by it and is bounded only by the sign-off command's worst
setup slack of that revision (+7.7 ps at SS).

Main figures
------------

=================================  ==========================  ==========================
Figure                             Base                        ECO
=================================  ==========================  ==========================
setup slack at SS, func            +7.7 ps                     +7.7 ps
setup slack at SS, shift           +663.6 ps                   +663.6 ps
hold slack at FF, both modes       +4.9 ps                     +5.3 ps
static IR drop, VDD / VSS          1.21% / 0.96%               1.21% / 0.96%
power at TT, workload activity     108.36 mW                   108.25 mW
standard-cell area                 6,764.7 um2                 6,764.7 um2
spare cells                        981 in 79 islands,          21 of them connected
                                   108.8 um2
wire length                        778,433 um                  778,896 um
ECO change                                                     0 cells added or moved,
                                                               21 spares, 44 nets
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
report's own figures, on the layout that the revision's sign-off
configuration names. It passed on both revisions, within 0.04 ps at SS and
FF. The views are not
stored in the repository; the make target rebuilds them from committed
files.

What is left open
-----------------

* The router's access error (DRT-1231) on a routed layout in a new session
  was met again in the base's post-route stage, on the scan-enable pin of an
  SDFHx1, and the next session recovered by clearing the 38 signal nets
  beside the pin. Its cause is shown: a wire of the pin's own net ends on the
  pin's M2 bar exactly at a route worker's edge, 3 nm short of the pin's
  access point, which lies outside that worker. Clearing the pin's own net
  alone also routes clean, so the recovery clears more than it needs; the
  flow was left as it is for this release. The metal-only ECO route did not
  meet the error.
* The worst setup path is still captured 33.6 ps before it is launched, of
  which about 7 ps are nominal and the rest the 5% OCV on the two branches.
* The post-route stage's first round routes every net again from the
  guides, and its estimate read 36.4 ps better than the extraction after
  that route; its second round, which routes only its changed nets, came
  within 1.4 ps.
* As in release 1.0, parity errors are not reported (an M line whose tag
  parity fails is dropped with its data, and page-number parity is written
  but not checked). In the ECO revision the spare flip-flop that holds the
  fill-active flag at P3 has no reset, and the base's compare of the beat
  count with the held chunk stays in place without a load. Three mutants
  survive the base bench and are proved equivalent at the ports, and in the
  ECO revision a fourth (107) survives.
