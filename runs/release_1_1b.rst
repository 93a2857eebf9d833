Run release_1_1b
================

The release check of release 1.1: ``make signoff SIGNOFF_ARGS=--record`` at
commit 8b3b87d from a clean checkout with an empty ``build/`` (a link to an
empty cache folder), the flow on 8 threads and the ECO script on 3, with no
change of commit during the run, then ``make handoff`` in the same checkout.
``make signoff`` took 187 minutes and ended with "Every sign-off step
passed". ``make handoff`` took 10 minutes and passed on both revisions.

Commit 8b3b87d differs from 1ae74e2, the commit of run ``release_1_1``, in
the ECO's RTL patch and script (``eco_fill_wait.rst``), in the hand-off
constraints check and in documents. Nothing that builds the base changed,
and the base's databases from placement to the finished layout are
identical byte for byte to those of ``release_1_1``, so the base's figures,
worst paths (``setup_ss_release_1_1.txt``, ``hold_ff_release_1_1.txt``) and
post-route rounds are those of that record: round 1 estimate +8.7 ps and
extraction -27.7 ps, round 2 estimate +6.3 ps and extraction +7.7 ps, and the
same DRT-1231 on ``u_dtlb.g_entry[11].vpn[10]/SE`` in round 2, recovered in
the second session by clearing 38 nets (18 other nets routed again by the
router). That round's edit database was kept from this run for the probes
in ``route_sessions.rst`` (section The cause, shown).

Base revision
-------------

Sign-off (``signoff/panaro_l1d.toml``, version 1.6d)::

    SIGNOFF PASS panaro_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +7.7 ps at SS in ``func`` (+663.6 ps in ``shift``), hold +4.9 ps at
FF, static IR drop 1.21% on VDD and 0.96% on VSS, power 108.36 mW at TT,
43,286 cells and 6,764.7 um2, wire length 778,433 um. The project's checks
passed: the clock script (insertion 315.6 ps at SS and 235.0 ps at FF, skew
58.9 and 50.6 ps, SLVT 9.6%), the hold loop (+269.7 ps), the floorplan check
with the spare islands, the scan shift (16 chains, 8,142 flip-flops) and the
four-state reset check of the RTL and of the final netlist.

ECO revision
------------

The ECO script took 21 spare cells and the wires of 44 nets; its route ran
in one session to no marker and routed one other net again (``_27072_``).
The spares, nets, layers and the hold-loop path before and after are in
``eco_nets_spare.txt``.

Sign-off (``signoff/panaro_l1d_eco.toml``)::

    SIGNOFF PASS panaro_l1d_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` read 0 changes in ports, pins, pin order, outline, clock tree,
base layers and V7 to M9, with 0 cells added, removed, resized or moved and
45 nets rerouted. ``equiv`` proved the final netlist equal to the patched
synthesis (440 of 440 outputs, 8,135 of 8,135 register next states). Setup
+7.7 ps at SS, hold +5.3 ps at FF, IR 1.21% and 0.96%, power 108.25 mW,
wire length 778,896 um. Mutants 1, 92, 95 and 107 survive, as before. The
project's checks passed: clock script as the base, hold loop +269.3 ps on
the base's path, scan shift and four-state check of its netlist, and the
latency comparison::

    PASS load_miss_first_beat base 25 eco 31: at most 34, held until the last beat
    PASS load_fill_set base 4 eco 34: at most 34, held until the last beat
    PASS store_fill base 4 eco 34: at most 34, held until the last beat
    latency: every outcome agrees with the ECO rule

Hand-off
--------

The view check passed on both revisions (Liberty insertion of ``clk``
290.5 ps at SS and 219.2 ps at FF in the base, 290.6 and 219.2 ps in the
ECO revision). The check of the stand-alone constraints passed on both,
each against the layout that its sign-off configuration names::

    PASS  setup_func_SS                  stand-alone 7.69 ps, sign-off 7.69 ps, 0.00 ps apart     (base)
    PASS  hold_func_FF                   stand-alone 4.89 ps, sign-off 4.93 ps, 0.04 ps apart     (base)
    PASS  setup_func_SS                  stand-alone 7.68 ps, sign-off 7.68 ps, 0.00 ps apart     (ECO)
    PASS  hold_func_FF                   stand-alone 5.33 ps, sign-off 5.32 ps, 0.01 ps apart     (ECO)

``runs/signoff.csv`` was renewed by the run; only the ECO revision's rows
changed (hold, power, setup by 3 fs, synthesized cells 33,193 against
33,299, since the patched synthesis no longer has the beat-count compare,
and wire length).
