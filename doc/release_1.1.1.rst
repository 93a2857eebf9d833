Panaro-L1D release 1.1.1
========================

Release 1.1.1 of ``panaro_l1d`` is commit 56e44f2 of the repository. It
delivers the base revision and the metal-only ECO revision of the 900 MHz
block, as release 1.1 did, on the RTL with three repairs:

* A one-cycle ``core_rst_n`` pulse in the cycle in which the engine started
  a write-back no longer leaves the write-back buffer filling for good: the
  buffer's reset outranks a start in the same cycle. No ``tlb_miss`` rises
  in a cycle of the core reset, as no ``l2_req`` already did.
* The page walk reads one set a cycle and stops only for a line of the
  page (interface specification, section Page-number cache).
* The hold-loop check times every group of startpoints of the hold term,
  the ECO revision's fill hold among them, and fails on an empty group.

The testbench has a test for each repair that fails on the RTL before it.
The ECO revision is made as in release 1.1: the fill-order change mapped
onto spare cells of the routed base, only its nets routed again, no cell
added, removed, moved or resized. Choose between the revisions as the
integration notes say (section ECO revision).

What the figures come from
--------------------------

Every figure of this note comes from run ``release_1_1_1d``: ``make signoff
GRADES=900mhz SIGNOFF_ARGS=--record`` from a clean checkout with an empty
``build/``, the flow on 8 threads and the ECO script on 3, then ``make
handoff GRADES=900mhz`` in the same checkout. The run started at commit
950f755 and moved to 5bedec8 while the base's post-route stage ran, and to
56e44f2 while the ECO revision's sign-off ran. 5bedec8 changes only the
order of the sign-off steps and a check's work folder, and 56e44f2 only the
hold-loop check, which crashed OpenSTA on the ECO revision (run ``release_1_1_1d``,
section Project checks and hand-off). None of them is an input of a flow
stage, so the layout is the one that 56e44f2 builds, and each later step
ran at the commit of its time. The run built the
base revision from synthesis to GDS, ran the sign-off command and the
project's checks on it beside the ECO script's route of the ECO revision,
then the sign-off command and the project's checks on the ECO revision, and
the latency comparison of the two. The commits after 56e44f2 change
documents, run records, report excerpts and the layout picture, nothing
that builds the layout.

An earlier release check of the repaired RTL, run ``release_1_1_1c`` at
commit ee04fe8, failed the sign-off command's ``clocks`` group on one
register at the head of a scan chain, and the project's clock script on the
same register. Commit 950f755 takes each chain's ends from the leaves
nearest the clock's mean arrival, and sets a clock gate that stands far
from its tree beside it; both are described in the plan (sections Clock
plan and Scan chains).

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

The kit has no antenna rules. The pending list holds no 900 MHz item.

The project's own checks, on the finished database of each revision:

=================================  ==========================  ==========================
Check                              Base                        ECO
=================================  ==========================  ==========================
clock insertion at SS / FF         313.4 / 234.5 ps (<= 350)   313.4 / 234.5 ps (<= 350)
clock skew at SS / FF              62.9 / 56.8 ps (<= 80)      62.9 / 56.8 ps (<= 80)
SLVT share of cells                10.9% (<= 28%)              10.9% (<= 28%)
hold loop at SS, worst             +229.5 ps (>= 100)          +9.1 ps (> 0), through
                                                               the fill hold
hold loop, groups without the      +229.5 ps                   +228.9 ps
fill hold
scan shift, final netlist          16 chains, 8,158            16 chains, 8,158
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
hand-off constraints check         pass, within 0.02 ps        pass, within 0.04 ps
=================================  ==========================  ==========================

The base keeps 229.5 ps of the loop, more than the 100 ps that the plan
keeps for the ECO's set compare. In the ECO revision the compare, mapped
onto spare cells up to 21 um from the places that the ECO script computes
for its gates, brings the loop's worst slack from +229.5 ps to +9.1 ps:
positive, as delivery asks, but thin.

Main figures
------------

