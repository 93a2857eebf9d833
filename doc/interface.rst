Panaro-L1D interface
====================

Panaro-L1D is the level-1 data cache of one core. It holds 64 KB in 16 ways
of 64 sets with 64-byte lines, and serves one 16-byte load per cycle or one
store every two cycles. This page describes what you see at its ports and
registers. It is written so that a testbench can be built from it alone.

Ports
-----

All ports except ``reg_*`` and ``reg_clk`` are synchronous to the rising edge
of ``clk``. Every output is driven from a flip-flop. Widths are in bits.

Clocks and resets
~~~~~~~~~~~~~~~~~

=================  ===  =====  ====================================================
Port               Dir  Width  Meaning
=================  ===  =====  ====================================================
``clk``            in   1      core clock, 1.111 ns (10 ns in scan shift)
``core_rst_n``     in   1      core reset, synchronous to ``clk``, active low
``core_por_n``     in   1      power-on reset, synchronous to ``clk``, active low
``reg_clk``        in   1      register-port clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``      in   1      register-port reset, synchronous to ``reg_clk``, active low
=================  ===  =====  ====================================================

``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both 0.

Core request and response (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  ==================================================
Port                  Dir  Width  Meaning
====================  ===  =====  ==================================================
``core_req_valid``    in   1      a request is presented in this cycle
``core_req_store``    in   1      1 for a store, 0 for a load
``core_req_addr``     in   48     virtual address VA[47:0]
``core_req_size``     in   3      0 to 4 for 1, 2, 4, 8 and 16 bytes
``core_req_signed``   in   1      loads: sign-extend the result
``core_req_wdata``    in   128    stores: data in the low ``8 << size`` bits
``core_req_id``       in   6      the core's tag, returned with ``done``
``core_rsp_valid``    out  1      a ``done``: load data or store completion
``core_rsp_id``       out  6      the id of that ``done``
``core_rsp_data``     out  128    load data, right-aligned and extended
``core_rsp_error``    out  1      with ``core_rsp_valid``: the translation faulted
``core_rsp_replay``   out  1      the request presented four cycles ago is replayed
``core_rsp_miss``     out  1      the request presented four cycles ago is held
====================  ===  =====  ==================================================

L2 channels (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

Each channel is a valid/ready pair. A transfer happens in a cycle in which
both are 1. Once the sender raises valid it holds valid and the payload
until the transfer. Ready may change in any cycle and never depends
combinationally on valid.

========================  ===  =====  ================================================
Port                      Dir  Width  Meaning
========================  ===  =====  ================================================
``l2_req_valid``          out  1      line request
``l2_req_ready``          in   1
``l2_req_addr``           out  46     physical line address PA[51:6]
``l2_req_excl``           out  1      1 asks for an exclusive copy (store miss or upgrade)
``l2_fill_valid``         in   1      one 16-byte beat of a fill
``l2_fill_ready``         out  1
``l2_fill_chunk``         in   2      the chunk (PA[5:4]) that this beat carries
``l2_fill_data``          in   128
``l2_fill_excl``          in   1      1 grants E, 0 grants S; the same on every beat
``l2_wb_valid``           out  1      one beat of a write-back
``l2_wb_ready``           in   1
``l2_wb_addr``            out  46     line address, the same on all four beats
``l2_wb_chunk``           out  2      0, 1, 2, 3 in that order
``l2_wb_data``            out  128
``l2_snp_valid``          in   1      snoop
``l2_snp_ready``          out  1
``l2_snp_addr``           in   46     line address
``l2_snp_inv``            in   1      1 invalidates, 0 downgrades to S
``l2_snp_rsp_valid``      out  1      snoop response
``l2_snp_rsp_ready``      in   1
``l2_snp_rsp_hit``        out  1      the line was present
``l2_snp_rsp_dirty``      out  1      the line was in M; its data went out on ``l2_wb`` first
========================  ===  =====  ================================================

DTLB channels (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ===  =====  ================================================
Port                      Dir  Width  Meaning
========================  ===  =====  ================================================
``tlb_miss_valid``        out  1      translation request
``tlb_miss_ready``        in   1
``tlb_miss_vpn``          out  36     VA[47:12]
``tlb_refill_valid``      in   1      answer to the last translation request
``tlb_refill_ready``      out  1
``tlb_refill_ppn``        in   40     PA[51:12]
``tlb_refill_fault``      in   1      no translation exists; ``tlb_refill_ppn`` is ignored
``tlb_sd_valid``          in   1      shootdown of one virtual page
``tlb_sd_ready``          out  1
``tlb_sd_vpn``            in   36     VA[47:12]
========================  ===  =====  ================================================

Register port (south edge, ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ======================================================
Port                Dir  Width  Meaning
==================  ===  =====  ======================================================
``reg_req``         in   1      request, four-phase handshake with ``reg_ack``
``reg_write``       in   1      1 writes ``reg_wdata``, 0 reads
``reg_addr``        in   4      register number
``reg_wdata``       in   32
``reg_ack``         out  1      acknowledge
``reg_rdata``       out  32     read data, valid while ``reg_ack`` is 1
==================  ===  =====  ======================================================

Scan (south edge)
~~~~~~~~~~~~~~~~~

=================  ===  =====  ==================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==================================================
``scan_en``        in   1      1 shifts every chain; also the test enable of every clock gate
``scan_in``        in   16     chain inputs; chain 15 holds the ``reg_clk`` flip-flops
``scan_out``       out  16     chain outputs
=================  ===  =====  ==================================================

In the RTL, ``scan_out`` is tied to 0 and ``scan_in`` is unread. The chains
are stitched after placement. Hold ``scan_en`` at 0 in functional use. In
the layout, ``scan_out`` follows the last flip-flop of its chain and has no
meaning while ``scan_en`` is 0.

Core requests
-------------

Presenting a request
~~~~~~~~~~~~~~~~~~~~

You present a request by holding ``core_req_valid`` at 1 with its fields for
one cycle. There is no ready: the cache looks at every request and gives it
exactly one outcome four cycles later. An access must be naturally aligned
(the address is a multiple of its size). The cache ignores address bits below
the size, so a misaligned access behaves as the aligned one that contains it.

Outcomes
~~~~~~~~

For a request presented in cycle t, cycle t+4 gives exactly one of:

==========  ====================================================  ====================================
Outcome     Meaning                                               Ports in cycle t+4
==========  ====================================================  ====================================
``done``    the access took effect, and a load returns its data   ``core_rsp_valid`` = 1 with its id
``replay``  nothing took effect, and you present it again         ``core_rsp_replay`` = 1
``miss``    the cache holds the access and its ``done`` follows   ``core_rsp_miss`` = 1
==========  ====================================================  ====================================

``core_rsp_replay`` and ``core_rsp_miss`` always refer to the request
presented in cycle t. ``core_rsp_valid``, ``core_rsp_id``,
``core_rsp_data`` and ``core_rsp_error`` carry a ``done``, which is either the
``done`` of that request or the late ``done`` of the held access. A late
``done`` can share a cycle with a ``replay`` and never with a ``miss``. Every
request that gets ``done`` or ``miss`` gets exactly one ``done``. A request
that gets ``replay`` gets no ``done``.

Load data is right-aligned: byte 0 of the result is the byte at the request's
address. The bytes above the size are copies of the top bit when
``core_req_signed`` is 1 and zero otherwise, up to bit 127. For a store,
``core_rsp_data`` has no meaning.

``core_rsp_error`` is 1 only with the late ``done`` of a held access whose
translation faulted (see `DTLB misses`_). Such an access has no effect.

Load-to-use latency is 4 cycles: a load that hits is presented in cycle t and
its data is at the pins in cycle t+4.

The replay rule
~~~~~~~~~~~~~~~

When a request presented in cycle t is replayed for its own reason, every
request presented in cycles t+1 to t+4 is also replayed. You then present
the replayed requests again in program order, oldest first, from cycle t+5
on, without waiting for the outcomes of the younger ones. A request presented in cycles t+1 to t+4 opens no window of its own,
even when it also has a reason of its own, so the requests that you present
again from t+5 are not caught by it. Replays during a core reset and its sweep
open no window either (see `Resets`_). Because of this rule, a younger access
can never take effect ahead of an older one that was replayed, and the
accesses that take effect do so in the order in which you presented them.

A request is replayed for its own reason when:

* the array is taken in its first cycle in the cache (cycle t+1) by an owner
  of higher rank (see `Array ownership`_);
* an access is held (between the ``miss`` decision and the completion of the
  held access), or it was presented in one of the two cycles before a
  ``miss`` decision (so it was at stages P1 or P2);
* it is a store at P1 to P3 while background work on its set runs, from the
  read of the tag row to its write, or while a fill beat is written to its
  set, unless it is held at P3;
* the core reset sweep is running (see `Resets`_).

A load presented in the cycle that is the store-write slot of an earlier
store (three cycles after it) loses the array and is replayed. To sustain one
store every two cycles, leave that cycle free.

Held accesses and misses
~~~~~~~~~~~~~~~~~~~~~~~~

An access is held when, at its third stage (P3, cycle t+3), one of these is
true:

* its virtual page is not in the DTLB;
* no way of its set holds a valid line whose pointer equals the DTLB's;
* it is a store and the line is in S;
* the line is being filled and its chunk had not been written when the
  access read the macros (base revision), or its set is the set of a fill in
  progress when it read the macros (ECO revision).

The held access gets ``miss``. The cache then does whatever the access needs
(DTLB refill, page-number allocation, victim write-back, line request, fill)
and presents it again to the macros until a read of it succeeds. The
successful read takes the same four cycles as a hit, and gives the late
``done``. Only one access is held at a time, so the cache is blocking. The
id of the held access must not be reused until its ``done``.

A held store completes into the freshly filled line. A store to a line in S
first gives up the S copy (the line is invalidated and its page count falls),
then requests the line with ``l2_req_excl`` = 1 as any store miss does.

Stores
~~~~~~

A store that hits a line in E or M reads its chunk and its tag row at P1,
merges its bytes at P3 and writes the chunk and the row (state M) in the
next cycle, cycle t+4, which is the store-write slot. Its ``done`` is given
in cycle t+4. A store that hits a line in S is held.

Accesses to one address
~~~~~~~~~~~~~~~~~~~~~~~

Accesses that get ``done`` take effect in the order in which they were
presented. In particular, with store S presented in cycle t and a load or
store L to the same chunk presented in cycle t+d:

=====  ===========================================================================
d      Outcome for L
=====  ===========================================================================
1, 2   L sees S's bytes (taken from the store being written or written one cycle
       earlier)
3      L is in S's store-write slot and is replayed
4      L reads the array after S's write and sees S's bytes
=====  ===========================================================================

Two stores to different ways of one set keep both state changes: a store
takes the tag row of the last two store writes to its set in place of the row
that it read.

Array ownership
---------------

The 23 data and tag macros and the page-number macro form one shared array.
In each cycle one owner uses it, chosen in this order:

#. the store write of the store that was at P3 in the previous cycle;
#. the held access, in the cycle of its ``miss`` decision;
#. the held access's read after a wait for a fill ends, that is once the fill
   has written the held chunk or has ended (base revision) or once the fill
   has ended (ECO revision), unless background work holds a lock on its set;
#. background work: fill beat writes, write-back reads, snoops, page-number
   lookups, the page walk and the flush;
#. other later reads of the held access;
#. the new request at P1.

A new request that loses is replayed. From the first beat of its fill until
the held access completes, no background work but the fill's own beat writes
starts, and snoops wait. A snoop therefore can not take a line between its
fill and the completing read of the held access. Snoops accepted before the
first beat are answered first.

The held access reaches the macros in the cycle of its ``miss`` decision,
unless that cycle is a store write, in which case it reaches them in the
next cycle. The store write goes first because the store has already
reported ``done`` and has no buffer to wait in. The two meet only when the
held access was presented in the cycle after a store.

Background work
---------------

Fills
~~~~~

For a line miss, the cache chooses a victim way (an invalid way first, else
the pseudo-LRU way), writes the victim back if it is in M, and sends one
``l2_req``. The L2 then sends four fill beats. In the base revision the beats
must arrive in chunk order 0, 1, 2, 3. In the ECO revision they may arrive in
any order, each chunk exactly once. The line's tag is written before the
first beat, so hits to chunks already written are served during the fill
(base revision). The cache never has more than one ``l2_req`` outstanding.

The cache takes each beat into a one-entry buffer and writes it to the array
as background work. A beat taken in cycle b is written in cycle b+1, unless a
store write or a read of the held access takes that cycle (see `Array
ownership`_). The beat is then written in the first following cycle that
neither takes. The first beat of a fill also waits in the buffer until the
line's tag has been written.
``l2_fill_ready`` is 0 from the cycle after a beat is taken up to the cycle
in which it is written, so the cache takes at most one beat every two cycles.
The write of a beat in cycle w replays the request presented in cycle w-1,
which loses the array, and every store to the fill's set presented in cycles
w-3 to w-2, unless it is held (see `The replay rule`_).

Replacement
~~~~~~~~~~~

Each set has a pseudo-LRU tree of 15 bits, nodes 1 to 15 in heap order with
the root at node 1. To choose a victim, the walk starts at the root and goes
from node n to node 2n + b, where b is the node's bit, and after four steps
node 16 + w names way w. So a bit of 1 points at the upper half of the ways
below it. Every access that gets ``done`` and every held access that
completes sets the four nodes on its way's path to point away from that way.
A core reset clears every bit. With fewer than 16 ways, a node whose upper
half holds no way keeps its bit at 0. An invalid way, the lowest-numbered
one, is always chosen ahead of the tree.

The DTLB replaces a valid entry with the same VPN if there is one, else the
lowest-numbered invalid entry, else the entry that a round-robin pointer
names. The pointer starts at entry 0 after a core reset and moves to the next
entry after each replacement that uses it. A DTLB miss sends exactly one
``tlb_miss``, and a second one only when a shootdown of its VPN dropped the
refill or its DTLB write.

Write-backs
~~~~~~~~~~~

A line in M is written back when it is replaced, snooped, walked or flushed.
Its four chunks are read into a buffer, then sent as four beats in chunk
order. A clean line is dropped without a message. A write-back that has
started always finishes, also through a core reset.

Snoops
~~~~~~

A snoop finds its page through the page-number cache and then its line in the
tag row of its set. The answer on ``l2_snp_rsp`` is:

===========  ========  ================================================  =======  =========
Line state   ``inv``   Action                                            ``hit``  ``dirty``
===========  ========  ================================================  =======  =========
I or absent  any       none                                              0        0
S            0         none                                              1        0
E            0         state to S                                        1        0
M            0         write-back on ``l2_wb``, state to S               1        1
S or E       1         invalidate, page count falls                      1        0
M            1         write-back on ``l2_wb``, invalidate, count falls  1        1
===========  ========  ================================================  =======  =========

The L2 must grant E to every request with ``l2_req_excl`` = 1, and must
take a waiting write-back of a line before it answers an ``l2_req`` for that
line. The cache takes one snoop at a time. ``l2_snp_ready`` stays 0 from the
acceptance of a snoop until its response has been taken. When ``dirty`` is 1,
all four write-back beats are sent before the response. A victim write-back
of a line can still be waiting when a snoop of that line is answered with
``hit`` = 0, so the L2 must take that write-back before it gives the line to
another agent.
The L2 must accept write-back beats without waiting for a snoop response, and
must send every beat of a fill without waiting for a snoop response. The
L2 must not snoop a line while a fill of that line to this cache is in
progress, and must not send a fill of a line until the answer to any snoop of
that line has been taken.

Parity
~~~~~~

Each tag way and each page-number entry carries even parity. A tag way whose
parity fails never hits and is taken as invalid when a victim is chosen, so
an M line with a parity error loses its data. The parity of page-number
entries is written and not checked. Parity errors are not reported at the
ports.

Page-number cache
~~~~~~~~~~~~~~~~~

Every tag and DTLB entry holds an 8-bit pointer {PN set, PN way} into a
256-entry, 4-way page-number cache, whose PN set is PPN[5:0] XOR PPN[11:6].
A DTLB refill looks its PPN up there. On a miss an entry is allocated: the
lowest-numbered invalid entry first, then the lowest-numbered entry whose
count of resident lines is zero, and only then the non-empty entry that a
round-robin pointer names. One pointer serves all page-number sets. It starts
at way 0 after a core reset and moves to the next way after each reuse of a
non-empty entry. Before an entry is reused, every DTLB entry that holds
its pointer is invalidated. Reusing a non-empty entry walks all 64 sets,
invalidates that page's line in each, and writes back those in M. The walk
reads one set a cycle, so it takes 64 cycles, plus at most 3 for each line
found in E or S and 5 for each line in M (four data reads and the tag write).
A line in M found while the write-back buffer still sends the previous burst
waits for it, so a page with a line in M in every set takes 700 cycles. A
snoop or a fill that comes during the walk goes ahead of it.

A count rises only when a way is allocated to a new line of its page, never
on an upgrade, and falls when a line is replaced, snooped away or flushed. A
walked entry starts again at zero. A count never exceeds 64.

A snoop and the page-number lookup of a refill that meet may be handled in
either order.

DTLB misses
~~~~~~~~~~~

An access whose page is not in the DTLB is held and sends ``tlb_miss`` with
its VPN. At most one ``tlb_miss`` is outstanding, and ``tlb_refill`` answers
it. The refill is looked up in the page-number cache and written into
the DTLB, and the held access then reads again. A refill with
``tlb_refill_fault`` = 1 ends the hold: the held access gets its late
``done`` with ``core_rsp_error`` = 1, and nothing is written to the DTLB or
the page-number cache.

A shootdown on ``tlb_sd`` invalidates the DTLB entry for its VPN. A
shootdown of the held access's VPN that is transferred from the cycle before
``tlb_miss_valid`` rises up to the cycle in which the refill is taken drops
the refill whole, fault or not. One transferred later, before the DTLB write,
drops only the DTLB write. The refill still takes its page-number entry, with
a walk if that entry held lines. Either way the cache sends ``tlb_miss``
again. A shootdown is complete when it is accepted: no array read after the
cycle of acceptance uses the old translation, the held access's included.

A refill is taken into the page-number cache only while no line request is
outstanding, from the choice of a victim to the last beat of its fill, so an
allocation never reuses the entry of a line that is being filled.

Flush
~~~~~

Writing 1 to bit 0 of ``CTRL`` starts a flush. It walks every set, writes
back every line in M and invalidates every line. Accesses continue during the
flush, and a line filled into a set that the flush has already passed may
remain. ``CTRL`` bit 0 reads 1 until the flush ends. A flush started during a
flush is ignored.

Resets
------

``core_por_n`` resets everything on ``clk``. Assert it at power-up, together
with ``core_rst_n``, for at least 2 cycles of ``clk``, and release both in the
same cycle. Hold ``reg_rst_n`` low for at least 2 cycles of ``reg_clk``. The
two domains may leave reset in either order.

``core_rst_n`` alone discards the cache contents, dirty lines included. It
clears the DTLB, the pseudo-LRU state and the counters at once, and every tag
and page-number row in a 64-cycle sweep that starts when
``core_rst_n`` rises. Requests presented while ``core_rst_n`` is 0 are
replayed. ``l2_fill_ready``, ``l2_snp_ready``, ``tlb_refill_ready`` and
``tlb_sd_ready`` stay 0 through the reset and the sweep, except as below.
Transfers already accepted on the ``l2_`` and ``tlb_`` channels end cleanly:

* a snoop accepted before the reset is answered with ``hit`` = 0;
* the remaining beats of a fill, and a fill or refill for a request sent
  before the reset, are taken when they arrive and dropped;
* a write-back burst that has started is finished from its buffer. A burst
  has started once all four chunks are in the buffer. A victim still being
  read from the array when the reset comes is dropped with the rest of the
  contents.

An ``l2_req`` or ``tlb_miss`` already raised when the reset comes stays
valid until it is taken, and its answer is dropped. No new ``l2_req`` or
``tlb_miss`` is sent until every answer to one sent before the reset has been
taken. The record of outstanding requests and the
write-back buffer are cleared only by ``core_por_n``. Software that needs the
dirty lines flushes through the register port first.

``reg_rst_n`` alone returns the register-port handshake to idle. The
``reg_clk`` side ignores a late acknowledge from the ``clk`` side, and
``reg_ack`` rises for no request that was accepted before the reset. The port
accepts a new request 8 cycles of ``reg_clk`` after ``reg_rst_n`` rises at
the earliest, once the acknowledge of the old request has settled.

The block acts on ``core_rst_n`` and ``core_por_n`` one cycle late. In the
cycle after the pin falls, ``l2_snp_ready`` and ``tlb_sd_ready`` are already
0, but the other outputs still come from normal operation and can carry a
``done`` and a snoop response with ``hit`` = 1. Apart from a ``done`` in
that cycle, a held access and every request still in the pipeline when
``core_rst_n`` falls get no ``done``, and the outcomes of the requests
presented in the four cycles before it falls are not defined. A snoop
response already raised when the reset comes is held until it is taken, as
the handshake requires.

Let r be the first cycle in which ``core_rst_n`` is 1 at the pin after a core
reset or power-up. Requests presented in cycles r to r+63 are replayed, and
the first request presented after them is served normally. The replay rule
applies to it as to any request. Present no request in cycles r+60 to r+63.
Their replays open no window, so a request presented after the sweep would
take effect ahead of them. ``l2_snp_ready`` and ``tlb_sd_ready`` rise again
in cycle r+65. Events of transfers that end during the reset or the sweep may
or may not be counted.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold them.
The cache raises ``reg_ack`` when the access is done, with ``reg_rdata``
valid for a read. You then lower ``reg_req``, and the cache lowers
``reg_ack``. You may raise ``reg_req`` again once ``reg_ack`` is 0. The cache
accepts no request while ``clk`` logic is in reset or sweeping. Outside
reset and sweep, at the rated clocks, a read or a write takes 4 cycles of
``reg_clk`` from the rise of ``reg_req`` to the rise of ``reg_ack``, at every
phase of the two clocks. This holds when ``reg_req`` rises at least one cycle
after ``reg_ack`` fell and at least two cycles of ``reg_clk`` after the sweep
ends; a request raised earlier waits for the end of the sweep to reach the
``reg_clk`` side. A request raised in the first cycle in which
``reg_ack`` is 0 again takes 5 cycles.

Registers
~~~~~~~~~

All registers are 32 bits. Counters count events on ``clk``, wrap at
2\ :sup:`32`, read as their value when the read reaches the ``clk`` domain,
and are cleared by ``core_rst_n``. Writing a counter clears it, whatever the
data. A write wins over an event in the same cycle.

=======  ================  ======  ==================================================
Number   Name              Access  Contents
=======  ================  ======  ==================================================
0        ``CTRL``          R/W     bit 0: write 1 starts a flush, reads 1 while it runs
1        ``STATUS``        R       bit 0: reset sweep running (reads 0, since the port waits for the sweep); bit 1: an access is held
2        ``LOAD_HITS``     R/W     loads that completed without a hold
3        ``LOAD_MISSES``   R/W     loads that were held
4        ``STORE_HITS``    R/W     stores that completed without a hold
5        ``STORE_MISSES``  R/W     stores that were held
6        ``REPLAYS``       R/W     requests replayed, the reset sweep's included
7        ``WRITEBACKS``    R/W     write-back bursts, each counted as ``l2_wb_valid`` rises for its first beat
8        ``SNOOPS``        R/W     snoops answered
9        ``PN_EVICTIONS``  R/W     page-number entries reused that had resident lines
=======  ================  ======  ==================================================

Bits not listed, and register numbers not listed, read 0 and ignore writes.

Latencies
---------

The table gives the latency of each kind of access that meets an idle cache,
as the testbench run ``test=latency`` measures it at the ports. Counts are in
cycles of ``clk``, except for the register port, whose counts are in cycles of
``reg_clk``. A core request is counted from the cycle in which it is first
presented to the cycle of its ``done``. In that run the L2 takes every line
request, write-back beat and snoop response at once. It sends the first beat
of a fill four cycles after it takes the line request and each further beat as
soon as the cache is ready, in chunk order in both revisions. The DTLB answers
a translation request four cycles after it takes it. The register counts
are the same at every phase between ``clk`` and ``reg_clk``.

========================  =========================================================  ====  ====
Outcome                   Access, and what is counted                                Base  ECO
========================  =========================================================  ====  ====
``load_hit``              load that hits                                             4     4
``load_miss``             load that misses, with its chunk in the fill's last beat   31    31
``store_hit``             store that hits a line in E                                4     4
``store_miss``            store that misses, with its chunk in the fill's last beat  31    31
``shootdown``             ``tlb_sd`` from the rise of valid to the transfer          0     0
``dtlb_refill``           load of a present line whose page was shot down            19    19
``snoop_hit``             snoop that invalidates a line in E, from its transfer to   7     7
                          the transfer of its response
``snoop_miss``            snoop of an absent line of a page in the page-number       6     6
                          cache, counted the same way
``writeback``             load that replaces a line in M, to the transfer of the     21    21
                          fourth ``l2_wb`` beat
``reg_read``              read of a counter, from the rise of ``reg_req`` to the     4     4
                          rise of ``reg_ack``
``reg_write``             write of a counter, counted the same way                   4     4
``load_fill_wait``        load of a line in fill whose held access waits for the     34    34
                          last beat
``store_fill_wait``       store to a line in fill whose held access waits for the    34    34
                          last beat
``load_miss_first_beat``  load that misses, with its chunk in the fill's first beat  25    31
``load_fill_set``         load of a chunk that a fill in progress has written        4     34
``store_fill``            store to a chunk that a fill in progress has written       4     34
========================  =========================================================  ====  ====

In ``load_fill_wait``, ``store_fill_wait``, ``load_fill_set`` and
``store_fill`` the held access is a load that misses, and the L2 pauses its
fill after the first beat. A second access, to chunk 0 of the line, is
presented 12 cycles after that beat, and the L2 sends the other beats 20
cycles after that. The count is that of the second access. In the two wait
cases the held load is for chunk 3, so the second access is replayed until the
held load completes. In ``load_fill_set`` and ``store_fill`` the held load is
for chunk 0, and the base revision serves the second access from the chunk
already written.

The only difference allowed between the revisions is the one that the ECO
revision specifies, in which an access that reads the set of a fill in
progress is held until the fill's last beat (see `Held accesses and
misses`_). So
``load_miss_first_beat``, ``load_fill_set`` and ``store_fill`` may take longer
in the ECO revision, but no longer than the base revision would take had they
waited for that beat. That limit is the cycle of the case's last beat in the
base revision plus the delay from the last beat to the ``done`` in the
matching wait case (``load_miss``, ``load_fill_wait`` or ``store_fill_wait``),
and it is 34 cycles for each of the three. The fill's last beat must not come
later than in the base revision, and every other count must be the same in
both.

In the ECO revision the held access reads the array only after the fill's
last beat, so no beat write waits for it. In ``load_miss_first_beat`` the last
beat is therefore taken three cycles earlier than in the base revision, whose
held access reads the first chunk between the beats.
