Panaro-L1D microarchitecture
============================

Panaro-L1D reads every way of a set in parallel, compares the pointers of the
tag row against the pointer that the DTLB gives, and selects the hit way three
cycles after the request reaches its pins. Each cycle one owner uses the
array of 16 data macros, 7 tag banks and the page-number macro. A new request
owns it unless a store write, the held access or background work needs it.
This page explains how the RTL arbitrates the array, sequences background
work and covers the hazards between them. What you see at the ports is
specified in the interface document, and the names below are the RTL's.

Pipeline
--------

=====  ===============================  ================================================
Stage  Module                           Work
=====  ===============================  ================================================
P1     ``panaro_l1d``, array control    request register from the pins, owner select,
                                        DTLB lookup, macro pins
P2     ``l1d_tag_check``,               pointer compare into ``way_hit`` and its copy
       ``l1d_way_select``               ``way_hit_hold``, chunk capture beside each macro
P3     array control,                   hold decision, way select with store bypass,
       ``l1d_way_select``,              load alignment, store merge
       ``l1d_store_merge``
P4     ``panaro_l1d``                   response registers on the ``core_rsp_*`` pins
=====  ===============================  ================================================

The P1 register takes the pins with no logic in front of it. The DTLB is
looked up with the VPN of the P1 request, or with the held access's VPN while
an access is held. Store data is replicated across the chunk and given a byte
mask in P1, so the merge in P3 is one mux level.

The hold loop
~~~~~~~~~~~~~

The hold decision is::

    hold_decision = p3_live & (~|way_hit_hold | hold_pre)
    hold_now      = hold_decision & ~sw_valid

``way_hit_hold`` is a copy of ``way_hit`` that drives nothing else. ``hold_pre``
is registered at the end of P2 and holds every other reason: a DTLB miss, a
store that hits a line in S, and a collision with the fill, computed from the
fill state sampled when the access read the macros. ``p3_live`` and
``sw_valid`` are flip-flops. ``hold_now`` selects between the P3 address and
the address of the owner that was chosen without it, and it forces the chip
enables on and the write enables off. Every other owner's pins are ready
before the hold term arrives. The ECO's set compare joins ``hold_pre`` at this
point. It compares against ``fill_set``, which is a flip-flop of
``u_array_ctrl``.

The same term also gates the page-number macro enable (``bg_grant``) and feeds
registers of the replay logic. The P2 mux between the request and the held
fields is selected before the hold term, because the first presentation of a
held access is never evaluated.

Way select and load alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path from ``way_hit`` through the way select to ``core_rsp_data`` is one
of the longest in P3, so ``l1d_way_select`` orders its steps by arrival time:

#. ``way_hit`` gates the captured chunk of every way, and a 16-way OR gives
   ``way_data``.
#. A final mux takes the store data (``sw_data`` or ``prev_data``) in place of
   ``way_data`` when ``bypass_now`` or ``bypass_prev`` is asserted.
#. The alignment muxes right-align the access, with selects decoded from the
   registered offset and size.
#. Bytes above the size take the fill byte, which repeats the access's top
   bit when ``core_req_signed`` is 1 and is zero otherwise.

Both bypass terms are decoded from ``way_hit`` itself (the store's way ANDed
with the hit way), so they do not gate the 2,048 select terms. They steer only
the mux behind the OR, and they are computed in parallel with it.

The sign bit is not taken from the aligned data. The byte that holds it is
known from the offset and size early in P3, so every way's captured chunk
gives its own candidate bit (``way_top``), and ``way_hit`` selects among
them with a 16-way AND-OR. The fill byte, which drives up to 120 result
bits, is therefore ready about when ``way_data`` is, and its buffer tree
overlaps the alignment muxes.

Array ownership
---------------

=====  =====================  ===============================================  ============================
Rank   Owner                  When                                             Signal
=====  =====================  ===============================================  ============================
1      store write            the store at P3 in the previous cycle hit        ``sw_valid``
2      held access, first     the cycle of its miss decision (``hold_now``),   ``hold_now``, ``held_first``
                              or the next one after a store write
3      held access, high      its fill has written its chunk, until it         ``want_held_high``
                              completes
4      reset sweep            64 cycles after ``core_rst_n`` rises             ``sweep_write``
4      fill beat              a buffered beat after the line's tag is written  ``want_fill``
4      engine                 a step of a background job                       ``bg_request``
5      held access, low       later reads of the held access                   ``want_held_low``
6      new request            P1 request outside any shadow or hold            ``want_p1``
=====  =====================  ===============================================  ============================

A new request that loses the array is replayed. The held access at rank 3
yields to the engine only when the engine holds a lock on the held access's
set, which lets a job that started before the fill finish.

Held access
-----------

Only one access is held. Its state machine lives in ``l1d_array_ctrl``.

===========  ================================================================
State        Action
===========  ================================================================
IDLE         no access is held
READ         the held access reads the array every cycle it owns, and its
             first copy to reach P3 decides: a hit completes it with a late
             ``done``, any other result moves it on and cancels its copies at
             P1 and P2
WAIT_FILL    waits until the fill has written the access's chunk, then reads
             at rank 3
MISS         the engine evicts the victim, then ``l2_req`` is sent and the
             fill tracker is armed
