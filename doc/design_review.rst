Panaro-L1D design review
========================

Before design work, the plan was checked against the requirements by working
concrete cases through it and recomputing its budgets. Only faults that could
be shown with a failing case were kept. Rows R1 to R14 come from the first
check, and rows R15 to R20 from a second pass over the pipeline and reset
rules, and rows R21 to R25 from the writing of the interface and from the
protocol models. Rows G1 to G8 come from a separate check of the plan's
section on the 1 GHz grade, made against the requirements and the plan only.
Every fix below is part of the plan and of the interface specification. A bench run is named by its plusargs, and a model check by its
name in ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Store S1 to chunk A at cycle t, store S2 to chunk B of the same set at
       t+2, load L of chunk A at t+3. L reads the macros before S1 is written,
       and at L's P3 a one-entry store buffer already holds S2, so L returns
       the old chunk. Two stores to one chunk lose the first store's bytes the
       same way.
     - serious
     - Every store writes in the cycle after its P3. At P3 an access takes,
       by set, chunk and way, the data of the store being written and of the
       store written one cycle earlier.
     - ``bench run test=order``
   * - R2
     - A store waits in the buffer under a stream of loads while a snoop,
       victim write-back or page walk reads its line and invalidates the way.
       The L2 gets stale data, and the store later writes into an invalid way
       or another line.
     - serious
     - The store write outranks background work. Background work that reads
       or changes a set replays every store to that set still at P1 to P3.
     - ``bench run test=coherence``
   * - R3
     - A second store reaches P3 while the first still waits and a snoop owns
       the array, and one of the two stores is lost.
     - serious
     - No store waits. Every store writes in the cycle after its P3, ahead of
       background work, whose ready outputs drop one cycle early.
     - ``bench run test=coherence``, ``bench run test=random`` (four seeds)
   * - R4
     - The held access hits at its read in cycle r, but its next read was
       already issued, so a second ``done`` follows. Its ``done`` also falls in
       the cycle of the replay of the request that lost its slot to it, and
       one id cannot carry both.
     - serious
     - ``replay`` and ``miss`` refer by position to the request presented four
       cycles earlier, and ``done`` carries its own id. The copies of the held
       access still at P1 and P2 are cancelled.
     - ``bench run test=order``
   * - R5
     - A miss is decided while a snoop or fill beat owns the next cycle, so
       the held access reaches the macros a cycle late.
     - serious
     - The first presentation of the held access outranks background work
       and new requests. Only the store write of the previous cycle comes
       first.
     - ``bench run test=order``
   * - R6
     - ``core_rst_n`` falls one cycle after an accepted snoop of a line in M.
       The snoop is never answered and the L2 waits for ever. A fill or
       write-back burst cut by the reset leaves the L2 out of step.
     - serious
     - Accepted ``l2_`` transfers end cleanly through a core reset. A snoop is
       answered with ``hit`` at 0, the rest of a fill is taken and dropped,
       and a started write-back is finished from its buffer. The reset
       discards the contents, and a flush through the register port saves
       dirty lines first.
     - ``bench run test=reset_core,reset_pulse``
   * - R7
     - A lock word is filled (count +1), upgraded (count +1 again) and snooped
       away (count -1) on each acquisition. After 127 rounds the 7-bit count
       wraps to 0, the page is evicted as empty, and its dirty line aliases the
       next page.
     - serious
     - A count rises only when a way is allocated to a new line of its page,
       never on an upgrade. An assertion keeps every count at 64 or less.
     - ``bench run test=coherence`` (200 rounds)
   * - R8
     - In the ECO revision a store misses on chunk 1 and the L2 sends chunks
       1, 2, 3, 0. The base rule takes chunks 0 and 1 as written after two
       beats, so a store to chunk 0 merges into the old line's data.
     - serious
     - The ECO's set compare holds every access whose set matches a fill in
       progress, stores as well as loads.
     - ECO bench run ``test=coherence`` (beats 1, 2, 3, 0, then a store to
       chunk 0), with critical-chunk-first fills in every ECO run
   * - R9
     - A DTLB refill reports a page fault. No pointer can be made, so the held
       access never completes and every other request is replayed for ever.
     - serious
     - A faulting refill ends the hold. The held access completes with
       ``done`` and ``core_rsp_error``, and nothing is written to the DTLB or
       the PN cache.
     - ``bench run test=translation,walk``
   * - R10
     - The locked limits allow 96,000 cells, and the sign-off size check
       admits 1.5 times that, against an estimate of 48,000.
     - serious as raised
     - None. The 48,000 cells are an estimate, and synthesis settings alone
       move the count by half, so the ceiling stands at twice the estimate.
       ``WAYS`` is set from the count at the first synthesis and confirmed at
       the first placement, and the plan is corrected if 16 ways stays below
       it.
     - first synthesis (33,058 cells) and first placement (36,366 cells);
       16 ways stays below the estimate, so the plan states the measured size
   * - R11
     - The clock enters at the northeast corner, about 500 um of wire from
       the farthest sinks. An RVT tree through a trunk and an H-tree gives
       about 410 to 455 ps against the limit of 350 ps, and the H-tree's
       quadrant taps fall inside the macro rows.
     - serious
     - A trunk with a repeater about every 120 um, a spine along the center
       band with four taps at the channel mouths, at most four levels below a
       tap, and LVT or SLVT clock cells where needed, counted in the SLVT
       share.
     - run ``cts_trunk`` and the routed run ``route_first`` with the
       project's clock script: 354.2 ps of insertion at SS on the routed
       layout, still 4.2 ps over the limit
   * - R12
     - The hold-loop budget offered 1,078 ps and left out the macros' 50 ps
       setup, the 80 ps skew and the clock OCV, which leave 928 ps.
     - minor
     - The plan states 928 ps available, about 580 ps estimated, and at
       least 100 ps kept for the ECO.
     - hold-loop slack report at placement (+424.1 ps with ideal clocks) and
       on the routed layout (+333.0 ps at SS)
   * - R13
     - No sign-off goal bounds clock insertion or skew, so a tree over 350 ps
       could pass. Port registers also need the sign-off window around the
       mean arrival, which 80 ps of skew does not bound.
     - minor
     - No goals are added, because the sign-off clock figures count only
       registers and not macro clock pins. The project's clock script
       measures all sinks and fails on its own, and the plan places port
       registers near the mean arrival.
     - routed run ``route_first``: the project's clock script (skew 77.2 ps
       at SS, 84.0 ps at FF) and the sign-off clock check (port registers
       within 26 ps of the mean arrival)
   * - R14
     - Feeding each rail at one point for each bump at a 50 um pitch gives
       about 2% of drop at this power density, with no margin.
     - minor
     - Each rail is fed along its M9 straps under bump pads of about 16 um,
       and the drop is expected near 1%.
     - sign-off IR check of the routed run ``route_first``: 4.76% on VDD and
       4.95% on VSS (estimate), over the limit of 2% at the tag column. The
       grid was rebuilt over the tag column with bumps above it (run
       ``ir_grid``: 1.15% on VDD and 0.97% on VSS on the wiring of
       ``route_first``, estimate)
   * - R15
     - Two stores to different ways of one set are presented two cycles apart.
       The second reads the tag row before the first has written it, and
       writes the whole row back with the first way still in E, so that line
       loses its M state and is later dropped as clean.
     - serious
     - A store takes the tag row of the last two store writes to its set in
       place of the row that it read.
     - ``bench run test=order``
   * - R16
     - A store is replayed, and a younger store to the same address presented
       a cycle later takes effect. The older store, presented again, then
       overwrites the younger one's bytes.
     - serious
     - When a request is replayed for its own reason, the requests of the next
       four cycles are replayed too, and the core presents them again oldest
       first.
     - ``bench run test=order``
   * - R17
     - Two cores store to one line. Each held store gets its fill, but a snoop
       for the other core's store takes the line before the completing read,
       because snoops outrank later reads of the held access. Neither store
       ever completes.
     - serious
     - From the first beat of its fill until the held access completes, no
       background work but the fill's own beats starts, and snoops wait.
     - ``bench run test=coherence``, model check ``mc_snoop_after_fill``
   * - R18
     - A shootdown is accepted while an accepted refill of the same page waits
       for a page walk. It finds no DTLB entry, and the refill is then written
       with the old translation, which later accesses use.
     - serious
     - A shootdown that matches the VPN of an accepted refill not yet written
       discards that refill, and the miss is sent again on ``tlb_miss``.
     - ``bench run test=translation,walk``, model check ``mc_shootdown_during_refill``
   * - R19
     - A load reads the macros one cycle before a fill beat writes its chunk.
       At P3 the chunk is already marked written, so the load hits and returns
       the old data.
     - serious
     - The collision is decided from the fill state at the time the access
       read the macros, in both revisions.
     - ``bench run test=coherence``, model check ``mc_load_before_fill_beat``,
       and in the ECO bench ``test=coherence`` with the held chunk written
       last after pauses of 0 to 9 cycles
   * - R20
     - A line request is sent, then ``core_rst_n`` is asserted. After the
       reset a new miss is sent, and the fill for the old request arrives
       first and is taken as its answer.
     - serious
     - A record of outstanding requests survives ``core_rst_n``. Their replies
       are taken and dropped, and no new request is sent until they have all
       arrived. Only ``core_por_n`` clears the record and the write-back
       state.
     - ``bench run test=reset_core,reset_pulse``, model check ``mc_reset_drops_old_fill``
   * - R21
     - A store is presented in cycle t and a load that misses in t+1. The
       load's miss decision falls in the store's write cycle, where the plan
       ranks the held access first, so either the store write waits without a
       buffer or the held access does.
     - serious
     - The store write ranks first, since the store has already reported
       ``done``. The held access then reaches the macros one cycle later.
     - RTL assertion on the macro pins after each miss decision, ``bench run
       test=order``
   * - R22
     - A DTLB miss is sent, and a shootdown of the same page is accepted
       before the refill arrives. The refill, computed before the
       shootdown, is written into the DTLB, and later accesses use the old
       translation.
     - serious
     - A shootdown that matches the VPN of an outstanding ``tlb_miss``
       discards its refill whenever it arrives, and the miss is sent again.
     - ``bench run test=translation,walk``, model check
       ``mc_shootdown_before_refill``
   * - R23
     - A line request is outstanding for a new page whose count is still 0.
       A refill allocates a page-number entry and reuses that page's entry,
       so the filled line gets a pointer to another page.
     - serious
     - A refill is taken only while no line request is outstanding, from the
       choice of a victim to the last beat of its fill.
     - model check ``mc_refill_during_line_request``, ``bench run
       test=random +mix=pages``
   * - R24
     - A dirty line is evicted and requested again at once. The L2 answers
       the request from memory before it takes the waiting write-back, and
       the line comes back stale.
     - serious
     - The L2 must take a waiting write-back of a line before it answers a
       request for it (an obligation of the L2, stated in the interface).
     - model check ``mc_request_before_writeback``; the bench's L2 keeps the
       rule
   * - R25
     - A read of the held access issued before background work changed its
       set acts on the old tag row, so a held store could write back a row
       that a snoop has changed.
     - serious
     - A held access's read issued before background work read or changed
       its set, or before a refill wrote the DTLB, is discarded and the
       access reads again.
     - model check ``mc_held_read_stale``; the RTL discards every copy of
       the held access after the first that decides and reads again after
       its wait, which the bench's random runs exercise but no check isolates
   * - G1
     - The fill-order change joins the hold term from its own P3 registers.
       That path had about +22 ps at 1.111 ns once the ECO's buffers were in,
       so about -89 ps at 1.0 ns, and the spare cells that carry it are LVT,
       whose threshold voltage the frozen base layers fix.
     - serious
     - The grade's spare cells are SLVT. The ECO's paths are judged by the
       grade ECO's own sign-off, and the hold-loop script keeps its 100 ps
       reserve from the way_hit copy.
     - grade ECO sign-off and ``make eco-hold-loop SPEED_GRADE=1ghz``, not
       yet run
   * - G2
     - Several failing register paths of the grade get no named fix, and five
       of them end at clock gate enables, whose clock pins arrive 60 to
       120 ps ahead of the registers because the large gates hang beside
       their taps.
     - serious
     - The plan names the early gate clock as the common cause, and every
       stage repairs at 1.0 ns. Capture leaves that work against a path are
       delayed where their own paths can spare it.
     - trial runs of the grade (runs table), grade sign-off
   * - G3
     - ``l2_wb_ready`` fails by 18.9 ps at 1.0 ns. It reaches the write-back
       buffer's clock gates through three buffers, captured at a gate clock
       pin about 80 ps ahead of the mean arrival.
     - serious
     - Input port buffers are held at their pins, so that the outside BUFx2
       no longer drives the 130 um wire, and the repair sizes the rest.
     - trial runs of the grade, sign-off ``slack`` and ``clocks``
   * - G4
     - Moving the way_hit leaves 30 ps earlier would be undone by the clock
       plan's rule that delays every leaf more than 60 ps ahead of the
       latest sink, and a 240 ps floor leaves 4.4 ps to the 80 ps skew
       limit.
     - serious
     - No launch leaf is moved earlier. Capture leaves are delayed instead,
       and only while they stay no later than the latest sink, so the balance
       rule and the skew over all sinks are kept.
     - the project's clock script on the grade
   * - G5
     - Moving launch leaves earlier cuts hold margin at FF on their short
       paths, and hold buffers on the way_hit net would load the way select.
     - minor
     - Launch leaves stay. Delayed capture leaves get hold repair at both
       corners after the tree, as the 900 MHz flow does.
     - sign-off ``slack`` (hold at FF) of the grade
   * - G6
     - The grade section gave no spare-cell plan, and a lower density for
       the way select would leave the hold logic denser than it.
     - serious
     - The grade places the same 79 islands from the same script, with the
       hold-loop padding unchanged, and the lower-density region is held in
       reserve. The ECO script and a ``[frozen]`` configuration run on the
       grade's routed base.
     - floorplan check ``spare_islands`` on the grade
   * - G7
     - The plan's clock arrivals mix figures with and without OCV, and the
       ``tlb_`` inputs keep only +15.0 ps, less than one leaf's shift when a
       buffer changes.
     - minor
     - Arrivals are quoted as the sign-off timing reports them, with 5% OCV.
       The port registers stay on ordinary leaves and are held by the
       sign-off window check.
     - sign-off ``clocks`` and ``slack`` of the grade
   * - G8
     - The port budgets scaled from the exact 1,111.1 ps period would be
       450, 549 and 450 ps, not 451, 550 and 451 ps.
     - minor
     - None needed. The limits scale from 1,111 ps and round up, which is
       1 ps stricter. The plan says so.
     - sign-off ``sdc``
