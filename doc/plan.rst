Panaro-L1D plan
===============

Panaro-L1D is the level-1 data cache of one server core, in ASAP7 at
900 MHz. It holds 64 KB in 16 ways of 64 sets with 64-byte lines, and serves
one 16-byte load per cycle or one store every two cycles. Load-to-use latency
is 4 cycles. The chip has 96 cores, each with its own copy of the block.

Each line tag holds an 8-bit pointer into a 256-entry, 4-way page-number
cache (PN cache) instead of a 40-bit physical page number. The scheme is
described in "Don't use the page number, but a pointer to it" (section 3,
Indirect-tagged caches). The tag check then compares 8-bit pointers rather
than page numbers, which shortens the compare, as argued in "Cache Design
with Path Balancing Table, Skewing and Indirect Tags" (section 2.3, Cache with
PBT, skewing and indirect-tags).

The block is built flat as one level, ``panaro_l1d``, because its one-cycle
hold loop reaches all 23 data and tag macros. What you see at the ports and
registers is specified in the interface specification.

Addresses and organization
--------------------------

The set index lies inside the 4 KB page offset, so the virtual and physical
index agree and the arrays are read before translation ends.

======================  ==========================  ==========================================
Field                   Bits                        Use
======================  ==========================  ==========================================
Virtual address         VA[47:0]                    from the core
Virtual page number     VA[47:12]                   DTLB match
Set index               VA[11:6]                    64 sets
Chunk                   VA[5:4]                     16-byte chunk, one data macro row
Byte                    VA[3:0]                     load alignment and store merge
Physical page number    PA[51:12]                   40 bits, kept only in the PN cache
Pointer                 {PN set[5:0], PN way[1:0]}  8 bits, in every tag and DTLB entry
======================  ==========================  ==========================================

A page maps to exactly one line in each set, so a page has at most 64
resident lines and a set holds at most one line of a given page. The PN set
of a page is PPN[5:0] XOR PPN[11:6].

Associativity is set by the parameter ``WAYS`` (12 to 16, default 16). At 12
ways the cache holds 48 KB in 18 macros with the same throughput.

Memories
--------

Every macro sits behind a wrapper. The macros have no write mask, so every
store merges into a chunk that was read, and every tag or PN update writes a
whole row.

====================  ================  =====  ==============  ==========================================
Instance              Macro             Count  Size (um)       Row contents
====================  ================  =====  ==============  ==========================================
``u_data_way[w]``     fakeram_256x128   16     16.72 x 84      {set, chunk}: one 16-byte chunk of way w
``u_tag_bank[k]``     fakeram7_64x28    7      14.63 x 6       one slice of the 176-bit tag row of a set
``u_pn_array``        fakeram7_64x256   1      33.25 x 46.8    four 64-bit PN entries of one PN set
====================  ================  =====  ==============  ==========================================

Way w holds {parity, state[1:0], pointer[7:0]} at bits 11w+10 to 11w of the
tag row, so 16 ways need 176 bits and ceil(176 / 28) = 7 tag banks. A PN
entry holds {parity, valid, count[6:0], ppn[39:0]} and spare bits. The
pseudo-LRU trees (15 bits for each set at 16 ways) and the DTLB are
flip-flops.

The macro area is:

=====================  ===========================  ============
Macro                  Area                         um2
=====================  ===========================  ============
fakeram_256x128        16 x 16.72 x 84              22,472
fakeram7_64x28         7 x 14.63 x 6                614
fakeram7_64x256        1 x 33.25 x 46.8             1,556
Total                                               24,642
=====================  ===========================  ============

The kit ships the two fakeram7 macros without a simulation model, so the
project writes the models for all three. Every macro has a typical timing
view only. Their timing is derated by 10%, and every figure below that rests
on these views is marked as an estimate.

Pipeline
--------

========  =====  ==================================================================
Stage     Cycle  Work
========  =====  ==================================================================
P0        t      request at the west pins, captured into the P1 register
P1        t+1    array owner select and DTLB match, macros clocked at the end
P2        t+2    macro outputs, pointer compare into ``way_hit``, way chunks
                 captured beside their macros
P3        t+3    hold decision, way select, load alignment, store merge
P4        t+4    response from registers at the west pins
========  =====  ==================================================================

Every request presented in cycle t gets exactly one outcome in cycle t+4
(``done``, ``replay`` or ``miss``). The outcomes, the replay rule and the
order of accesses to one address are specified in the interface
specification (sections Outcomes, The replay rule and Accesses to one
address).

A store reads its chunk and tag row at P1, merges at P3 and writes the hit way
in the next cycle. That cycle is the P1 slot of the request presented three
cycles after the store, which is replayed, so the core sustains one store
every two cycles by leaving that slot free. At P3 every access takes, by set,
chunk and way, the data of the store being written and of the store written
one cycle earlier. A store takes the tag row of the last two store writes to
its set in place of the row that it read.

The hold loop
~~~~~~~~~~~~~

An access is held at P3 on a way miss, a DTLB miss, a store to a line in S, or
a collision with a fill in progress. The held access is presented again to
every data and tag macro at once, ahead of background work and new requests,
and in every following cycle until a read of it completes. Only a store write
from the previous cycle can delay it, by one cycle. One access is held at a
time, so the cache is blocking.

The hold loop runs from the ``way_hit`` register through the hold decision
and the address select to the address, chip-enable and write-enable pins of
all 23 data and tag macros. It is one cycle and has no multicycle exception,
because the core replays on a fixed cycle and cannot wait. A separate copy of
the ``way_hit`` register feeds only the hold term, to keep the way-select
fanout off the loop. The loop sets the clock plan, the place of the hold logic
in the floorplan and the margin kept for the ECO.

Array ownership
~~~~~~~~~~~~~~~

The 24 macros are one shared resource with one owner in each cycle. From the
highest rank down, the owners are the store write, the held access in its
first presentation, background work (fill beats, write-back reads, snoops, PN
lookups, the page walk and the flush), later reads of the held access, and
the new request at P1. A new request that loses is replayed. The store write
goes ahead of the held access because the store has already reported
``done`` and has no buffer to wait in, so a held access presented in the
cycle after a store reaches the macros one cycle late. From the first beat of
its fill until the held access completes, no other background work starts,
so a snoop can not take the line before the held store has written it. The
ready outputs of the ``l2_`` and ``tlb_`` channels come from registers.
Background work on a set replays every store to that set at P1 to P3, from
the read of the tag row to its write.

Units
-----

=====================  ============================================================  =================
Module                 Function                                                      Cells (estimate)
=====================  ============================================================  =================
``panaro_l1d``         top, macro instances, pipeline registers P1 to P4             3,000
``l1d_array_ctrl``     owner select, hold term, macro address and enable drivers,    2,000
                       fill tracker
``l1d_dtlb``           32-entry fully associative VPN match, pointer read, refill,   5,000
                       shootdown
``l1d_tag_check``      pointer compare, state and parity check, tag row update       1,500
``l1d_way_select``     per-way capture registers, way select, load alignment         6,000
``l1d_store_merge``    store alignment, byte merge, store write register and its     2,000
                       two-entry bypass
``l1d_plru``           pseudo-LRU trees, victim choice with invalid ways first       2,500
``l1d_pn_cache``       PN lookup and allocation, resident-line counts, page walk,    3,000
                       DTLB shootdown on eviction
``l1d_l2_port``        miss request, fill, write-back and snoop channels             3,000
``l1d_tlb_port``       DTLB miss request, refill and shootdown channels              500
``l1d_reg_port``       request/acknowledge crossing, control, status and counters    1,500
=====================  ============================================================  =================

