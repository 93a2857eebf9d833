Run release_1_1
===============

The release check of release 1.1: ``make signoff SIGNOFF_ARGS=--record`` at
commit 1ae74e2 from a clean checkout with an empty ``build/`` (a link to an
empty cache folder), the flow on 8 threads and the ECO script on 3, with no
change of commit during the run, then ``make handoff`` in the same
checkout. The flow's stages ran from synthesis; the placed database and the
tree stage's database were byte for byte those of run ``clock_insertion``
(same digests in the flow's logs).

Two other clean checkouts ran beside it and were stopped:

=======================  ========  ===========================================================
Run                      Commit    Outcome
=======================  ========  ===========================================================
``clock_sram``           cc36f37   SRAM branch buffers and the tap-to-tree buffer taken out;
                                   stopped in its first detailed route, once the far-leaf
                                   rule had lowered the latest sink at global route from
                                   346.2 to 332.3 ps
``clock_reach``          66cc6aa   and the far-leaf rule; stopped while finishing, once
                                   this run had passed. Its post-route stage ended after
                                   three rounds at -1.0 ps of setup on extraction
                                   (round 1 -80.9 ps, round 2 -8.3 ps), and its round 2
                                   route met DRT-1231 on ``u_store_merge.sw_way[11]/SE``
``release_1_1``          1ae74e2   and the response leaves delayed to the latest way_hit
                                   leaf; this record
=======================  ========  ===========================================================

Base revision
-------------

============================  ==============================================================
Stage                         Result
============================  ==============================================================
placement                     79 spare islands, 981 spare cells, 108.8 um2; reach 32.4 um
                              (limit 36 um)
clock tree                    tap-to-tree buffers taken out, 8 SRAM branch buffers, 2 far
                              leaves on branches of their own, 23 delay buffers (11 on the
                              response leaves); latest sink 336.3 ps at SS on placement
                              parasitics
global route                  no overflow; hold repaired to +15.0 ps
detailed route                24 iterations, 4 markers left (30 min)
post-route stage, round 0     extraction: setup -31.7 ps (77 endpoints), hold +5.4 ps
round 1 (every net routed     36 cells added, 17 resized; estimate +8.7 ps, extraction
again from the guides)        -27.7 ps (3 endpoints); no marker after one session
round 2 (changed nets only)   10 cells added, 3 resized, 19 nets cleared; the first route
                              session stopped on DRT-1231 at
                              ``u_dtlb.g_entry[11].vpn[10]/SE``, the second cleared the 38
                              signal nets within 0.3 um of it and routed to no marker (18
                              other nets routed again by the router); estimate +6.3 ps,
                              extraction +7.7 ps
round 3                       nothing left to repair; the stage ended after 2 rounds
============================  ==============================================================

The estimate of a round that routes only its changed nets came within
1.4 ps of the extraction. The first round routes every signal net again from
the guides, because the base route leaves markers, and its estimate, taken
on the earlier extraction and the new nets' global routes, cannot foresee the
wires of a whole new route: it read 36.4 ps too well here and 85.9 ps in run
``clock_reach``, where the second round was still 13.9 ps off.

Sign-off of the base (``signoff/panaro_l1d.toml``, version 1.6d)::

    SIGNOFF PASS panaro_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the base: setup +7.7 ps at SS in ``func`` (+663.6 ps in
``shift``), hold +4.9 ps at FF in both modes, static IR drop 1.21% on VDD
and 0.96% on VSS, power 108.36 mW at TT, 43,286 cells and 6,764.7 um2,
wire length 778,433 um, clock slew 49.3 ps at TT. The worst setup and hold
paths are in ``setup_ss_release_1_1.txt`` and ``hold_ff_release_1_1.txt``.
The project's checks on the finished base all passed: the clock script
(insertion 315.6 ps at SS and 235.0 ps at FF, skew 58.9 and 50.6 ps, SLVT
9.6%), the hold loop (+269.7 ps), the floorplan check with the spare islands
(79 islands, 981 cells, reach 32.4 um), the scan shift (16 chains, 8,142
flip-flops) and the four-state reset check of the RTL and of the final
netlist.

ECO revision
------------

The ECO script took 20 spare cells (one flip-flop, two inverters, six XOR2,
three NOR2, two NAND2, two OA21 and four buffers), took the ties off their
inputs and took the wires of the 41 nets whose pins changed. Its route ran
in one session to no marker, and no net that kept its wires was routed again
(0 of 45,126). The nets, their layers and the hold-loop path before and
after are in ``eco_nets_spare.txt``.

Sign-off of the ECO revision (``signoff/panaro_l1d_eco.toml``)::

    SIGNOFF PASS panaro_l1d_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change in ports, pins, pin order, outline, clock tree,
base layers and V7 to M9; ``goals`` read 0 cells added and 0 moved; ``equiv``
proved the final netlist equal to the patched synthesis (440 outputs, 8,135
register next states). Setup +7.7 ps at SS, hold +4.7 ps at FF, IR 1.21%
and 0.96%, power 108.67 mW, wire length 778,936 um. The project's checks on
the ECO revision passed (clock script as the base, hold loop +268.9 ps on the
same path as the base's, scan shift and four-state check of its netlist),
except the latency comparison (``make latency``), which failed as expected on
the three outcomes and last beats that ``signoff/pending`` lists::

    FAIL load_miss_first_beat base 25 eco 37: later than 34, the base's count had it waited for the last beat
    FAIL load_fill_set base 4 eco 39: later than 34, the base's count had it waited for the last beat
    FAIL store_fill base 4 eco 39: later than 34, the base's count had it waited for the last beat
    FAIL last beat of load_miss_first_beat base 28 eco 30: later in the ECO revision
    FAIL last beat of load_fill_set base 25 eco 28: later in the ECO revision
    FAIL last beat of store_fill base 25 eco 28: later in the ECO revision

``make signoff`` therefore ended with "Sign-off steps failed: latency" after
163 minutes; every other step passed.

Hand-off
--------

``make handoff`` then ran in the same checkout (12 minutes). It wrote the
views of both revisions and the view check passed on each: Liberty
insertion of ``clk`` 290.5 ps at SS and 219.2 ps at FF (base), 290.6 and
219.2 ps (ECO). The check of the stand-alone constraints passed on the base,
within 0.04 ps of the sign-off report and of the sign-off constraints. On
the ECO revision it failed before the comparison with the report::

    FAIL  signoff_report                 build/signoff/full_eco/report.json names 2 routed databases among its inputs

The ECO report names the base's database too, as the reference of its
frozen checks, and the check took the only database among the inputs for
the layout. Its comparisons with the sign-off constraints all passed, within
0.15 ps. The check now takes the layout that the revision's sign-off
configuration names under ``[files]``. Run again on the same views and
reports, it passed on both revisions (ECO: setup 7.69 ps stand-alone against
7.68 ps in the report at SS, hold 4.84 ps against 4.70 ps at FF), and given
the base's database with the ECO report it failed, as it must::

    FAIL  signoff_report                 build/signoff/full_eco/report.json, verdict PASS, build/eco/flow/results/asap7/panaro_l1d/base/6_final.odb is not build/flow/results/asap7/panaro_l1d/base/6_final.odb