=================================  ==========================  ==========================
Figure                             Base                        ECO
=================================  ==========================  ==========================
setup slack at SS, func            +5.9 ps                     +5.9 ps
setup slack at SS, shift           +677.9 ps                   +677.9 ps
hold slack at FF, both modes       +4.1 ps                     +4.5 ps
port skew at SS (limit 55.6 ps)    22.8 ps                     22.8 ps
clock slew at TT (limit 60 ps)     51.7 ps                     51.7 ps
static IR drop, VDD / VSS          1.14% / 0.96%               1.14% / 0.96%
power at TT, workload activity     108.19 mW                   108.09 mW
standard-cell area                 6,816.8 um2, 43,965 cells   6,816.8 um2, the same cells
spare cells                        981 in 79 islands,          21 of them connected
                                   108.8 um2
wire length                        790,868 um                  791,344 um
ECO change                                                     0 cells added or moved,
                                                               21 spares, 44 nets
workload: load bytes per cycle,    16.0, 0.5, 4                16.0, 0.5, 4
stores per cycle, load-to-use
page walk beyond a refill          66 to 700 cycles (1 to 64   the same
                                   lines in E or M)
=================================  ==========================  ==========================

The worst setup path of the base runs from ``u_pn_cache.bg_lock_set[2]`` to
``u_pn_cache.bg_row[61]``, on the page walk: it is launched at 291.2 ps on a
leaf of the north-east register tree and captured at 217.4 ps on one of the
south-west tree, each with 5% OCV.

Delivered views
---------------

For each revision ``make handoff`` writes, under ``build/handoff/base`` and
``build/handoff/eco``: the GDS, the LEF abstract, Liberty views at SS and FF
(each corner in a session of its own), the final netlist, the SPEF, and the
SDC of the ``func`` and ``shift`` modes. The SDC files stand alone: their
port delays are resolved against the clock's mean arrival (256.9 ps at SS
and 185.3 ps at FF for ``clk`` in the base), and they read in a session
without the sign-off command. The Liberty views give the clock pin 288.5 ps
of clock tree insertion at SS and 218.7 ps at FF in the base revision
(the same in the ECO revision). The check of the stand-alone constraints
compares their slack with that of the sign-off constraints and with the
sign-off report's own figures, on the layout that the revision's sign-off
configuration names. The views are not stored in the repository; the make
target rebuilds them from committed files.

What is left open
-----------------

* The worst setup path is captured 73.8 ps before it is launched. The tree
  stage balances the response registers against the ``way_hit`` leaves, and
  the step that delays the capture leaves of near-failing paths is turned
  on in the 1 GHz grade only.
* The post-route stage's first round routes every net again from the
  guides, and its estimate read 49.4 ps better than the extraction after
  that route (at ``core_rsp_data[14]``); its second round, which routes only
  its changed nets, came within 0.4 ps.
* Parity errors are not reported (an M line whose tag parity fails is
  dropped with its data, and page-number parity is written but not
  checked). In the ECO revision the spare flip-flop that holds the
  fill-active flag at P3 has no reset, and the base's compare of the beat
  count with the held chunk stays in place without a load. Three mutants
  survive the base bench and are proved equivalent at the ports, and in the
  ECO revision a fourth (107) survives.
* The 1 GHz grade is not part of this release.

Layout faults found after the release
-------------------------------------

The layout of this release breaks the design rule manual's M7.W.3, and by
its grid script M3.S.2, neither of which its sign-off showed:

* M7.W.3 at the clock pin, (260.560, 232.434) um: the pin is 64 nm wide,
  twice M7's minimum width. The sign-off command's layout check reads a
  draw of 10 um windows, and its default draw leaves that place out
  (``--seed 11`` reads it).
* M3.S.2 beside the supply via stacks, by the same grid script: each
  stack's M3 pad is 34 nm tall, so that its east and west edges are short
  edges, from which 25 nm is asked, and the router keeps only the
  technology's 18 nm to the wires on the next tracks (21 nm on the
  platform's stock design ``gcd``, where it was measured; this release's
  layout was not measured for it). The layout check's deck does not
  measure a gap from a short edge to a long one.

The README gives the layout that repairs both (run ``layout_rules``) and
the gaps at short edges that remain on it.