These add up to about 30,000 cells before scan and repair. The first plan
was about 48,000 placed cells, with ``WAYS`` to be set from the count at the
first synthesis. That synthesis gave 33,058 cells (30,511 without buffers
and ties, 8,125 flip-flops), and the first placement 36,366 cells with taps
and fill aside. The DTLB came out near 7,700 cells, above its estimate,
because each of its three 36-bit compare ports costs about 1,700. Since 16
ways is the largest size allowed and still stays below 48,000, ``WAYS`` stays
at 16 and the planned size is corrected to about 36,000 placed cells before
the clock tree and timing repair. Nothing is added to reach a size. The other wrappers
are ``l1d_sram_data``, ``l1d_sram_tag``, ``l1d_sram_pn``, ``l1d_clock_gate``
(ICGx1, test enable on ``scan_en``) and ``l1d_sync`` (two flip-flops).

Page-number cache policy
------------------------

A DTLB refill looks its page up in the PN cache. On a miss the PN cache
allocates an invalid entry first, then an entry whose resident-line count is
zero, and only then a non-empty entry. This is the replacement policy of "Don't
use the page number, but a pointer to it" (section 3.5, Page invalidations),
which makes the costly eviction of a non-empty page rare. Snoops and
write-back addresses also go through the PN cache, as in its section 3.8
(PN-cache accesses).

Before an entry is reused, every DTLB entry that holds its pointer is shot
down. Reusing a non-empty entry walks all 64 sets, invalidates the page's line
in each, and writes back the dirty ones. The walk reads one set a cycle: 64
cycles, plus at most 3 for each line found in E or S and 5 for each line in
M; a line in M waits while the write-back buffer still sends the burst before
it, so a page with a line in M in every set takes 700 cycles. A count rises
only when a way is allocated to a new line of its page, never on an upgrade,
and falls when a line is replaced, snooped away or flushed. A walked entry
starts again at zero. A count can never exceed 64, which an assertion checks. Clean lines are dropped without a message.

Floorplan
---------

Core size
~~~~~~~~~

The starting utilization is 50%, counting macros and standard cells. With
24,642 um2 of macros and about 6,000 um2 of cells (48,000 cells at about
0.125 um2 each), the core needs about 61,300 um2. The core is planned at
262 by 233 um (61,046 um2, aspect ratio 1.12).

The height follows from the macro rows. Two rows of data macros 84 um high
leave a center band of 65 um, which holds the column of seven tag banks (42 um)
and the PN macro (46.8 um). Across, each mirrored pair of data macros with its
pin channel takes 16.72 + 14 + 16.72 = 47.4 um, so four pairs take 190 um. The
remaining 72 um hold the west band, the south corridor and the macro halos.
The outline is refined at the first synthesis with the macros counted, kept
between aspect ratios 1.0 and 1.3, and fixed at RTL freeze.

Placement
~~~~~~~~~

::

                                            262 um
         +--------+-------------------------------------------------------+ clk
         |        |  [W8 |c| W9]  [W10|c|W11]    [W12|c|W13]  [W14|c|W15] | north row, 84 um
         |        |   R180   MX    R180   MX      R180   MX    R180   MX  |
         |        |       T            T              T            T      |
         | west   |-------------------------------------------------------|
   core_ | band   | DTLB   hold, address    tags   select   PN  L2        | center band, 65 um
         |        |                 root at the die center                | l2_
         |        |-------------------------------------------------------|
         |        |       T            T              T            T      |
         |        |    MY    R0     MY    R0  ||   MY    R0     MY    R0  |
         |        |  [W0 |c| W1]  [W2 |c| W3] || [W4 |c| W5]  [W6 |c| W7] | south row, 84 um
         +--------+---------------------------||--------------------------+
                                      tlb_, reg_, scan_

   W  data way macro        c  pin channel of a pair (about 14 um)
   T  clock tap             || corridor to the south pins

The data macros stand in two rows of eight, flush with the north and south
core edges. Their pins are all on one side edge, so they are placed in
mirrored pairs (R180 beside MX in the north row, MY beside R0 in the south
row) that face a shared pin channel of about 14 um. Each channel holds the
capture registers of its two ways beside their ``rd_out`` pins and the
drivers of ``wd_in``. The orientations put the address, enable and clock pins
of every data macro at the end of the channel that meets the center band.

The center band holds the DTLB, the hold logic and address drivers, the seven
tag banks in one column, and the way select. The hold logic sits in the middle
of the band, so the broadcast to the 23 macros is as short as the rows allow.
The PN macro sits at the east end of the band beside the L2 logic, because
snoops and write-back addresses use it. The west band holds the request and
response registers. A corridor through the middle of the south row carries
the ``tlb_``, ``reg_`` and ``scan_`` signals to the band. Placement density
near the hold logic is kept low, to leave free sites for the ECO's cells.

Spare cells
~~~~~~~~~~~

The base carries islands of spare cells, so that a change approved after the
base layers are committed, as the fill-order change may be, can be made in
metal alone. The islands are sized from the changes that the block can expect.
The fill-order change needs one flip-flop and eleven gates on the hold term
beside the hold logic. Mapped onto the gates below, it takes one flip-flop,
two inverters, six XOR2, three NOR2, two NAND2 and two OA21. A change of like
size in any other unit (tag check and way select, store merge, page-number
cache and its walk, L2 port, DTLB, register port) is taken to need about a
dozen two-input gates, a flip-flop, and an inverter or buffer to drive a
longer net.

Each island holds the cells below, all LVT, since a change on the hold loop
needs their speed, in two rows about 4 um wide. Every input is tied to the
island's tie cell and every output is left open. The gates are marked not to
be touched, so that repair, resizing and buffering leave them as placed.

==========  =====  ============================================
Cell        Count  Use
==========  =====  ============================================
SDFHx1      1      a register, on a clock leaf and in a chain
XOR2x1      2      compares and parity
NAND2x1     2      any function, with NOR2 and the inverters
NOR2x1      2
AOI22x1     1      two-way select
OA21x2      1      a term joined to an existing net
INVx2       2      polarity
BUFx4f      1      a longer net
TIELOx1     1      ties every input of the island
==========  =====  ============================================

The islands stand on a grid of 30 um over every region of standard-cell rows
(the side bands, the center band, the pin channels and the corridors), and of
15 um in two denser regions: beside the hold logic (the north half of the
center band, from 40 um west to 15 um east of the tag column) and beside the
response registers (the band's west end, up to the middle of the second pin
channel). An anchor on a macro or within 3 um of one is dropped. That gives
79 islands, 19 of them dense. With the flip-flop only in the 33 islands of
the center band (below), they hold 981 cells and 108.8 um2 of cell area,
1.6% of the routed cell area. ``flow/spare_islands.tcl`` computes the anchors from
the macros by query, and ``flow/spare_place.tcl`` places each island in the
nearest two free rows to its anchor, fixed, before global placement. The
cells are named ``spare_<island>_<kind>_<index>``.

A grid of 30 um leaves every point within 30 um of an anchor (15 um across
and 15 um along), and an island may stand up to 6 um from its anchor, so the
reach from any logic cell to its nearest island is at most 36 um, and 21 um
in the dense regions. The floorplan check measures it. A wire of 36 um at
about 0.15 fF/um adds 5.4 fF, which an x1 gate drives in about 27 ps at SS
(5 ps/fF in the SS view), plus about 4 ps of wire delay. A spare gate one
reach away from its driver therefore costs about 31 ps, and 18 ps in the
dense regions. The fill-order change has four gate levels on the loop, whose
spares in the dense islands lie within one reach of each other, so its wires
cost about 40 to 70 ps on top of its gates. That fits in the 100 ps that the
base keeps on the hold loop.

