Run route_sessions
==================

Probes of the detailed route's access error (DRT-1231) and of the post-route
stage's estimate, on the base of release 1.0 rebuilt from a clean checkout
of commit 5ba0b8f, before the base with spare cells was routed. The
post-route stage of that checkout ran to its third round and was then
stopped by the kernel's out-of-memory killer, so the probes start from its
first round's routed database (``5_4_route_repair.odb`` after round 1),
copied aside, and run the new scripts (``flow/route_repair_edit.tcl`` and
``flow/route_session.tcl``) on it.

The access error
----------------

The round 2 edit of the new scripts, in a session of its own, repeated the
old same-session round 2 closely (+12.1 ps of setup on its estimate in both,
7 cells added against 8, 22 cells swapped in place, 14 nets cleared against
16). Its first route session stopped in the first iteration::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 351 violations.
    [ERROR DRT-1231] Pin u_l2_port.fill_data\[97\]$_DFF_P_/SE does not have access point

This is the pin on which the ECO route of release 1.0 stopped, in a region
that neither change touches. The second session cleared the 76 signal nets
within 0.3 um of the pin and routed to no marker; 193 of the 45,910 nets
that kept their wires were routed again by the router.

The round 1 database itself, with nothing edited, was then routed in a new
session (``detailed_route`` with one iteration):

===========================================  ==================================
Probe                                        Result
===========================================  ==================================
fill in place                                DRT-1231 on the same pin between 50
                                             and 60% of the first iteration, with
                                             0 violations
fill taken out, as every round's route has   the same
fill taken out, ``-no_pin_access``, so that  the same
the access points stored in the database
are used
===========================================  ==================================

So the error comes from routing this routed layout again in a new session,
not from the edits, the fill or the pin access step. Once the second session
of round 2 had routed the 76 nets around the pin again, the route of
round 3, also in a new session, met no access error (5 nets cleared, 17
others routed again by the router). The flip-flop's SE pin is an M2 bar across the cell
(103.73 to 104.75 um at y = 123.62 um) with M1 stubs at its ends. Thirteen
M3 wires of other nets cross the bar, and the pin's own net (``net17614``, a
leaf of the scan-enable tree) reaches it on M2 from the west and on M3 at
x = 104.45 um. The access point stored by the routing session is on the
east M1 stub. When the new session's router reaches the region it finds no
way onto the pin among the wires already there, although the pin is
connected; the session that routed the block chose the access before those
wires existed. Why the router, which has nothing to route on that net, asks
for the access point at all was not found.

The error is thus a property of the wiring around one pin of one routed
layout, which any later route in a new session meets when it reaches that
region, and which a route of the pin's neighbourhood removes. The
session-per-route structure keeps the recovery that the ECO route of
release 1.0 used, in which the next session clears the signal nets within
0.3 um of the pin and routes again. The base with spare cells has another
layout, whose own routes in new sessions show whether it has such a pin.

The estimate of a round
-----------------------

On the same database the round 2 edit read the worst setup path at +12.1 ps
on its estimate, and the extraction after its route read -49.5 ps, the
worst ten paths all into ``core_rsp_data`` registers of the way select
(20.5 ps estimated against -49.5 ps extracted for ``core_rsp_data[46]``).
The round had given a slow-load buffer to 23 loads of one select net whose
extracted slew was up to 337 ps, and its estimate gained 49 ps on the worst
path at that step alone (-53.8 ps before, -4.6 ps after the buffer and the
slew repair). The route of the round then brought the extraction back to
-49.5 ps.

Round 3 of the same probe swapped 3 cells in place and resized 2, and
cleared 5 nets. The stage's comparison (``compare_estimate`` in
``flow/route_repair_edit.tcl``) then read, on the 200 worst paths of the
round's estimate::

    Estimate against extraction: 200 paths, worst slack 10.3 ps estimated, 10.0 ps extracted
      slack lost over the paths: 0.2 ps in launch clocks, -33.8 ps in data paths, 0.1 ps in capture clocks and setup

so a round that changes no long wire is estimated within 1 ps, and the
round that buffered the select net was estimated 61.6 ps too well. The
estimate of the rebuilt select net, whose new wires the repair times from
their global routes, is what the estimate leaves out; the router's moves of
other nets (193 nets in round 2, 17 in round 3) and coupling were not
separated from it in round 2, because its comparison was taken before the
comparison split the loss by stage. No change to the estimate was made
before the base with spare cells was routed, so its rounds rely, as those of
release 1.0 did, on a last round that changes no long wire.

