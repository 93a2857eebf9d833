The ECO route in sessions of its own, and the closing sign-off of both revisions
================================================================================

On the layout of run ``clock_radius`` the ECO script's route stopped on a
pin without access point (DRT-1231) and, after the script's retries, on
156 markers that came back unchanged after every route of the nets at them
(``clock_radius.rst``). This run finds the two causes, fixes them in the
ECO scripts (commit 0853fd6), and is the closing ``make signoff`` of both
revisions from a clean checkout, followed by ``make handoff``.

Causes
------

Each probe below started from ``clock_radius``'s routed base database and
ran the ECO script's edits unchanged (12 cells added, none moved, 18 nets'
wires cleared), on 7 threads.

============================================  ==============================================
Probe                                         Result
============================================  ==============================================
1. new flip-flop's SE on the ``scan_en``      (``clock_radius``) DRT-1231 on
   port's own net                             ``u_l2_port.fill_data[97]/SE``; after the
                                              76 nets beside it were cleared, in the same
                                              session, 156 markers, the same after three
                                              routes of the nets at them
2. SE on ``hold_pre``'s scan-enable leaf net  the same DRT-1231; then, in the same session,
                                              843 markers at the 0th iteration and 124 from
                                              the 4th iteration to the 24th
3. as 2, then every signal net's wire         the route started from 124 markers counted at
   cleared and routed from the guides, in     10% of its 0th iteration with no wire left,
   the same session                           read 20,290 at its end and came back to the
                                              same 124
4. as 2, edited database written before the   0 markers: 719, 59, 36, 3, 2, 2 and 0 over 7
   route; a new session reads it, clears the  iterations, 9 min 47 s
   76 nets beside the pin and routes
============================================  ==============================================

- **The scan enable.** The ``scan_en`` port's own net runs only from the
  port to the first buffer of the enable's tree (``input418``). Joining the
  new flip-flop there added a wire from the block's edge to the new cells:
  15 of the 156 markers named ``scan_en``, most of them on M5 at x = 128.5
  um between y = 17 um and the new cells, and with the leaf net 124
  markers were left (probe 2). The leaf of the enable tree that
  ``hold_pre`` is on (57 loads) is beside the new cells.
- **The router's state after DRT-1231.** A detailed route that stops on
  DRT-1231 leaves its state in the OpenROAD session. Every later route in
  that session came back to the same markers whatever was cleared before
  it: probe 3 counted 124 markers before it had routed anything. The same
  database and the same cleared nets routed clean in a new session (probe
  4). The access error itself is on a scan-enable leaf net that the ECO
  does not touch (``net17614``, 41 loads), 25 um from the new cells; why
  the router found no access point for that pin on the edited database was
  not analysed. Clearing the signal nets within 0.3 um of it (76 nets,
  many of them long wires that only pass by) is enough.

The post-route stage of the base flow routes again in the same session
after DRT-1231 too (``flow/route_repair.tcl``). It did not meet that case
in ``clock_radius``; its incremental route in ``route_mouth``, which stood
at 250 markers from its eighth iteration on, was not probed for it.

Fix
---

Commit 0853fd6:

- ``flow/eco_apply.tcl`` joins the new flip-flop to ``hold_pre``'s clock
  and scan-enable leaf nets, and ends with the edited database
  (``5_eco_edit.odb``): new cells placed with every other cell held, fill
  put back, wires of the changed nets cleared and their guides from the
  incremental global route.
- ``flow/eco_route.tcl`` reads that database in a session of its own,
  clears what earlier sessions asked for and routes once. On DRT-1231 it
  records the pin; on markers it records the nets named in them, up to
  three times, and then asks for one route of every signal net from the
  guides. ``make eco-route`` runs it up to 8 times until a session writes
  ``5_route.odb``; a session that neither writes it nor asks for a retry
  fails the stage.

The run
-------

``eco_session`` is a clean checkout, with an empty ``build/``, in a folder
where the locked limits' original is reachable, the flow on 8 threads. The
checkout was made at commit fd75a59 and ``make finish`` built the base
revision there while the probes ran; it was then fast-forwarded to commit
0853fd6, which changes only the ECO scripts (``flow/eco_apply.tcl``,
``flow/eco_route.tcl``, ``flow/eco.mk``), and ``make signoff
SIGNOFF_ARGS=--record ECO_THREADS=8`` kept the base stages by their content
hashes and ran everything else. ``make handoff`` followed in the same
checkout.

Base revision
~~~~~~~~~~~~~

