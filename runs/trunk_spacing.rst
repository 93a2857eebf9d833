Trunk spacing at the kit's 0.072 um
===================================

The clock trunk's wiring rule gives three times the minimum width and twice
the minimum spacing on M6 and M7, 0.096 and 0.064 um. The kit's LEF asks
0.072 um beside a wire wider than 0.033 um, and in trial ``grade_1ghz_4`` the
sign-off command found a signal wire 0.064 um from the trunk. M6 and M7 have
a pitch of 0.064 um, so a 0.096 um trunk on a track leaves exactly 0.064 um
to a minimum-width wire two tracks away, and 0.128 um to one three tracks
away: a spacing of 0.072 um bars the second track on each side, which
0.064 um leaves open, and changes nothing further out. Commit 6d0ece3 set the rule's spacing
to 0.072 um, and two 900 MHz builds of the base took it to detailed routing.

============================  ===============  ==========  ==================================
Build                         Commit, threads  Iterations  Violations after each iteration
============================  ===============  ==========  ==================================
``make finish``, earlier RTL  6d0ece3, 8       3           19,227, 3,933, 3,245
release check, repaired RTL   ddb3abb, 8       8           25,288, 8,442, 7,589, 2,741,
                                                           2,004, 1,701, 1,581, 1,450
============================  ===============  ==========  ==================================

Both were stopped there, as if the route did not converge, and commit
e77fbdd restored the old rule. That judgement was wrong, as the two routes
below show.

The route continued, and the old rule beside it
-----------------------------------------------

The second build's detailed route was run again from its own global-route
database (``5_1_grt.odb`` of ddb3abb, the same settings, 24 iterations
allowed, 7 threads). It gave the same count as before at each of the first
eight iterations, so the router repeats itself across thread counts, and
it went on falling. Beside it, release check ``release_1_1_1b`` routes the
repaired RTL at commit 6e870df with the old rule (0.064 um). The two RTLs
differ only in how one step of the page walk is written (commit 0dc9797).

=========  ========================  ========================
Iteration  0.072 um, ddb3abb         0.064 um, 6e870df
=========  ========================  ========================
0          25,288                    26,352
1          8,442                     9,799
2          7,589                     9,038
3          2,741                     4,513
4          2,004                     3,993
5          1,701                     3,556
6          1,581                     3,193
7          1,450                     3,123
8          1,053
9          902
10         601
=========  ========================  ========================

The continued route was stopped after its eleventh iteration, to give its
cores to the 1 GHz grade's trial. The router's reports after iterations 5
and 10 place the markers of both builds in one spot: of the 0.064 um
route's 3,556 markers after iteration 5, 3,195 lie in x 80 to 120 um and
y 120 to 140 um, and of the 0.072 um route's 1,701 and 601, 1,285 and 513
lie there. Only 13 of the 1,450 markers after iteration 7 of the 0.072 um
route were on M6 or M7 (4 of them ``Rect Only`` on M7, which the old rule's
route has too); the rest were on M2 to M5.

The spot is the band below the mouth of the north pin channel between data
ways 10 and 11 (x 89.1 to 103.1 um, the band's top edge at y 146.3 um),
where the way select's cells moved out of the channel stand. After global
route of the 0.064 um build, the standard cells fill 65 and 70% of the two
10 um squares at x 90 to 110 um, y 130 to 140 um, the fullest of the band,
against 40 to 60% around them.

So the slow convergence is the repaired RTL's crowding at that mouth, with
either rule (``band_crowding.rst``), and the 0.072 um rule is not its cause: its route falls faster
than the old rule's at every iteration compared. Whether either reaches the
few markers that the post-route stage clears was not seen here, since the
one route was stopped and the other was still running when this was
written.