Only the islands of the center band hold the flip-flop. Outside the band the
registers are the capture registers behind their way's clock gate, and the
nearest ungated clock leaf lies up to 115 um away, so a flip-flop there would
need clock wiring of its own. The spare flip-flops are stitched into the scan
chains with the other registers, so that the change needs no scan wiring and
the chains test them too. The tree builder does not see them: they are taken
off ``clk`` before the tree is built and, once it stands, each joins the
nearest ungated register leaf as one more sink. They are left out when the
leaves are balanced, so that they neither set the latest arrival nor get
delay buffers. The spare flip-flops are not marked to be left untouched,
because the tree builder, the chain stitching and the hold repair stop on
such a flip-flop, so the floorplan check holds them to their cell instead.

Pins
~~~~

=============================  =====  ====  ===================================
Prefix                         Edge   Pins  Place
=============================  =====  ====  ===================================
``core_``                      west   328   along the west band
``l2_``                        east   413   along the east edge
``tlb_``, ``reg_``, ``scan_``  south  225   at the mouth of the corridor
``clk``                        north  1     at the northeast corner
=============================  =====  ====  ===================================

Signals are routed on M1 to M7. M8 and M9 carry power only.

Clock plan
----------

The core's clock spine reaches the block only at its northeast corner. The
farthest sinks, in the southwest data pair, lie about 500 um of wire away, so
an ordinary tree from the pin gives about 410 to 455 ps of insertion with RVT
cells (estimate). The tree is therefore built in three parts.

#. A trunk on M7 and M6, at double width and spacing, runs from the pin to a
   root at the center of the die (about 250 um), with a repeater about every
   120 um.
#. A balanced spine along the center band feeds four taps, one at the mouth
   of each column of pin channels. The quadrant centers of an H-tree would
   fall inside the macro rows, which is why the taps are at the channels.
#. Below each tap there are at most four levels of buffers, reaching the
   registers of both channels of the column and the band logic around it.

The macro clock pins are taken off the tree builder's macro tree and hung on
the leaf buffers of the register tree, so that each macro is clocked with the
registers around it. Clock buffers and gates use LVT, or SLVT where the
350 ps needs it, and are counted in the SLVT share (at most 28% of cells).

=============================  ===================  ======================
Part                           Stages               Insertion (estimate)
=============================  ===================  ======================
trunk, pin to root             3                    100 ps
spine, root to tap             2                    70 ps
below a tap                    4 at most            120 ps
leaf wires and slew                                 20 ps
Total                                               310 ps (limit 350 ps)
=============================  ===================  ======================

The estimate takes about 30 ps for each LVT stage with its wire at SS. Skew
is limited to 80 ps over all sinks, macro clock pins included. With the spine
matched to about 15 ps at the taps and each subtree balanced to about 30 ps,
the skew is expected near 45 ps (estimate). Registers on port paths must lie
within the sign-off window around their clock's mean arrival, which the
80 ps skew limit alone does not bound, so port registers are placed on leaves
near the mean.

The project's clock script measures insertion and skew over all sinks at
every corner and fails on either limit, because the sign-off clock figures
count only registers.

As built
~~~~~~~~

``flow/cts_prepare.tcl`` places the trunk before the tree builder runs: a
buffer at the pin, one repeater 120 um along the east side band and the root
at the die center (241 um of trunk). The trunk has a rule of three times the
minimum width and twice the spacing on M6 and M7, because the deck forbids a
width that is an even multiple of the minimum there. For the same rule the clock
pin is one M7 track wide (32 nm by 512 nm), centered on its track at x =
260.560 um, so that the router's wire continues it at its own width. The root drives two
taps for each quadrant at the mouth of the pin channel nearest the root. The
first tap feeds the quadrant's register tree and drivers for the small clock
gates, grouped by location. The second takes the 29 gates with more than 100
registers, which stand beside it. The spine stage of the plan is not built,
because a spine buffer added a level and came out later than the root
driving the eight taps over one net. Every clock cell is SLVT, since LVT
cells reached 528 ps.

The registers behind a large gate spread over up to 110 by 130 um, across
pin channels and the center band, so the script builds these trees itself.
The gate drives one buffer beside it, which feeds branch buffers, each placed
halfway between the gate and the middle of up to six leaves. A leaf buffer
stands at the middle of at most 16 registers within 20 um. A leaf more than
100 um from the place of its branch gets a branch of its own, halfway between
the gate and the leaf: the six ``held_id`` registers stand 128 um west of the
other leaves of their gate, and on a shared branch they were the latest sinks
of the tree at global route (346.2 ps at SS, 332.3 ps with the rule). The tree builder
makes the register trees below the taps and the trees behind the small gates
and on ``reg_clk``.

A small gate stands at the middle of its registers when the tree builder
runs, and the tree builder builds the gate's tree there. Where the registers
stand in the pin channels on both sides of a macro, that middle lies on the
macro, and the legalizer can put the gate and its tree into opposite
channels: the gate's clock then crosses the macro twice before the tree.
``flow/cts_finish.tcl`` therefore sets a gate that stands more than 10 um
from every load of its output beside the nearest load, holds it there while
the cells around it are legalized, and releases it.

==========================  =======  ===============  =================
Level                       Cell     Delay at SS      Arrival at SS
==========================  =======  ===============  =================
pin buffer                  BUFx16f  30 ps            30 ps
trunk repeater              BUFx16f  56 ps            86 ps
root                        BUFx16f  60 ps            146 ps
large-gate tap              BUFx16f  52 ps            197 ps
clock gate                  ICGx2    21 ps            218 ps
gate buffer                 BUFx16f  21 to 25 ps      240 to 244 ps
branch                      BUFx12f  20 to 43 ps      260 to 287 ps
leaf                        BUFx12f  19 to 53 ps      279 to 340 ps
==========================  =======  ===============  =================

Each delay counts the wire into the cell. The figures are estimates at the
clock tree stage of run ``cts_leaves``, on placement parasitics with clock
wires as M5. The small gates take a driver between the tap and the gate, and
two levels of the tree builder behind it.

The register trees run from the tap through the tree builder's root buffer
and one or two levels to the leaf. The tree builder needs a net of its own
for each quadrant, so ``flow/cts_prepare.tcl`` puts a buffer after the tap;
the tree builder moves that buffer to the root of the tree that it builds,
beside its own root buffer, where it drives a single pin. ``flow/cts_finish.tcl``
therefore takes it out once the tree is built and hangs the tree's root on
the tap. This saves 25 to 29 ps at SS on every register of the quadrant,
which were the latest sinks of the routed tree in run ``spare_islands``
(insertion 360.4 ps against the limit of 350 ps).

