Run eco_fill_wait
=================

The ECO revision of run ``release_1_1`` failed the latency comparison. Three
outcomes took longer than the ECO allows, and the fill's last beat came two
or three cycles later than in the base::

    FAIL load_miss_first_beat base 25 eco 37: later than 34, the base's count had it waited for the last beat
    FAIL load_fill_set base 4 eco 39: later than 34, the base's count had it waited for the last beat
    FAIL store_fill base 4 eco 39: later than 34, the base's count had it waited for the last beat
    FAIL last beat of load_fill_set base 25 eco 28: later in the ECO revision

Cause
-----

The patch sent every access that read the set of a fill in progress to the
fill wait, but kept the base's exit from it: the held access leaves once the
count of beats written passes its chunk. With beats in chunk order that
count tells which chunks are written. With beats in any order it does not,
and the held access, back in the array with the highest rank after a wait,
read the set, met the fill hold again and returned to the wait, whose exit
was already true. It took the array in three cycles out of four, and each
beat write waited for the fourth. The accesses were held as the ECO
specifies, but the fill that they waited for was slower.

Fix
---

``eco/rtl.patch`` now lets the held access leave the fill wait only when
the fill has ended (commit 8b3b87d). In the routed base the exit is one
AND4 (``_39179_``) that keeps the access waiting while ``fill_active``, the
inverted top bit of ``fill_written`` and the inverted compare of
``fill_written`` with ``held_chunk`` are high. ``flow/eco_apply.tcl`` finds
that gate by query (the load of ``fill_active`` that also reads the top bit
and a net in the fan-out of ``held_chunk``) and ties its last two inputs
high with a spare inverter whose input stays on its island's tie net. The
compare's gates are left without a load.

Results
-------

The ECO stage ran on the routed base of ``release_1_1`` (commit 1ae74e2),
in that checkout with the two changed files, on 4 threads.

===================================  ===========================  ===========================
Figure                               ECO of ``release_1_1``       this run
===================================  ===========================  ===========================
spare cells used                     20                           21 (``spare_57_inv_0`` added)
nets routed again                    41, and 0 others             44, and 1 other (``_27072_``)
ECO route                            1 session, no marker         1 session, no marker
sign-off                             SIGNOFF PASS, 29 groups      SIGNOFF PASS, 30 groups
                                                                  (``record`` judged too)
equivalence to patched synthesis     proved                       proved
setup at SS, func                    +7.7 ps                      +7.7 ps
hold at FF                           +4.7 ps                      +5.3 ps
hold loop at SS                      +268.9 ps                    +269.3 ps, same path
power at TT                          108.67 mW                    108.25 mW
surviving mutants                    1, 92, 95, 107               1, 92, 95, 107
===================================  ===========================  ===========================

``make latency`` on the RTL of both revisions then passed on every outcome::

    PASS load_miss_first_beat base 25 eco 31: at most 34, held until the last beat
    PASS load_fill_set base 4 eco 34: at most 34, held until the last beat
    PASS store_fill base 4 eco 34: at most 34, held until the last beat
    PASS last beat of load_miss_first_beat base 28 eco 25

In ``load_miss_first_beat`` the ECO revision's last beat now comes three
cycles before the base's, because the base's held access reads its chunk
between the beats and the ECO revision's does not. The power fell by
0.42 mW for the same reason: the held access no longer reads the macros
during the fill. The ECO bench (``make eco-bench``) passed as well.

This run decided the change. The figures of release 1.1 come from the
release check of the commit that holds it (``release_1_1b``).
