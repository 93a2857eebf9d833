The band below the channel mouth of ways 10 and 11
==================================================

The detailed route of release check ``release_1_1_1b`` (commit 6e870df,
the repaired RTL) falls slowly: 26,352 markers after the first iteration,
2,558 after the tenth and 1,532 after the thirteenth. Its iterations grow
longer as the markers gather in one spot, where few of the router's 8
threads have work: the eighth to the thirteenth took 6.8, 13.6, 21.9, 25.9,
33.5 and 39.1 minutes, with little more CPU time than elapsed time in the
last. At that pace the route's 24 iterations would not end within hours,
and the post-route stage routes every net again, so the run was stopped
there. The router's report after iteration 5 places
3,195 of its 3,556 markers in x 80 to 120 um and y 120 to 140 um, the band
below the mouth of the north pin channel between data ways 10 and 11 (x
89.1 to 103.1 um; the band's top edge, the macros' lower edge, at y
146.3 um). The trunk rule's trial routes have their markers there too
(``trunk_spacing.rst``). This record finds what fills the spot, tries
four changes of the placement step that puts it there and one of the
response pins, each judged at placement, and sets the placement of release
1.1's RTL beside it. None of the first five is kept; the sixth, release 1.1's
pins, is the candidate.

What fills it
-------------

The densest 8 um square of the band within 24 um of each mouth, as a share
of its area in standard cells, on the databases of ``release_1_1_1b``:

========  ===========  ==========  ==============
Mouth     placement    tree stage  global route
========  ===========  ==========  ==============
ways 0/1  53%          60%         62%
ways 2/3  55%          63%         66%
ways 4/5  60%          65%         66%
ways 6/7  53%          60%         66%
ways 8/9  57%          65%         70%
10/11     71%          74%         75%
12/13     63%          66%         66%
14/15     45%          48%         57%
========  ===========  ==========  ==============

The square at 10/11 (98 to 106 um, 132 to 140 um) holds 26.0 um2 of the way
select's cells that combine both macro rows after placement, 9.3 um2 of
flip-flops and 10.4 um2 of other cells. After global placement it held
8.5 um2 of those select cells (45% of the square in all); ``flow/place.tcl``
then moves the select cells that the placer left in the pin channels into
the band, at 16 depths from 2 to 18 um from its edge and spread across the
mouth, and that move brings the other 19 um2 (75% after the repair that
follows). The placer leaves most such cells in the channels beside the
corridor from the select to the response pins: after placement, 2,272 of
the select cells that combine both rows stand within 20 um of the band's
north edge, 2,028 of them between x 40 and 110 um, and 536 between x 90 and
100 um.

Changes tried at placement
--------------------------

Each trial re-ran the placement stage from the synthesis and floorplan of
``release_1_1_1b`` on 8 threads, with one change to ``flow/place.tcl``.
Placed timing is that of ``scripts/placed_timing.tcl`` at SS with ideal
clocks.

=================================  =====  =====  =====  =====  =====  =====  =====  =====  ==========  ===========
Placement                          0/1    2/3    4/5    6/7    8/9    10/11  12/13  14/15  way select  store merge
=================================  =====  =====  =====  =====  =====  =====  =====  =====  ==========  ===========
``release_1_1_1b`` (16 depths)     53%    55%    60%    53%    57%    71%    63%    45%    -21.1 ps    +82.5 ps
32 depths, to 34 um                53%    64%    64%    52%    57%    65%    64%    45%    -48.6 ps    +51.2 ps
distance from the channel's        53%    54%    59%    53%    57%    68%    62%    45%    -34.4 ps    +75.7 ps
center line tripled, not doubled
each channel's cells spread        53%    54%    60%    52%    57%    65%    61%    45%    -40.9 ps    +68.5 ps
evenly by rank over the same
width, twice the channel's
a moved cell goes deeper until     53%    74%    68%    53%    57%    79%    73%    45%    -69.8 ps    +57.2 ps
its 4 um square stays within the
placement density (0.58, cells
padded by a site each side)
=================================  =====  =====  =====  =====  =====  =====  =====  =====  ==========  ===========