Each SRAM clock pin takes 25 fF and gets a buffer of its own beside the
macro edge that holds the pin, because a pin hung straight on a leaf arrived
up to 70 ps late. The buffers of the pins whose nearest register leaves share
an input net hang on a branch buffer that stands beside that net's driver and
is fed from the driver's input, so that the SRAM pins sit at the leaves' depth
without loading the branch. Hung on the branch net itself, the three tag
banks of the north-west quadrant sat 45 to 60 um off a net of 15 loads and
130 um; at global route its far end slewed at 153 ps and the pin of
``u_tag_bank[3]`` was the latest sink of the tree. Last, the script puts a
delay buffer ahead of the sinks of every leaf that arrives more than 60 ps
ahead of the latest sink, for up to three rounds. The leaves of the response
registers behind ``u_rsp_gate`` are delayed too while they arrive ahead of
the latest leaf of the ``way_hit`` registers, whose way select ends on them:
in release 1.0 the worst setup path of the block, ``way_hit[13]`` to
``core_rsp_data[3]``, was launched at 306 ps and captured at 240 ps. At the
clock tree stage this takes 11 delay buffers, and the response leaves then
arrive no earlier than the latest ``way_hit`` leaf (307.7 ps at SS), within
the 336.3 ps of the latest sink.

Power grid
----------

The grid carries the block's current from the bump pads down to the M1 and
M2 rails of the cells and the M4 supply pins of the macros. M8 and M9 carry
only power, so they form a dense mesh over the whole core. M5 to M7 are
shared with signal routing, so their straps are dense only over the tag
column, where the current is densest.

===========  ===============  ==========================  ===================================
Layer        Role             Width and pitch, each rail  Where
===========  ===============  ==========================  ===================================
M1, M2       rails            0.018 um, 0.54 um           standard-cell rows
M5           straps           0.12 um, 5.4 um             over the cells
M5           macro straps     0.12 um, 2.4 um             over the data and PN macros' M4 pins
M5           macro straps     0.12 um, 1.2 um             over each tag bank's M4 pins
M6           straps           0.288 um, 5.4 um            everywhere but the tag column
M6           straps           0.288 um, 2.7 um            over each tag bank
M7           straps           0.544 um, 10.8 um           everywhere but the tag column
M7           straps           0.544 um, 3.6 um            over each tag bank
M8           mesh             1.6 um, 5.4 um              whole core
M9           mesh             1.6 um, 5.4 um              whole core, under the bump pads
===========  ===============  ==========================  ===================================

The M8 and M9 straps stay 1.6 um wide, under the 1.805 um at which the
technology's minimum-cut rule asks for two cuts in every via, and 1.1 um
apart. The V6 cuts between M6 and M7 stand 0.34 by 0.08 um apart and the V8
cuts between M8 and M9 0.114 um apart, because the generator's default arrays
break the deck's V6 spacing and the layout check of the V8 cuts. The core
straps on M5 keep 1.0 um from the side edges of the macros and 0.5 um from
their top and bottom edges, so that they reach the rail of the first row
beside a macro.

Each via stack from an M2 rail to an M5 strap has an M3 pad 90 nm wide. The
generator draws it 34 nm tall, so that its east and west edges, which face
the signal wires on the next M3 tracks, are 36 nm long or less, and the
design rule manual (section 3.12, M3.S.2) then asks 25 nm to a longer edge,
where the router keeps 18 nm. ``flow/pdn_pads.tcl`` draws each such pad
38 nm tall on its rail's net after the generator has run, so that the
18 nm of M3.S.1 holds for those edges.

Bumps
~~~~~

Each rail is fed by bump pads of 16 um on a 50 um pitch. The pads stand in
columns 50 um apart, and within a column VDD and VSS alternate every 25 um.
The array is aligned with the tag column, so that one column of pads runs
over it with a VDD pad over its lower half and a VSS pad over its upper half.
That gives 25 pads for each rail over the core. A pad feeds every M9 strap of
its rail beneath it (two or three) along its whole 16 um, at points one
strap width apart. ``scripts/bump_sources.tcl`` writes these feed points for
the IR analysis (``make power-sources``).

Current
~~~~~~~

The specification gives the macro power for the IR analysis:

==================  =====  ==============  ==========
Macro               Count  Power for IR    Total
==================  =====  ==============  ==========
fakeram_256x128     16     2.0 mW          32.0 mW
fakeram7_64x28      7      0.4 mW          2.8 mW
fakeram7_64x256     1      1.5 mW          1.5 mW
Total                                      36.3 mW
==================  =====  ==============  ==========

The sign-off IR check instead takes each macro's power from its Liberty view,
which gives every macro about 2.56 mW whatever its size (3.7 mA at the 0.7 V
of the typical corner). The 24 macros then draw 97.9 mW, and the block
109.3 mW with the cells on the testbench's sustained workload (run
``route_first``). The seven tag banks draw 25.6 mA on about 700 um2, a
sixth of the block's current, where the specification's figures give them
4 mA. The grid is sized for the check's figures, which rest on the
typical-only SRAM views and are estimates.

Drop budget
~~~~~~~~~~~

The limit is 2% of the 0.7 V supply, 14 mV on each rail. It is shared along
the path to the worst load, a tag bank, as in the table below. The two
right-hand columns give the largest drop across one element of each part (one
via, or one strap segment between two vias) at tag bank 4 on VDD, from the
currents of the check's report and each element's resistance (the check's 0.38
to 0.46 ohm a square on M5 to M9, 11.8 ohm a cut on V4 and V5, 8.2 ohm on V6).
The mesh row is the mean drop of the cells beside the column. The elements lie
on different branches, so the parts do not add up exactly to the total.

=====================================  ========  ================  ================
Part of the path                       Budget    ``route_first``   ``ir_grid``
=====================================  ========  ================  ================
bump pads, M9 and M8 mesh              5.0 mV    14.1 mV           2.2 mV
M7 from M8 down to M6                  1.5 mV    5.5 mV            0.7 mV
M6 and its V6 vias                     2.0 mV    8.9 mV            1.9 mV
V5 vias and M5 macro straps            3.5 mV    7.4 mV            4.0 mV
V4 vias and the macro's M4 pins        1.5 mV    4.7 mV            2.3 mV
margin                                 0.5 mV
Total at the tag bank                  14.0 mV   33.3 mV           8.0 mV
=====================================  ========  ================  ================

The V5 vias and the V4 vias with the macro pins exceed their shares by 0.5
and 0.8 mV, which the mesh covers with 2.8 mV to spare. The V5 vias are the
largest single share left. Each joins a 0.12 um macro strap to an M6 strap
with two cuts (5.9 ohm), and the busiest carries 0.56 mA, so wider macro
straps over the tag banks, with more cuts in each via, are the next gain if
the drop must fall.

Results
~~~~~~~

The figures come from the sign-off IR check. Run ``ir_grid`` is the routed
database of ``route_first`` with its grid replaced by this one, so both
carry the same cells, wiring and power (see the run record).

================  ================  ================  ======================================
Run               VDD               VSS               Worst point
================  ================  ================  ======================================
``route_first``   33.3 mV (4.76%)   34.6 mV (4.95%)   tag banks 4 (VDD) and 3 (VSS)
``ir_grid``       8.0 mV (1.15%)    6.8 mV (0.97%)    tag bank 4 (VDD), a clock buffer
                                                      beside the tag column (VSS)
================  ================  ================  ======================================

.. image:: images/panaro_l1d_drop_grid.png

*Drop on VDD (left) and VSS (right) in run* ``ir_grid``, *worst pin of each
2 um bin, white at no drop, yellow at 7 mV, red at the 14 mV limit and black
at 28 mV. Grey areas hold no cell pin, and each macro's supply node is drawn
as a small square.*

Timing budgets at SS with OCV
-----------------------------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
The clock period is 1,111 ps and the setup uncertainty 33 ps. The hold loop
ends at macro pins and has the following time available:

===========================================================  =========
Term                                                         ps
===========================================================  =========
clock period                                                 1,111
setup uncertainty                                            -33
macro address and enable setup (estimate)                    -50
clock skew limit                                             -80
clock OCV, 5% late and 5% early on about 200 ps of tree      -20
below the root
Available                                                    928
===========================================================  =========

