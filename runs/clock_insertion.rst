Run clock_insertion
===================

The routed base of run ``spare_islands`` missed the clock insertion limit:
360.4 ps at SS against 350 ps (``make check-clock``), with the pin of
``u_tag_bank[3]`` the latest sink and many registers of the north-west
quadrant at about 356 ps. Its clock tree stage had read 342.8 ps on
placement parasitics. This run looked for the cause on the clock tree stage
alone, without a route: the placed database of the flow of commit 51ab0ea
(synthesis to placement on 8 threads, 79 spare islands), then the tree
stage of each variant below, each judged on placement parasitics and on the
global router's parasitics (``global_route`` with the flow's layer
derating, then ``estimate_parasitics -global_routing``; no repair). The
scripts were scratch probes and are not kept; the changes that they
decided are in ``flow/cts_prepare.tcl`` and ``flow/cts_finish.tcl``.

Latest sink at SS
-----------------

==============================================  ==========  ===========  ================================
Tree stage                                      Placement   Global       Latest sink at global route
                                                (ps)        route (ps)
==============================================  ==========  ===========  ================================
as in run ``spare_islands`` (commit 51ab0ea)    342.8       355.5        ``u_tag_bank[3]`` clock pin
clock nets held to M4-M7 in the router          not run     355.5        the same; the database already
                                                                         holds M4 to M7 for clock nets
SRAM buffers on a sibling of the branch driver  343.5       345.0        ``held_id[4]``
and the tap-to-tree buffer taken out            337.7       346.2        ``held_id[4]``
and a far leaf on a branch of its own           336.3       332.3        ``u_way_select.g_capture[15]``
                                                                         ``.chunk_q[76]``
and every leaf over 16 registers split          332.2       336.3        ``held_wdata[74]``
(dropped)
far leaf, and response leaves no earlier than   336.3       335.8        ``u_dtlb.g_entry[17].vpn[15]``
the latest way_hit leaf (kept)
==============================================  ==========  ===========  ================================

What the paths showed
---------------------

SRAM clock buffers. Each SRAM clock pin has a buffer of its own, which the
tree stage fed from the input net of the nearest register leaf. The three
tag banks of the north-west quadrant so hung 45 to 60 um off
``clknet_1_0__leaf_clk_registers_north_west``, a branch of 15 loads and
130 um of wire (58 fF). At global route the far end of that net slewed at
152.8 ps, its wire took 50 ps, and the SRAM buffer's stage 85.5 ps, against
35 ps on placement parasitics. The buffers of the pins that share a leaf
input now hang on a branch buffer of their own, beside the driver of that
net and fed from its input. The SRAM pins then arrive at 300 to 313 ps on
placement parasitics, where they were at 302 to 337 ps.

The tap-to-tree buffer. ``flow/cts_prepare.tcl`` put a buffer after each tap
to give the tree builder a net of its own. A probe that printed its place
before and after ``clock_tree_synthesis`` showed that the tree builder moves
it to the root of the tree it builds: ``clk_registers_buf_north_west`` went
from (107.5, 143.3) to (67.2, 145.8), and the other three 18 to 34 um. There
it drove one pin, 3 fF, and took 25 to 29 ps at SS on every register of its
quadrant. The stage now takes it out once the tree is built and hangs the
tree's root buffer on the tap, whose wire already ran to it. The latest
sinks are then behind the large clock gates.

A far leaf. The six ``held_id`` registers stand at (5, 151) um, 128 um west
of the branch of ``u_held_gate`` that took them, whose other leaves lie
within 40 um of it. Their leaf stage took 63 ps, and the far wire loaded the
branch of six other leaves. A leaf more than 100 um from its branch's place
now gets a branch of its own halfway between the gate and the leaf; two
leaves qualify (``held_id`` and four registers of the way 6 capture gate).
The next-furthest leaf stood 102 um from its branch, and most stand 80 to
95 um, because each branch stands halfway to its leaves' middle.

A split of every leaf over 16 registers (the way 15 capture gate had one of
30) read 4 ps better on placement parasitics but 4 ps worse at global
route, and it took the gated trees from 283 to 418 leaf buffers and from 64
to 81 branches; it was dropped.

The clock layers. The platform sets no clock layers in the flow, so a probe
routed the tree stage's database with and without ``set_routing_layers
-clock M4-M7``. Both gave the same arrivals to 0.1 ps: the database carries
M4 to M7 for clock nets from the floorplan stage.

The response registers. With the tree above, the worst register path of
the way select, ``way_hit[13]`` to ``core_rsp_data[2]``, was launched at
297.8 ps and captured at 250.2 ps at SS on placement parasitics (5% OCV
each way), 48 ps against it, where release 1.0 had 66 ps. The balance now
also delays the leaves of the 128 response registers behind ``u_rsp_gate``
while they arrive before the latest ``way_hit`` leaf (307.7 ps): 11 delay
buffers in two rounds. The worst such path was then launched at 299.3 ps
and captured at 263.0 ps, 36 ps against it with both OCV derates, of which
about 8 ps are nominal. Insertion and skew did not change, and the hold of
the response registers' scan inputs stayed at +15.2 ps at FF (the margin
that the stage repairs to).

The kept tree stage reads 336.3 ps insertion and 59.1 ps skew at SS (251.3
and 50.1 ps at FF) on placement parasitics (``check_clock.tcl`` on
``4_cts.odb``), with 23 delay buffers on early leaves, where run
``spare_islands`` had 52.

Routed, in run ``release_1_1`` (commit 1ae74e2, whose tree stage is byte for
byte this run's kept one), the clock script read 315.6 ps of insertion and
58.9 ps of skew at SS (235.0 and 50.6 ps at FF) on the extracted layout,
against 360.4 and 74.6 ps in run ``spare_islands``.