Deeper, wider or even spreading lowers the square at 10/11 by 3 to 6
points and costs the way select 13 to 27 ps at placement. The third trial found no
room: the band around the mouth is already past the placement density once
the cells' padding is counted, so 620 of the 936 moved cells went to the
band's middle, where the cells from the north and south channels met at
79%. The crowding is that of the band itself at the corridor, not of the
move's steps alone, and a fix needs room made there (other logic kept out
of that part of the band, or the select's merge levels given room by the
floorplan), judged at placement and global route before a release check
routes it. Until then ``release_1_1_1b`` runs with the placement of
6e870df.

Against the RTL before the repairs
----------------------------------

The placement stage of commit 8b3b87d (release 1.1) was run again from a
clean checkout on 8 threads. Its densest squares read 57, 57, 60, 49, 50,
59, 61 and 41% at the eight mouths in the order above, 59% at 10/11. There
1,183 of the select cells that combine both rows stand in the band's
middle (more than 20 um from both edges) and 1,012 within 20 um of its
north edge between x 40 and 110 um; in ``release_1_1_1b`` 307 and 2,028.
The flow places the pins from a first placement, and the response pins
(``core_rsp_data``) stand at y 112 to 138 um there, against 127 to 145 um
in ``release_1_1_1b``, whose band runs from 86.2 to 146.3 um. A fifth
trial held the response pins (``core_rsp_*``) within 15 um of the band's
middle in ``flow/pin_place.tcl``: they came to y 118 to 131 um and the way
select to +20.1 ps at placement, but the square at 10/11 still read 73%
(north-edge count 1,793 between x 40 and 110 um, middle 475), and a path
from ``p3_size[2]`` to ``core_rsp_data[69]`` became the worst at -29.6 ps.
So the response pins' drift does not by itself explain where the placer
puts the merge levels, and the change is not kept either.

Release 1.1's pins
------------------

The flow of ``release_1_1_1b`` places the pins itself, from a first
placement, and for the repaired RTL it moved 949 of the 967 signal pins
from where release 1.1 had them. A sixth trial put every signal pin back
where release 1.1's placement has them (its pin file, written by ``make
pin-file`` from the placement of 8b3b87d above and equal to the grade's pin
file before commit c072073), after the stock pin placer, as the 1 GHz grade
already does (``flow/pin_restore.tcl``):

===============================  =====  =====  =====  =====  =====  =====  =====  =====  ==========  ==========
Placement                        0/1    2/3    4/5    6/7    8/9    10/11  12/13  14/15  way select  page walk
===============================  =====  =====  =====  =====  =====  =====  =====  =====  ==========  ==========
``release_1_1_1b``, own pins     53%    55%    60%    53%    57%    71%    63%    45%    -21.1 ps    +22.5 ps
release 1.1's pins               55%    57%    60%    52%    45%    63%    62%    45%    -26.5 ps    +23.3 ps
===============================  =====  =====  =====  =====  =====  =====  =====  =====  ==========  ==========

With release 1.1's pins the select cells that combine both rows stand
mostly in the band's middle again (1,349 there, 731 within 20 um of its
north edge between x 40 and 110 um), and the densest square at any mouth
is 63%. A repair of the RTL has no reason to move the block's pins, which
the chip's floorplan and the integration notes rely on, so this is the
change to take once a build of it routes: commit 71c9e1c (branch
``fix-release-pins``) puts release 1.1's pins back in both grades. A build of it (``make signoff GRADES=900mhz`` from a
clean checkout, the flow on 8 threads, without recording) was started to
judge it at global route and in detailed routing. Its placement gave the
trial's densest squares exactly, and it had not reached global route when
this was written.