A path between registers has 978 ps after uncertainty, skew and clock OCV,
less the setup of the capturing register.

==========================================================  ==========  ==========================
Path                                                        Available   Estimate
==========================================================  ==========  ==========================
hold loop: ``way_hit`` copy, hold term, address select,     928 ps      580 ps, with at least
broadcast to 23 macros                                                  100 ps kept for the ECO
P2: tag macro (218 ps with the 10% derate), pointer         978 ps      450 ps
compare, ``way_hit`` register
P3: capture registers, 16-way select, alignment, P4         978 ps      800 ps
register
==========================================================  ==========  ==========================

The figures for the hold loop and P2 rest on the typical-only macro views and
are estimates. Most of the loop's 580 ps is the broadcast from the center band
to the macro address pins across about 190 um. The ECO adds a set compare
beside the hold term, so the base must keep at least 100 ps of slack on the
loop at placement and after routing. The project's hold-loop report measures
it.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers. The
time left inside is the period less the outside delay and the setup
uncertainty.

===========  =====  ===========  =====================  ==================
Prefix       Edge   Clock        Outside (in, out)      Inside (in, out)
===========  =====  ===========  =====================  ==================
``core_``    west   ``clk``      445 ps, 500 ps         633 ps, 578 ps
``l2_``      east   ``clk``      610 ps, 610 ps         468 ps, 468 ps
``tlb_``     south  ``clk``      500 ps, 500 ps         578 ps, 578 ps
``reg_``     south  ``reg_clk``  5 ns, 5 ns             4.97 ns, 4.97 ns
``scan_``    south  either       5 ns, 5 ns (shift)     4.97 ns, 4.97 ns
===========  =====  ===========  =====================  ==================

Every output is driven from a flip-flop, and the request and channel inputs
are registered near their edge, so each port path is one register and its
wire.

1 GHz grade
-----------

The 1 GHz grade is a second implementation of the block that drops into the
place of the 900 MHz block. It keeps the frozen RTL and the ECO patch, the
outline, the ports with their pin shapes and order, every macro at its place
and the M8 and M9 supply mesh. Only the standard-cell implementation is done
again: synthesis settings, placement, cell sizes and threshold voltages, the
clock tree below the taps, repair, and routing on M1 to M7. ``clk`` runs at
1.0 ns in ``func``, and each neighbor keeps the share of the cycle that the
900 MHz grade gives it, scaled from 1,111 ps to 1,000 ps and rounded up to
the picosecond.
Every other target is that of the 900 MHz grade.

The budgets are derived from the routed base of run ``release_1_1b`` at SS
with 5% OCV. Timed at 1.0 ns with nothing changed, a path between registers
loses 111 ps of slack and a port path 111 ps less the cut in its outside
delay, and 639 endpoints fail, 267 of them by more than 50 ps (about
-27.3 ns in all). Every figure with an SRAM on its path rests on the
typical-only views and is an estimate.

A path between registers has 867 ps after uncertainty, the 80 ps skew limit
and clock OCV, less the setup of the capturing register. The hold loop has
the following time:

=======================================================  =====
Term                                                     ps
=======================================================  =====
clock period                                             1,000
setup uncertainty                                        -33
macro address and enable setup (estimate)                -50
clock skew limit                                         -80
clock OCV, 5% late and 5% early on about 200 ps of tree  -20
below the root
Available                                                817
=======================================================  =====

Measured paths are set against the time that they have with their own clock
arrivals. That is the period less the uncertainty, the setup and the lead of
the launch clock over the capture clock, plus the pessimism removed on the
shared tree. The measured delay, from the launching clock pin to the
endpoint, is the same at both periods.

===================================================  =========  ========  ======================
Path, worst endpoint                                 Available  Measured  To be found
===================================================  =========  ========  ======================
way select, ``way_hit[15]`` to ``core_rsp_data[3]``  928 ps     1,031 ps  103 ps
tag macro to ``way_hit[3]`` (estimate)               931 ps     694 ps    none, 237 ps spare
tag macro to ``hold_pre`` (estimate)                 947 ps     880 ps    none, 67 ps spare
data macro to its capture register (estimate)        934 ps     338 ps    none, 596 ps spare
hold loop, ``way_hit_hold[15]`` to an address pin    867 ps     709 ps    none, 159 ps spare, of
of ``u_data_way[7]`` (estimate)                                           which 100 ps are kept
                                                                          for the ECO
===================================================  =========  ========  ======================

The way select path takes 62 ps in the ``way_hit`` register, 222 ps through
the four buffers of its fanout, 189 ps in the five gates of the select term,
239 ps on the select net and 319 ps in the load alignment. Its launch clock
arrives at 279.2 ps and its capture clock at 245.6 ps, and 16.0 ps of the
33.6 ps lost come back as pessimism. The select net is driven by one BUFx6f
(``place12534``) with 84 loads in 16.5 by 20 um and 58.7 fF, 26.8 fF of it
wire. Its far pins ramp at 214 ps, so the worst OA211x2 takes 124.7 ps after
68.8 ps of wire, where the same cell takes 57 ps later on the path. An SRAM
output takes 218 ps in the macro views and 239.8 ps with the 10% derate. The
hold loop takes 75 ps in the ``way_hit_hold`` register, 420 ps in the hold
decision and address select and 213 ps in the broadcast. The SRAM clock pins
arrive at 256.7 to 282.1 ps and the ``way_hit_hold`` registers at 292.3 to
296.5 ps (latest arrivals), and on the worst loop path the SRAM clock pin is
reached 65.6 ps ahead of the launch clock.

The ports are held to these budgets, counted as in section Port budgets:

=========  =================  ================  ====================  ====================
Prefix     Outside (in, out)  Inside (in, out)  Slack at 1.111 ns     Slack at 1.0 ns
=========  =================  ================  ====================  ====================
``core_``  401 ps, 451 ps     566 ps, 516 ps    +349.9 ps, +322.9 ps  +282.9 ps, +260.9 ps
``l2_``    550 ps, 550 ps     417 ps, 417 ps    +32.1 ps, +108.5 ps   -18.9 ps, +57.5 ps
``tlb_``   451 ps, 451 ps     516 ps, 516 ps    +77.0 ps, +268.4 ps   +15.0 ps, +206.4 ps
``reg_``   5 ns, 5 ns         4.97 ns, 4.97 ns  +4.63 ns, +4.78 ns    the same
``scan_``  500 ps, 500 ps     467 ps, 467 ps    +163.8 ps, +120.3 ps  +108.8 ps, +65.3 ps
=========  =================  ================  ====================  ====================

The ``scan_`` row is the functional mode. In ``shift`` the scan ports keep
5 ns of the 10 ns clock. The failing ``l2_`` input is ``l2_wb_ready``, which
reaches the clock gates of the write-back buffer through three buffers.

These paths between registers fail as well:

===========================================================  ========  =========
Path, worst endpoint                                         1.111 ns  1.0 ns
===========================================================  ========  =========
load alignment, ``p3_size[1]`` to ``core_rsp_data[108]``     +17.1 ps  -93.9 ps
page walk, ``pn_row_q[126]`` to ``bg_row[10]``               +24.8 ps  -86.2 ps
PN lock set to the data macro address pins (estimate)        +35.2 ps  -75.8 ps
PN lock set to the register-port counter gates               +21.6 ps  -89.4 ps
PN lock set to the store write gate                          +69.1 ps  -41.9 ps
``way_hit`` to the store data register                       +73.4 ps  -37.6 ps
DTLB, ``held_vpn[34]`` to the clock gate of an entry         +30.6 ps  -80.4 ps
``held_state[2]`` to ``p2_pointer[6]``                       +25.0 ps  -86.0 ps
core reset, ``rst_q`` to the register-port counter gates     +10.9 ps  -100.1 ps
core reset, ``rst_q`` to the tag macro data pins (estimate)  +42.3 ps  -68.7 ps
``way_hit`` to the write-back buffer                         +79.9 ps  -31.1 ps
===========================================================  ========  =========

Fixes
~~~~~

Each fix is made at the cause that the reports show. The gains are
estimates from the SS Liberty tables and the measured loads, and the grade's
own runs confirm or correct them (see the runs table).

#. Every stage from synthesis on runs at 1.0 ns, so that repair after the
   tree, at global route and after routing sizes, buffers, clones and swaps
   threshold voltages against the grade's own period. This is the fix that
   reaches every failing path above. On the first trial the repair after the
   tree took the worst path from -118.8 ps to 0 with 91 resized cells, 62 of
   them threshold-voltage swaps.
#. Clock gate enables are captured early. A large gate hangs beside its
   tap, so its clock pin arrives 60 to 120 ps ahead of the registers, and a
   path into its enable loses that lead. This is the common cause of the
   failing enable paths of the DTLB, the store write and the write-back
   buffer. The repair treats them like any other endpoint, and the gates
   stay where the clock plan puts them.
#. Input port buffers are held at their pins. Each input is driven from
   outside by a BUFx2, and on the first trial the placer pulled the buffer of
   ``l2_wb_ready`` 130 um inside, so that the BUFx2 drove the whole wire
   (121 ps at SS). At its pin the port buffer drives that wire, and the
   repair buffers it toward the loads.
#. Capture leaves are delayed where they work against a path. A leaf that
   captures a path within 40 ps of failing, and arrives ahead of that path's
   launch leaf, gets one delay buffer (about 20 ps at SS), provided that the
   paths that its registers launch keep that margin plus the buffer, and
   that the leaf stays no later than the latest sink. The insertion delay and
   the skew over all sinks therefore do not grow, and the balance rule of the
   clock plan, which delays leaves more than 60 ps early, is kept. Launch
   leaves are never moved earlier. The page walk of the first trial was
   launched 57 ps after it was captured.
#. The spare cells are SLVT. The grade places the same 79 islands from the
   same script, with the same padding around the hold loop, but the
   fill-order change adds its set compare on the loop at 1.0 ns, where the
   loop keeps about 111 ps less than at 900 MHz. SLVT spares take about 0.63
   times the delay of RVT cells, and their threshold voltage cannot change
   once the base is frozen.
#. The pins are those of the 900 MHz base, rectangle for rectangle. The
   stock pin placer places pins for the netlist that it sees, inside the
   edge regions of the pin plan; for the grade's netlist it placed 893 of
   the 967 signal pins elsewhere in run ``release_1_2``. The placement stage
   now puts every signal pin back from a file written from the 900 MHz
   base's placed database, before global placement, and the floorplan check
   compares every pin with that base.
#. Leaves are balanced to 45 ps, not 60 ps. In run ``release_1_2`` the
   leaves spanned 59.6 ps at the tree stage and the sinks 87.0 ps at SS once
   routed, 27 ps wider, from a spare flip-flop on an ungated leaf to a gated
   PLRU set; the 900 MHz grade narrowed from 64.5 to 58.9 ps on the same
   stages. With 45 ps, the same growth keeps the skew within 80 ps. The
   insertion delay at SS, 349.0 ps against 350 ps in that run, is not
   lowered by it and has no margin.
#. A clock net whose routed wire makes a sink late is split after routing.
   With the 45 ps goal the leaves spanned 46.2 ps at the tree stage, but in
   run ``grade_1ghz_2`` the routed sinks spanned 114.6 ps at SS, from one
   sink: the branch net ``clk_branch_25_0`` reached a leaf 24 um east of its
   driver across the macro of data way 12 by running north to the macro's
   top edge and back down 71 um on M7, 83 ps of wire at SS against at most
   32 ps on the other branch nets of up to 97 um, and its sink came at 381.7 ps,
   45 ps after the next one. The tree stage estimates wires from placement
   and cannot see a route around a macro. Each round of the post-route
   stage therefore takes the sinks later than the clock limits less 10 ps
   (350 ps of insertion, or the earliest sink plus 80 ps) at SS and FF,
   traces each to the stage with the most wire delay on its way, and, over
   40 ps, moves that load to a second buffer of the driver's master placed
   at the load, by the same edit as the split of leaves over the slew limit.
   Only the grade turns it on; the 900 MHz tree kept 34 ps of insertion and
   21 ps of skew at SS once routed. In trial ``grade_1ghz_3`` it split that
   one net in the first round, and after that round's route the sinks
   spanned 66.3 ps at SS (263.3 to 329.6 ps) and 56.1 ps at FF.
#. The longest wire of a path that the post-route repair leaves failing is
   buffered. The repair's moves put no repeater on a net of one load, and in
   release check ``release_1_2c`` the page-number walk into
   ``u_pn_cache.line_index_q[1]`` stayed at -3.6 ps through three rounds,
   its last gate (an OA31x2, SLVT, the largest size) driving one D pin 85 um
   away through 50.5 ps of wire. After each round's repair, every endpoint
   still failing has its wire arc of most delay, if over 30 ps, buffered
   halfway, and sizing and hold repair run again. In trial ``grade_1ghz_4``
   one such round on that layout read +6.0 ps once routed. The 900 MHz
   grade's rounds leave no endpoint failing after the repair.

Buffer trees and cloned drivers placed by their loads, and a placement
region of lower density for the way select, are kept in reserve. They are
used only if the routed grade still misses after repair, because each
changes the placement of the whole center band.

The grade may spend up to 20% of its cells on SLVT, about 8,700 cells
against the 4,151 (9.6%) of release 1.1, and keeps 8 points of the 28% limit
in reserve for repair. At 1.0 ns with nothing changed, 7,033 cells drive a
failing path, 3,716 of them RVT, 1,532 LVT and 1,785 SLVT. In the TT Liberty
views the leakage without a state condition of INVx1 is 51 pW in RVT, 503 pW
in LVT and 5,104 pW in SLVT, that of NAND2x1 91, 853 and 8,539 pW, and that
of DFFHQNx1 230, 2,223 and 22,540 pW. SLVT therefore leaks about ten times
as much as LVT and about a hundred times as much as RVT. In run
``release_1_1b`` the standard cells leaked 0.16 mW at TT, 0.12 mW of it in
SLVT, and the macros 3.09 mW (estimate). An LVT cell at the release's
average of 2.2 nW leaks about 20 nW more as SLVT, so 4,500 more SLVT cells
add about 0.09 mW, while RVT cells moved to LVT add less than 0.01 mW. The
block's 3.25 mW of leakage rises to about 3.35 mW (estimate).

Modes and clocks
----------------

=============  ===========================  ===========  ===========  =============================
Clock          Source                       ``func``     ``shift``    Notes
=============  ===========================  ===========  ===========  =============================
``clk``        pin at the northeast corner  1.111 ns     10 ns        insertion 350 ps, skew 80 ps
``reg_clk``    south edge                   10 ns        10 ns        asynchronous to ``clk``
=============  ===========================  ===========  ===========  =============================

