Run layout_rules
================

The 900 MHz revisions laid out again after two faults of the layout rules
that the sign-off command's layout check had not shown on release 1.1.1:
``make signoff GRADES=900mhz`` with an empty ``build/`` (a link to an empty
cache folder on a new machine), the flow on its pinned 8 threads and the ECO
script on 3. The run was started on the working tree that became commits
5567557 and c6cef98 (the flow inputs are the same), after a first start
without the supply pad change had been stopped in global placement and
the floorplan stage redone; the commits after them
change the short-edge gap check, its make targets and documents, none of
them an input of a flow stage. The base's sign-off command started at
commit 7532c10 and every later step ran at commit ff196a5, which differs
from it only in how the short-edge gap check names its files.

Against release 1.1.1 (commit 56e44f2) the flow has two changes:

* The clock pin is one M7 track wide, 32 nm by 512 nm, centered on the
  track at x = 260.560 um (``flow/pin_restore.tcl``). The pin file of
  release 1.1 has it 64 nm wide, and the router's 32 nm wire on that track
  joined it in a shape whose top edge, at the die's north edge, is 64 nm
  long: twice M7's minimum width, which rule M7.W.3 of the design rule
  manual forbids (section 3.16, "M6 vertical width may not be an even
  integer multiple of its minimum width", turned for the vertical M7).
  The sign-off command's layout check reads 130 of the die's 648 windows
  of 10 um, and its default draw left out the pin's; ``--seed 11`` draws
  it.
* Each M3 pad of a via stack from an M2 rail to an M5 strap is drawn 38 nm
  tall instead of the generator's 34 nm (``flow/pdn_pads.tcl``, 21,654
  pads). M3 runs vertically, so the pad's east and west edges face the
  signal wires on the next tracks; at 34 nm they are short edges, and the
  manual's M3.S.2 asks 25 nm from such an edge to a longer one, where the
  router keeps the technology's 18 nm. The stock design ``gcd`` on this
  kit, routed by the same flow scripts of the platform, has 8 such gaps of
  21 nm in its small layout; 38 nm makes the edges long, so that M3.S.1's
  18 nm holds for them.

The short-edge gap check (``scripts/short_edge_gaps.drc``, ``make
short-edge-gaps``) is new in this run and measures on the whole GDS the
manual's spacing rules that depend on the lengths of the facing edges:
M1 to M3 S.2 to S.5 (section 3.12) and M8 and M9 S.2 and S.3 (section
3.18). The layout check's deck codes them so that a tip facing a longer
edge goes unmeasured.

Flow
----

The flow to GDS took 2 hours 7 minutes on this machine, against 3 hours 21
minutes for ``release_1_1_1d`` on the machine of that run. The placement
matches release 1.1.1's pins: the pin step logged "967 ports placed as in
the 900 MHz base" and then the clock pin on its track. Global route ended
with no overflow (883,299 um), and the flow's repair left hold at +15.0 ps.

The detailed route ran its 24 iterations in 32 minutes: 20,139 markers
after the first, then 4,059, 3,458, 228, 6, 6 and 3, and 3 to the end, all
three "Rect Only" on M7 at the clock pin, where the trunk's wiring rule of
three times the minimum width met the 32 nm pin. The post-route stage's
first round takes that rule off the pin's net and routes every net again,
as it was built to (``flow/route_repair_edit.tcl``), and no marker was left.

The post-route stage ran its three rounds:

======  ==========================================  ==================================
Round   Edit                                        Routed and extracted, SS and FF
======  ==========================================  ==================================
0       (the detailed route)                        setup -102.0 ps (318 endpoints),
                                                    hold -13.1 ps, 72 pins over slew
1       78 cells added, 24 resized, 11 clock        setup -33.8 ps (159), hold +2.7 ps
        leaves split; every net routed again
2       14 cells added, 4 resized; 25 nets and 8    setup -36.8 ps (4), hold +3.2 ps
        that the router moved
3       3 cells resized in place                    setup +6.8 ps, hold +3.1 ps
======  ==========================================  ==================================

Round 0 read -102.0 ps through one net, ``net18072``, a BUFx10 driving 41
OR3 inputs at 526 ps of slew; round 1 buffered its loads. Round 2's
estimate of +6.6 ps read -36.8 ps once routed, at ``core_rsp_data[14]``
(43 ps lost, 12.3 ps of it in the launch clock and 35.9 ps in data), and
round 3 met it by resizing three cells in place. The stage ended with every
round spent and everything met.

Base revision
-------------

Sign-off (``signoff/panaro_l1d.toml``, version 1.6d): SIGNOFF PASS, 29
groups passed; not applicable: frozen, antenna, rebuilt, levels, faults.

* Setup +6.8 ps at SS in ``func``, from ``u_pn_cache.bg_lock_set[2]`` to
  ``u_pn_cache.bg_row[147]``; +681.8 ps in ``shift``.
* Hold +2.8 ps at FF in both modes, from ``core_req_id[4]`` to
  ``p1_id[4]``.
* Port skew 22.7 ps at SS over 888 port-path registers (limit 55.6 ps);
  clock slew 47.3 ps at TT (limit 60).