The access error, continued
---------------------------

Later runs met the error again, each time on the scan-enable pin of an
SDFHx1 in a route of a new session: ``u_store_merge.sw_way[11]/SE`` in round
2 of run ``clock_reach`` (commit 66cc6aa) and
``u_dtlb.g_entry[11].vpn[10]/SE`` in round 2 of run ``release_1_1`` (commit
1ae74e2). In each the next session cleared the signal nets within 0.3 um of
the pin and routed to no marker. The cell's SE pin is an M2 bar of 1.02 um
across the cell with an M1 stub and its via at each end, and the access point
that the router stored lies on one end.

The router's source shows where the error is raised (OpenROAD, detailed
router, ``FlexDRWorker::initNet_term_helper`` in
``src/drt/src/dr/FlexDR_init.cpp``): when a route worker sets up a net that
already has wires, it takes as the net's pins those that its wires touch at a
point inside the worker's route box (``initNets_searchRepair_pin2epMap``),
and then stops with DRT-1231 if none of such a pin's access points lies inside
that box. A pin that its net's wiring touches far from every access point
can thus fail in a worker whose edge falls between the two, however well the
pin is connected; the original route, whose first iteration sets up pins
from their access points, does not take that path, and which workers a new
session builds depends on its iteration and the box offsets. This fits what
the probes showed: the error needs a routed database and a new session, does
not depend on the edits, the fill or the pin access step, and goes away once
the nets around the pin are routed again.

A scan of the routed base of run ``clock_reach`` (``5_route_base.odb``)
found that of 141,077 pins with a via of their own net inside the pin's box,
3,597 have every such via 0.4 um or more from the pin's stored access point,
among them ``u_l2_port.fill_data[97]/SE``, the pin of the ECO route of
release 1.0, whose net drops onto the east end of the bar 0.86 um from the
access point on the west stub.

The cause, shown
----------------

Run ``release_1_1b`` met the error again on ``u_dtlb.g_entry[11].vpn[10]/SE``
in its round 2 route, as ``release_1_1`` had, since both ran the same flow on
the same inputs. Its round 2 edit database (the route session's input) was
kept, and a new session routed it once more on one thread with
``detailed_route -verbose 2``, which prints each worker's route box as the
worker starts. The error came in the same iteration on the same pin, and the
worker that raised it was the last to start before it::

    start DR worker (BOX) ( 207.48 87.78 ) ( 211.47 91.77 )
    [ERROR DRT-1231] Pin u_dtlb.g_entry\[11\].vpn\[10\]$_DFF_P_/SE does not have access point

The pin and its net's wire in that database:

=================================  =================================================
Object                             Place (um)
=================================  =================================================
SE pin, M2 bar                     x 211.459 to 212.477, y 91.206 to 91.224
SE pin, west M1 stub               x 211.464 to 211.482
stored access point (M1)           (211.473, 91.107)
net ``net16881``, M2 segment       (210.105, 91.215) to (211.470, 91.215), square end
net ``net16881``, M2 segment       (211.470, 91.215) to (211.473, 91.215)
=================================  =================================================

The earlier route split the net's M2 wire at x = 211.470, a worker edge of
its own, 3 nm west of the access point and on the pin's M2 bar. In the new
session the worker east edge lies at the same x. The segment's end at
(211.470, 91.215) is inside that worker's box and on the pin, so the worker
takes the pin as one of the net's pins, and the pin's access points, the
stored one 3 nm east of the edge among them, all lie outside the box. That is
the check described above, met exactly, and it explains why the probes of
the finished layout did not show it: those looked at the database after the
next session had cleared and rerouted the net. The error therefore needs a
wire of the pin's own net that ends on the pin shape at a worker edge, with
every access point beyond that edge. The SDFHx1 scan-enable pin makes this
likely, because its M2 bar is a pin shape on a routing layer that crosses
cell boundaries and reaches past its access points.

The recovery clears every signal net within 0.3 um of the pin, the pin's own
net among them, and after that the pin's net is routed from its access
points again. A second probe on the same database cleared the wire of the
pin's own net alone (``net16881``, the scan enable of 46 flip-flops) and
routed as the session does, on 4 threads: it passed the worker without the
error and ended with no marker after six iterations (326, 26, 14, 1, 1 and 0
markers, 18 minutes). Clearing that one net would therefore do in place of
the 38, with fewer nets moved. The flow was not changed in this release,
because any change to the post-route stage changes the signed-off base; the
recovery that it keeps is correct, only wider than it needs to be.