TLB_SEND     sends ``tlb_miss`` once no earlier answer is due
TLB_WAIT     waits for the refill; a fault goes to FAULT
LOOKUP       the engine looks the PPN up, allocating an entry if needed, and
             the DTLB is written unless a shootdown of the VPN was accepted
             in the cycle of the refill or later
FAULT        gives the late ``done`` with ``core_rsp_error``
===========  ================================================================

At the miss decision the state follows the first reason in this order: DTLB
miss, collision, line miss (a store to a line in S counts as a line miss). The
first presentation of a held access reads the macros but is not evaluated.

Background work
---------------

``l1d_pn_cache`` runs one background job at a time. A job is a short sequence
of array steps: a read, a wait for the result, a decision, then the
write-backs and writes that the decision needs.

============  ==============  ===================================================
Job           Started by      Work
============  ==============  ===================================================
FILL          first beat      write the line's tag (E or S), count +1
SNOOP         ``l2_snp``      look the PPN up, find the way, act on the state,
                              send the write-back first when dirty
MISS          held access     give up a line in S or choose the victim, write it
                              back when in M, invalidate it, count -1, read the
                              PPN for ``l2_req``
LOOKUP        refill          look the PPN up, or choose an entry (invalid,
                              empty, then round-robin), shoot down its DTLB
                              entries and start a walk when it is not empty
WALK          LOOKUP          read one set a cycle and invalidate the evicted
                              page's line wherever one is found, writing it back
                              first when in M
ALLOC         LOOKUP or WALK  write the new page-number entry with count 0
FLUSH         ``CTRL`` bit 0  invalidate one line of the current set, writing it
                              back when in M, count -1; the set advances when
                              no line is left
============  ==============  ===================================================

When the engine is idle it takes a job in this order: FILL, SNOOP, MISS,
ALLOC, WALK, LOOKUP, FLUSH. Jobs after SNOOP wait while a fill is in
progress. No job starts between the first beat of the held access's fill and
its completion, except the fill's own tag write.

A walk issues a tag read in every cycle and decides each set two cycles after
its read. A set counts as walked once every set below it has been, and
``walk_next`` names the lowest set that has not. A line found stops the reads
for its tag write, after four data reads into the write-back buffer when it is
in M. Sets decided meanwhile count as walked when they hold no line of the
page, and a set that does is read again. The walk gives way to any job ahead
of it in the order. It then resumes at ``walk_next``, after one read of the
page-number row for the old PPN that write-backs need. The walk leaves the
entry's count as it is, because ALLOC writes the entry with count 0 before
another refill's lookup can choose by it.

Fill beats are written by the fill tracker as rank 4 steps of their own, from
a one-entry buffer in ``l1d_l2_port``. The buffer accepts one beat every two
cycles. A write-back starts on ``l2_wb`` only when all four chunks are in its
buffer, and the buffer shifts by one chunk for each beat taken, so the data
pins come from a flip-flop.

Hazards and their cover
-----------------------

=====================================  ==========================================================
Hazard                                 Cover
=====================================  ==========================================================
store written after a later access     the access takes, by set, chunk and way, the data of the
read the chunk                         store being written and of the store written one cycle
                                       earlier (``bypass_now``, ``bypass_prev``)
two stores to different ways of one    a store marks as M every way that the last two store
set                                    writes to its set marked; this equals taking their banks
                                       whole, because nothing else writes the row in between
background work against a store's      from a job's first read to its end, every store to the
read-modify-write                      job's set at P1 to P3 is replayed, and so is every store
                                       to a set whose chunk a fill beat writes in that cycle
second miss during a hold              every request presented during the hold is replayed
shadow that reorders requests          a request replayed by a shadow opens no shadow itself,
                                       and reset and sweep replays open none. The oldest own
                                       reason at P1 to P3 sets the shadow outright, which also
                                       ends a shadow that a younger request in its window opened
                                       at P1
shootdown just before a read           the DTLB gives no hit on an entry that a shootdown clears
                                       in the same cycle, so a held access that reads in the
                                       cycle after the shootdown is accepted misses again
snoop between a fill and the held      from the first fill beat until the held access
store                                  completes the engine starts no job, and the held access
                                       outranks it from its chunk on
snoop of a requested line before its   snoops go ahead until the first beat, because the L2 may
fill                                   wait for their answers
stale answers after a core reset       beats and refills for requests sent before the reset are
                                       taken and dropped, and no new request goes out until all
                                       are taken
=====================================  ==========================================================

Parity
~~~~~~

A tag entry whose even parity over state and pointer fails counts as invalid
everywhere: it never hits, it is chosen first as a victim, it is not written
back and its page count is not decremented. The data of a line in M with bad
parity is lost. The count of its page then stays one too high, which is safe,
because a high count only makes the page look resident, and a walk of that
page ends with count 0. The page-number entries carry parity, which is
written and not checked.

Assertions
----------

The assertions are checked once the power-on reset pin and the registered
resets are released.

============================================  ===================================  ==============
Assertion                                     Where                                Finding
============================================  ===================================  ==============
the macros carry the held access's address    ``l1d_array_ctrl``                   R5
and read enables in its decision cycle, or
in the next cycle after a store write
at most one ``done`` for each held access     ``l1d_array_ctrl``                   R4
every store merged at P3 is written in the    ``panaro_l1d``                       R3
next cycle, into its hit way
every page-number count written is 64 or      ``panaro_l1d``                       R7
less
============================================  ===================================  ==============