* Static IR drop 1.14% on VDD and 0.96% on VSS; power 108.21 mW at TT on
  the workload; 43,999 cells, 6,820.7 um2 of standard cells, 53.7% of the
  core; wire length 791,789 um; 0 routing and 0 deck violations, 116,184
  markers in rules that stock blocks break too.
* The bench's twelve runs pass with 16.0 load bytes and 0.5 stores per
  cycle and a load-to-use latency of 4 cycles; 99.8% of lines and 99.3% of
  branches covered, 29 of 30 mutants caught; ``equiv`` passes.

The project's checks on the base, from the same make target, pass but for
the new one: the clock script (insertion 315.4 ps at SS and 233.7 ps at FF,
skew 62.7 ps at SS and 54.7 ps at FF, SLVT 11.0%, 4,829 of 43,999 cells),
the hold loop (+232.4 ps at SS, from ``u_store_merge.sw_valid`` to
``u_data_way[7]`` ``addr_in[0]``), the scan shift of all 16 chains (8,158
flip-flops), the four-state check of the RTL and of the final netlist, and
the floorplan check.

Layout check at the clock pin: ``signoff run signoff/panaro_l1d.toml
--only drc --seed 11 --out build/signoff/drc_seed11`` passes (PARTIAL, as
every ``--only`` run: drc 3 of 3 items). Its 130 windows include the one
over the clock pin, whose M7 there is one 32 nm shape from y = 231.413 to
232.434 um.

Short-edge gaps (``make short-edge-gaps``, summary in
``runs/short_edge_gaps_layout_rules.txt``): the check fails.

===========  ========  ============  ==============================================
Rule         Markers   Smallest gap  What faces what
===========  ========  ============  ==============================================
M1.S.2       6,719     18 nm         tip to side, 25 nm asked
M1.S.4       6,111     19 nm         tips under 24 nm, 31 nm asked
M1.S.5       2,228     20 nm         tips, 31 nm asked
M3.S.2       1         24 nm         a signal wire's end above a supply pad
M2, M8, M9   0
===========  ========  ============  ==============================================

Of 300 M1 markers drawn at random, 288 lie between a cell's M1 shape and
the M1 pad of a V1 that the router dropped on a neighboring pin, where the
pad does not fit inside the pin's shape and stands out of it (by 9 to 11 nm
at the three places looked at, in an OA211x2, an XNOR2x2 and an OR3x1); the
other 12 lie between two M1 shapes, which this sample took for two
neighboring cells' and run ``gap_owners`` (``runs/gap_owners.rst``), which
traces every marker, finds to be one cell's, with an edge cut short by a
V1 pad. The M3 marker is the end of a signal wire's V3
enclosure 24 nm above the top edge of a supply pad at (88.749, 110.191) um.
Two further markers are reported inside the kit's CKINVDCx10 cell, which is
placed once, and are not counted; ``gap_owners`` finds them at a router V1
pad, not in the cell's own layout. None of these is repaired: the M1 gaps come from where the detailed
router's pin access puts its vias on the kit's pins, and no change to it has
been tried yet.

ECO revision
------------

The ECO script started on the finished base: 21 spare cells used, the
wires of 44 changed nets taken off, and one route session that ended with
no marker (235, 39, 26 and 0 markers by iteration), the router moving 48
other nets. The GDS was written 34 minutes after the base's.

Sign-off (``signoff/panaro_l1d_eco.toml``): SIGNOFF PASS, 30 groups passed
(``frozen``, with ``base_layers``, and ``goals`` among them); not
applicable: antenna, rebuilt, levels, faults.

* ``frozen``: 0 changes of ports, pins, pin order, outline, clock tree and
  base layers, V7 to M9 among them. ``goals``: 0 cells added, 0 moved.
* Setup +6.6 ps at SS in ``func`` on the base's worst path; hold +3.3 ps at
  FF, on the same path as the base's.
* Power 108.11 mW at TT; IR drop 1.14% on VDD; wire length 792,275 um; 0
  routing and 0 deck violations.
* The bench's runs on the patched RTL pass, with 99.6% of lines, 99.0% of
  branches and 29 of 30 mutants; ``equiv`` passes.

The project's checks on the ECO revision pass but for the new one: the
four-state check of the final netlist, the scan shift, the clock script
(the base's figures), and the hold loop, +6.7 ps at SS through the fill
hold, from ``p3_set[4]`` to ``u_tag_bank[2]`` ``ce_in`` (+9.1 ps in
``release_1_1_1d``). The latency comparison of the two revisions (``make
latency``) passes: 13 of 16 outcomes the same, the 3 that the ECO holds
within its limit (31, 34 and 34 cycles against 34), last beats no later.

Short-edge gaps on the ECO revision's GDS: 6,723 M1.S.2, 6,094 M1.S.4,
2,228 M1.S.5 and the same M3.S.2 marker, 15,046 in all; the ECO's route
changed a few of the M1 places.

Layout check at the clock pin: ``signoff run signoff/panaro_l1d_eco.toml
--only drc --seed 11 --out build/signoff/drc_seed11_eco`` passes (drc 3 of
3 items), its windows again including the one over the clock pin, with the
same single 32 nm M7 shape.

``make signoff`` ended with "Sign-off steps failed: 900mhz:short-edge-gaps
900mhz:short-edge-gaps-eco", every other step having passed. ``make
handoff`` was not run on this layout.