The base flow's inputs are those of ``clock_radius``, and its finished
database, DEF and netlist came out byte for byte the same as that run's, so
its flow figures are those of ``clock_radius.rst``. The sign-off command
gave::

   SIGNOFF PASS panaro_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``lock`` now judged and passing, and the same figures as
``clock_radius``: setup +13.2 ps at SS (``u_tag_check.way_hit[13]`` to
``core_rsp_data[3]``), hold +5.5 ps at FF, IR 1.15% VDD and 0.96% VSS,
power 108.25 mW at TT (estimates), cell area 6,728.8 um2, wire length
783,370 um. The project's checks passed with the same figures: clock script
(insertion 327.3 ps at SS and 247.0 ps at FF, skew 67.7 and 63.9 ps, SLVT
10.0%), four-state reset check on the RTL and the final netlist, scan shift
of 16 chains (8,109 flip-flops), hold loop +295.8 ps, floorplan check.

ECO revision
~~~~~~~~~~~~

``make signoff``'s ECO steps:

==================  ===========================================================
Step                Result
==================  ===========================================================
ECO edits           12 cells added (the flip-flop ``p3_fill_active`` on
                    ``hold_pre``'s clock and scan-enable leaves, its inverter,
                    six XOR2, an OR4, an OR3 and two OA21), placed with every
                    other cell held, none moved; 18 fill cells under them
                    taken away and 19 added beside them; scan chain
                    ``p2_chunk[0]`` to ``p3_fill_active`` to ``p2_set[0]``;
                    18 changed nets' wires cleared
route session 1     DRT-1231 on ``u_l2_port.fill_data[97]/SE`` at its 0th
                    iteration, as in probe 2
route session 2     76 nets beside the pin cleared; 719, 59, 36, 3, 2, 2 and
                    0 markers over 7 iterations, as in probe 4
finish              report, extraction and GDS as in the base flow
==================  ===========================================================

The sign-off command (``signoff run signoff/panaro_l1d_eco.toml -j 8 --out
build/signoff/full_eco --record``) gave::

   SIGNOFF PASS panaro_l1d_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_load_bytes_per_cycle=16 bench_stores_per_cycle=0.5 bench_load_to_use_cycles=4 synth_cells=33299 die_area_um2=61266 core_area_um2=59210 cell_area_um2=6730.6 wire_length_um=7.8374e+05 power_mw=108.57 period_ns=1.111 setup_slack_ns=0.013323 hold_slack_ns=0.004643 timed_endpoints=39032 exceptions=10 excepted_endpoints=164 max_delays_ns=1

``frozen`` passed with no change to ports, pins, pin order, outline, clock
tree (the new flip-flop under ``except``) or V7 to M9, and measured 12 cells
added, none removed, resized or moved, and 142 nets rerouted; ``goals``
passed (at most 200 added and 400 moved). ``equiv`` proved the final
netlist against the synthesis of the patched RTL. The worst setup path at
SS runs from ``held_vpn[21]`` to the enable of the clock gate
``u_dtlb.g_entry[27].u_gate.u_icg`` (+13.3 ps; ``setup_ss_eco.txt``), the
worst hold path at FF is the base's, from ``l2_req_ready`` to
``u_l2_port.beats_due[0]`` (+4.6 ps; ``hold_ff_eco.txt``); shift-mode setup
is +662 ps. IR drop 1.15% on VDD and 0.96% on VSS at the tag banks, power
108.57 mW at TT (estimates).

The project's checks on the ECO revision's finished database:

==============================  ===========================================
Check                           Result
==============================  ===========================================
clock script                    pass: insertion 327.4 ps at SS and 247.1 ps
                                at FF, skew 67.6 ps at SS and 63.9 ps at
                                FF, SLVT share 10.0% (4,351 of 43,334 cells)
four-state reset, final         pass
netlist
scan shift, final netlist       pass: 16 chains, 8,110 flip-flops
hold loop at SS                 +292.7 ps (base +295.8 ps), to
                                ``u_data_way[3]``'s write enable, pass
==============================  ===========================================

``make signoff`` ended with "Every sign-off step passed".

Hand-off
--------

``make handoff`` in the same checkout kept both revisions' flow stages by
their hashes and wrote the views of each (GDS, LEF, Liberty at SS and FF,
each corner in a session of its own from the functional SDC without the
clock port's driving cell, netlist, SPEF, SDC of both modes). The view
check passed on both sets, 25 checks each, with ``clk`` at 301.7 ps of
insertion at SS and 230.7 ps at FF in both revisions' Liberty views. The
views stay under ``build/handoff/`` and are not committed.