The clock uncertainty is 33 ps for setup and 10 ps for hold in both modes.
In ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 100 MHz.
Signals between the two clocks pass through ``l1d_sync`` and are bounded by a
maximum delay of at most 1 ns, the specification's limit for register-port
crossings.

Scan chains
-----------

Every flip-flop is a scan flip-flop on one of sixteen chains. The
``reg_clk`` flip-flops form chain 15, so that no chain crosses clocks, and
the ``clk`` flip-flops are shared out evenly over chains 0 to 14. The two
stages of a synchronizer stay next to each other in their order, so a chain
never ends on a first stage.

=========  ===========  ===========  =========================================
Chains     Clock        Length       Order
=========  ===========  ===========  =========================================
0 to 14    ``clk``      537 or 538   one region each, ends at the mean
15         ``reg_clk``  51           the register port, ends at the mean
=========  ===========  ===========  =========================================

The chains are stitched twice. At placement they follow a serpentine by
location, which gives the placer short scan wires. Once the clock tree is
built they are stitched again from the tree itself, because a scan input
whose predecessor sits on a later clock leaf sees the whole skew between the
two leaves as a hold miss at FF. The ``clk`` flip-flops are split into 15
regions of equal count by recursive bisection of their leaves' centers. In
each chain the flip-flops of one leaf (one clock net) follow each other by
nearest neighbor, and the leaves follow each other from the latest early
arrival at FF to the earliest, so that a chain crosses between leaves only
toward an earlier clock. No lockup latch is needed. The input and output
buffers of the ``scan_in`` and ``scan_out`` ports stay in place.

The first and the last flip-flop of a chain are on port paths, which the
sign-off holds to within 5% of the period of the mean clock arrival of such
registers at every corner. Each chain therefore starts and ends on the leaves
nearest its clock's mean late arrival at SS, and runs from its latest leaf to
its earliest in between. The two crossings at the ends go toward a later
clock, and the hold repair delays them. The restitched chains are traced and
shifted through every chain of the netlist by the project's scan shift
simulation.

Resets
------

All resets are synchronous and active low, because ASAP7 scan flip-flops have
no asynchronous reset.

``core_por_n`` resets everything on ``clk``, including the record of
outstanding L2 and DTLB requests and the write-back state. You assert it at
power-up together with ``core_rst_n``.

``core_rst_n`` alone discards the cache contents, dirty lines included, and
clears every tag and PN row in a 64-cycle sweep. Requests are replayed until
the sweep ends. Transfers already accepted on the ``l2_`` and ``tlb_``
channels still end cleanly, and replies to requests sent before the reset are
taken and dropped. ``reg_rst_n`` alone returns the register-port handshake to
idle. The exact behavior of each reset is given in the interface
specification (section Resets).

ECO revision
------------

After netlist freeze, the L2 moves to critical-chunk-first fills. Because that
change still awaits approval, both revisions are delivered. In the ECO
revision, an access whose set index matches a fill in progress is held until
the fill's last beat, instead of hitting chunks already written. The compare
applies to stores as well as loads, because the base's rule for stores under a
fill also assumes chunks in order. It adds a set-index compare and two
flip-flops to the hold term, about 30 gates on the loop itself.

============================  ==================================================
Item                          In the ECO revision
============================  ==================================================
RTL and tests                 changed by a patch in ``eco/`` applied to a copy
Netlist and layout            an ECO script on the routed base database
Macros, pins, power grid      frozen
Clock tree                    frozen, the new flip-flops join existing leaves
Scan                          the new flip-flops join existing chains
Cells                         at most 200 added and at most 400 moved; the
                              change uses spare cells and adds or moves none
Base layers                   frozen, the change is made in metal
============================  ==================================================

The base RTL and scripts stay as they are, so that make rebuilds the base
database. The ECO netlist is proved equivalent to the changed RTL and signed
off again at the same limits.

As built, the change needs one flip-flop, not two. The fill-active flag is
already registered at P2 for the base's collision rule, so the patch
registers it once more at P3 (``u_array_ctrl.p3_fill_active``) and compares
the access's set at P3 with the fill's set, which has its own register. A
match joins the hold term and sends the held access to the fill wait, so
every access that read the set of a fill in progress completes only with a
read after the last beat.

The held access leaves the fill wait only when the fill ends. The base lets it
go once the count of beats written passes its chunk, which tells nothing of
the chunks written once beats come in any order. Kept in the ECO revision, that
exit sends the held access back to the array between the beats, where it finds
the fill hold again and takes the array in three cycles out of four, so the
beat writes wait and the last beat comes two or three cycles late (the port
latencies measured 37 and 39 cycles against 34 in run ``release_1_1``).

The change is made in metal alone, on the spare cells of the base (see
Spare cells). ``flow/eco_apply.tcl`` maps the changed logic onto spares and
takes, for each gate, the nearest unused spare of its kind to the cells that
it connects: a spare flip-flop for ``p3_fill_active``, on its own clock leaf
and scan chain, with an inverter ahead of its D, six XOR2 for the set
compare, three NOR2 and two NAND2 for the fill hold with an inverter for the
fill-seen flag, and two OA21 that join the fill hold to ``hold_pre`` and
``collision``. Four spare buffers serve timing: two after the inverter ahead
of the new flip-flop, whose leaf arrives later than that of
``p2_fill_active`` (hold at FF read -17.6 ps without them), and one beside
each NAND2 to take its term to the OA21 of ``collision``, 40 um away, so that
the NAND2 drives only the hold loop's side (setup at SS read -8.1 ps with
each NAND2 driving both). The base leaves the fill wait through one gate
that reads ``fill_active``, the inverted top bit of the beat count and the
inverted compare with the held chunk. A spare inverter whose input stays on
its island's tie drives the last two high, so ``fill_active`` alone ends the
wait. That makes 21 spares. The other spares' inputs leave the island's tie
net, and only the nets whose pins changed are routed again. No cell is added, removed, moved
or resized, and the fill stays where it is, which
``signoff/panaro_l1d_eco.toml`` checks with ``base_layers`` in its
``[frozen]`` table, besides ports, pins, pin order, outline, clock tree and
the supply layers above M7.

Verification
------------

The testbench drives every port as the interface specification describes
and judges each outcome, load result, write-back, snoop answer and register
value against the reference model. The sign-off command runs it twelve
times, once for each run below, on the RTL and on the netlists, and measures
coverage and mutants on the same twelve runs. A run passes when it ends with
``BENCH PASS``.

======================================  ==================================================================
Run                                     What it covers
======================================  ==================================================================
``test=workload``                       warm-up, then a load every cycle and a store every two cycles for
                                        the three figures, then mixed traffic with a flush
``test=random`` (four seeds)            random loads and stores with misses, snoops, shootdowns and
                                        faults, with one mix weighted to stores, one to snoops and one to
                                        page-number evictions
``test=order``                          a store and a later access to one chunk at distances 1 to 4, held
                                        accesses followed by back-to-back requests, replay windows
``test=coherence``                      snoops and victim write-backs against store streams, two cores on
                                        one line, loads under a fill, stores to the set of a fill beside
                                        its beats, 200 rounds of read, upgrade and snoop
``test=translation,walk``               faults, page-number evictions and walks, reuse of an entry whose
                                        count a snoop brought to zero, shootdowns racing refills, then
                                        the walk's length with 1, 8 and 64 lines in E and in M against the
                                        interface's figure
``test=reset_core,reset_pulse``         core resets with transfers in flight, resets of two cycles and of
                                        one cycle at each cycle of a line miss, an access in the first
                                        cycle after the sweep, and a load and a store beside a snoop
                                        accepted in that cycle, then one-cycle resets around the
                                        write-back read of a snoop, a victim, a flush and a walk, each
                                        followed by write-backs of every kind, and around a DTLB miss
``test=reset_reg``                      register-port resets at each point of a read
``test=flush``                          flushes under traffic and a flush started during a flush
``test=replacement``                    the DTLB order and the pseudo-LRU victim in every set
======================================  ==================================================================

Mutants
~~~~~~~

A mutant that no run catches is answered with a better test, or shown to
change nothing at the ports. ``scripts/mutant_equiv/prove.sh`` does the
second by induction over the RTL. Its wrapper names the mutated term and the
helper invariants that make the proof inductive, and the script proves them
together from the state after a reset, with the macros cut out (their read
data free) and ``scan_en`` at 0. A wrapper with a ``PARTS`` parameter is
proved once for each value of its ``PART`` parameter, so that each step stays
small. A mutation can be given as a patch, and the proof then fails when the
patch lets the term act. The script prints the outcome of each part (proved,
a counterexample, or a time-out after 900 s) and then ``PROVED`` or
``NOT PROVED``, and only the first is a pass. For example::

    scripts/mutant_equiv/prove.sh dtlb_refill_match
    scripts/mutant_equiv/prove.sh dtlb_refill_match tests/cases/mutant_held_lookup_from_p1.patch

The sign-off runs of release checks ``release_1_1_1c`` and ``release_1_1_1d`` on the repaired RTL
passed all twelve runs, covered 99.8% of the lines and 99.3% of the
branches, and caught 29 of the 30 mutants drawn over all modules (one set
aside, a clock gate's test enable) and 18 of the 20 in control logic, with
two more that the command proved equivalent. Three survive, and each is
proved equivalent:

======  ============================================  ===================================================
Mutant  Change                                        Outcome
======  ============================================  ===================================================
1       ``write_match[15]`` stuck at 0 in the DTLB's  Proved equivalent (``dtlb_refill_match``). A
        choice of the entry to write                  refill is written only for a VPN that missed the
                                                      DTLB, so no entry matches it and the branch never
                                                      acts. The proof runs once for each of the 32
                                                      entries, with invariants over that entry and the
                                                      DTLB lookups at P2 and P3, and takes about 3 min
                                                      in all. It fails, as it must, when a held access
                                                      looks up the VPN at P1 instead of its own
                                                      (``tests/cases/mutant_held_lookup_from_p1.patch``).
93      the DTLB's own shootdown guard of a refill    Proved equivalent (``shootdown_guard``): the array
        write stuck at 1                              control withholds the same write, because the VPN
                                                      of the outstanding ``tlb_miss`` equals the held
                                                      access's VPN whenever a refill is written. The
                                                      proof fails, as it must, with that second guard
                                                      removed (``tests/cases/mutant_refill_guard_removed.patch``).
96      the L2 port's stale mark set in every cycle   Proved equivalent (``l2_stale_mark``). The wrapper
        of a core reset, outstanding request or not   keeps the mutant's mark beside the real one and
                                                      proves that the fill buffer and ``l2_fill_ready``,
                                                      the only readers of the mark, take the same values
                                                      with either. The extra mark is set only while
                                                      nothing is outstanding, and it is cleared in the
                                                      first cycle after the reset, before a request can
                                                      be raised. The proof fails, as it must, when a
                                                      request may be raised in a core reset
                                                      (``tests/cases/mutant_request_in_reset.patch``).
======  ============================================  ===================================================

ECO revision
~~~~~~~~~~~~

The ECO revision's testbench is the base testbench with
``eco/bench.patch`` applied, and it runs the same twelve runs on the patched
RTL. Its L2 sends the four beats of each fill in an order drawn from the
run's seed: the held access's chunk first with the rest wrapping around or
going down, a random order, or chunk order. Every held access whose line was
filled must give its ``done`` at least five cycles after the last beat is
taken, because the beat is written one cycle later at the earliest and a
read after it takes four more. In the run ``test=coherence`` the stream of
stores beside a fill now checks that no store to the fill's set is served
while its beats are written, and these cases follow:

==========================================================  ==================================================
Case                                                        What it checks
==========================================================  ==================================================
a held load or store on the chunk of the first beat, with   held until the last beat, then the line's data,
a load and a store to the line behind it                    the store merged, and the accesses behind it done
a store misses on chunk 1, the beats come as 1, 2, 3, 0,    the second store merges into chunk 0 as filled
and a store to chunk 0 follows (finding R8)
loads of present lines in another set and in the fill's     replayed while the fill is paused, never held,
set, after two beats                                        then done with their data
the held access's chunk comes last, after a pause of 0 to   a read in the cycle before the last beat's write
9 cycles (finding R19 in the ECO form)                      does not complete the access
a core reset, and a power-on reset with the L2 forgetting   the rest of the fill is dropped, and the line is
its transfers, after one to three beats                     fetched again and read correctly
==========================================================  ==================================================

The fill orders come from a random stream of their own, so the rest of each
run draws the same numbers as in the base revision. Run on the base RTL, the
patched testbench fails at the first fill, whose held access completes while
beats are still to come. With that check taken out, the load data and
write-back checks fail too.

A sign-off run of the bench, coverage and mutants on the ECO revision's RTL
patch, applied to the RTL that raises no line request in a core reset,
passed all twelve runs with the same three workload figures (16.00 bytes and
0.500 stores per cycle, load-to-use latency 4 cycles), covered 99.8% of the
lines and 99.5% of the branches, and caught 29 of 30 mutants and 17 of 20 in
control logic. Mutants 1, 92 and 95 remain as in the base revision, and
mutant 107 survives as well, because in the ECO revision no store reaches P2
while a beat is written unless an access is held, and every such store is
replayed for the hold.

Sign-off configuration
----------------------

==================================  ============================================================
Configuration                       Contents
==================================  ============================================================
``signoff/panaro_l1d.toml``         level ``panaro_l1d``, the base revision
``signoff/panaro_l1d.limits.toml``  the specification's limits, locked, included by both
``signoff/panaro_l1d_eco.toml``     the ECO revision, with a ``[frozen]`` table and its own
                                    targets
==================================  ============================================================

The modes are ``func`` and ``shift`` and the clocks ``clk`` and ``reg_clk``.
The testbench's workload run prints ``FIGURE load_bytes_per_cycle``,
``FIGURE stores_per_cycle`` and ``FIGURE load_to_use_cycles``. The project's
own scripts measure utilization, aspect ratio, clock insertion and skew over
all sinks, the SLVT share, the scan chains and the hold loop's slack. The
first routed layout and its sign-off results are recorded with the runs.

RTL freeze
----------

The RTL is frozen as it stands at commit 18769c2, after the first full pass
from RTL to GDS. ``WAYS`` is 16. The outline was fixed at the same point, at
the size that the first synthesis gave at 50% utilization (core 259.52 by
228.15 um, ``DIE_AREA`` and ``CORE_AREA`` in the flow settings), so that the
bump feed points and the outline that the ECO keeps stay where they are.
Coverage runs with the mutants on every landing.

A later change to the RTL needs a reason from a report, a review finding or
a failing test, and its commit names that reason.

Three changes have been made since the freeze, each for a failing test:

- no ``l2_req`` or ``tlb_miss`` rises while the core reset is applied, and
  the write-back buffer's reset outranks a start in the same cycle (commits
  d577e10 and 925269d);
- the page walk reads one set a cycle (commits 1544514 and 0dc9797).
