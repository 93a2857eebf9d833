# Panaro-L1D

Panaro-L1D is the level-1 data cache of one server core: 64 KB in 16 ways of
64 sets with 64-byte lines, in ASAP7 at 900 MHz. Each line tag holds an 8-bit
pointer into a 256-entry, 4-way page-number cache instead of a 40-bit physical
page number. It serves one 16-byte load per cycle, or one store every two
cycles, with a load-to-use latency of 4 cycles. The block holds 16 data
macros (256x128), 7 tag macros (64x28), one page-number macro (64x256) and
43,999 standard cells after the clock tree and repair, of which 981 are
spare cells in 79 islands (108.8 um2, 1.6% of the cell area). A 1 GHz grade
of the same block, on the same outline, pins, macros and supply mesh, is in
progress (level `panaro_l1d_1ghz`).

![Layout](doc/images/panaro_l1d_layout.png)

*Routed layout of the base revision of run `layout_rules` (the flow of
commit c6cef98), 259.5 x 228.2 um core: data macros (blue) in mirrored pairs along the north
and south edges, tag banks in a column and the page-number macro at the east
end of the center band, registers green, other cells grey, spare islands
purple, clock buffers and gates red with the tree above the leaves in
orange, from the clock pin at the northeast corner to the root at the die
center.*

## Status

Two faults of the layout rules, which the sign-off command did not show,
are repaired in the flow, and the layout is built again (run
`layout_rules`, [runs/layout_rules.rst](runs/layout_rules.rst)):

- Release 1.1.1's clock pin is 64 nm wide on M7, twice the minimum width,
  and joins the router's wire at the die's north edge in a shape that
  breaks the design rule manual's M7.W.3 at (260.560, 232.434) um, in both
  revisions. The sign-off command's layout check reads 130 of the die's
  648 windows of 10 um; its default draw leaves that place out, and
  `--seed 11` reads it. The pin is now one M7 track wide (32 nm) and
  centered on its track, and `signoff run ... --only drc --seed 11` passes
  on both revisions of the new layout, its window over the pin holding one
  straight 32 nm M7 shape.
- The check's rule deck leaves some gaps at short edges unmeasured (a tip
  facing a longer edge on M1 to M3, and on M8 and M9). A new check,
  `make short-edge-gaps`, measures the manual's rules of that kind (M1 to
  M3 S.2 to S.5, M8 and M9 S.2 and S.3) on the whole GDS. The supply grid's
  M3 pads of the M2 to M5 via stacks were 34 nm tall, so that their side
  edges were short and the router kept only 18 nm from them where M3.S.2
  asks 25 nm (21 nm on the platform's stock design, where measured); they
  are now drawn 38 nm tall (`flow/pdn_pads.tcl`), and one M3 gap remains.
- The check fails on the new layout, and this is open: 15,058 gaps on M1
  (6,719 of M1.S.2, 6,111 of M1.S.4 and 2,228 of M1.S.5, down to 18, 19
  and 20 nm) and one on M3 (M3.S.2, 24 nm, the end of a signal wire above
  a supply pad at (88.749, 110.191) um), in the base and about the same
  in the ECO revision ([runs/short_edge_gaps_layout_rules.txt](runs/short_edge_gaps_layout_rules.txt)).
  `tb/pending` holds them under `short_edge_gaps`. Every M1 gap is
  at a V1 pad that the detailed router's pin access put partly outside a
  cell's M1 pin: 14,420 of the base's lie between a cell's M1 and such a
  pad, and 638 between two M1 shapes of one cell, whose edge a pad cuts
  short; with the router's V1 vias taken out of a copy of the layout, no
  M1 gap is left. The M3 gap lies between a signal's V3 pad and a supply
  stack's pad. The platform's stock design `gcd` has the same kinds of gap
  (run `gap_owners`, [runs/gap_owners.rst](runs/gap_owners.rst)). They are
  not repaired, and no change to the router's pin access has been tried.
- `make signoff GRADES=900mhz` built the layout from an empty `build/`
  (2 hours 7 minutes to GDS on this machine) and signed it off: base
  SIGNOFF PASS (29 groups; setup +6.8 ps at SS, hold +2.8 ps at FF), ECO
  revision SIGNOFF PASS (30 groups, `frozen` and `goals` among them;
  setup +6.6 ps, hold +3.3 ps; 21 spares, 44 nets). Every project check
  and the latency comparison pass on both, but for the short-edge gap
  check. `make handoff` was not run on this layout, so no release is made
  of it.

Release 1.1.1's layout is superseded by this one for the two repaired
rules; its note lists them ([doc/release_1.1.1.rst](doc/release_1.1.1.rst)).

Three faults found after release 1.1 are repaired in the RTL and the
project's checks:

- A one-cycle `core_rst_n` pulse in the cycle in which the engine started a
  write-back (of a snoop, a victim, a flush or a page walk) left the
  write-back buffer filling for good, so every later write-back, and with it
  every later snoop of a dirty line, victim eviction and flush, hung. The
  buffer's reset now outranks a start in the same cycle (commit 925269d).
  In the same commit, no `tlb_miss` rises in a cycle of the core reset, as
  no `l2_req` already did.
- The page walk took five cycles or more a set (322 cycles for one line in
  E, 768 for a page with every line in M). It now reads one set a cycle and
  stops only for a line of the page (commit 1544514): 66, 69, 80, 104, 255
  and 700 cycles for 1, 1, 8, 8, 64 and 64 lines in E, M, E, M, E and M
  (testbench run `test=translation,walk`, on both revisions' RTL), against
  64 cycles plus write-backs.
- The hold-loop check timed only the `way_hit` copy. It now times every
  group of startpoints of the hold term (the `way_hit` copy, `hold_pre`, the
  P3 state and, in the ECO revision, the fill hold's `p3_set`, `fill_set` and
  P3 fill flag) to the address and enable pins of the 23 data and tag
  macros, reports the worst path and the worst through the fill hold, and
  fails on an empty group (commit ddb3abb; `make hold-loop-bad` shows the
  failure in CI).

The testbench has a test for each that fails on the RTL before the repair:
one-cycle core resets at the write-back read of a snoop, a victim, a flush
and a walk, each followed by checked write-backs of every kind, a DTLB miss
decided as the reset comes, and the walk's length against the interface
specification's figure. Each case sweeps the pulse over seven edges before
its burst; after six of them only a snoop's write-back is checked, which a
stuck buffer also blocks, and every kind is checked after the seventh. A
new monitor in every run fails when `l2_req` or `tlb_miss` rises from the
edge after the reset is sampled to the end of the sweep.

The repairs change the RTL after its freeze, so the 900 MHz revisions were
laid out again. Release check `release_1_1_1d` built the new layout, and the
sign-off command passes both revisions on it, as do every project check and
the hand-off views. This is release 1.1.1
([doc/release_1.1.1.rst](doc/release_1.1.1.rst),
[runs/release_1_1_1d.rst](runs/release_1_1_1d.rst)):

- The run: `make signoff GRADES=900mhz SIGNOFF_ARGS=--record` from a clean
  checkout with an empty `build/`, the flow on its pinned 8 threads and the
  ECO script on 3, then `make handoff GRADES=900mhz` in the same checkout.
  It started at commit 950f755. While the post-route stage ran, the
  checkout moved to commit 5bedec8, which changes only the order of the
  sign-off steps and a check's work folder, and during the ECO revision's
  sign-off to commit 56e44f2, which changes only the hold-loop check (see
  below). Neither commit changes an input of a flow stage, so the layout is the one
  that 56e44f2 builds, and each later step ran at the commit of its time.
  Release 1.1.1 is commit 56e44f2.
- Two flow changes mend the clock of the failed check `release_1_1_1c`
  (commit ee04fe8, [runs/release_1_1_1c.rst](runs/release_1_1_1c.rst)).
  Each scan chain now starts and ends on the leaves nearest its clock's
  mean late arrival, since both ends are on port paths that the sign-off
  command holds within 5% of the period of the mean; `release_1_1_1c`
  began chain 14 on its latest leaf. And a clock gate that stands more than
  10 um from every load of its output once the tree is built is set beside
  the nearest one. In both runs this moved one gate, that of pseudo-LRU
  set 20, whose registers stand on both sides of data way 12's macro and
  whose tree the legalizer had put 22.8 um away across the macro; its
  registers now arrive 288.2 to 294.8 ps after the clock edge at SS, where
  `release_1_1_1c` had 342 to 369 ps.
- Base, `signoff/panaro_l1d.toml`: SIGNOFF PASS, 28 groups passing. Setup
  +5.9 ps at SS (func) and +677.9 ps (shift), hold +4.1 ps at FF, port skew
  22.8 ps at SS (limit 55.6 ps), clock slew 51.7 ps at TT, IR drop 1.14% on
  VDD and 0.96% on VSS, 108.19 mW at TT, 43,965 cells and 6,816.8 um2,
  wire length 790,868 um, no routing or deck violation, the bench's twelve
  runs, 99.8% of lines and 99.3% of branches, 29 of 30 mutants caught,
  `equiv` on every output and register.
- ECO revision, `signoff/panaro_l1d_eco.toml`: SIGNOFF PASS, 29 groups
  passing, `frozen` (`base_layers` among them) and `goals` with them: 0
  changes of ports, pins, pin order, outline, clock tree and base layers,
  no cell added or moved, 21 spare cells connected, 44 nets routed again
  and 46 others moved by the router, to no marker. Setup +5.9 ps at SS
  (func), hold +4.5 ps at FF, 108.09 mW, `equiv` on every output and
  register; the bench's runs on the patched RTL pass, with 99.6% of lines,
  99.0% of branches and 29 of 30 mutants. Its route ran beside the base's
  sign-off and took 69 minutes on 3 threads.
- The project's checks pass on both revisions: the clock script
  (insertion 313.4 ps at SS and 234.5 ps at FF, skew 62.9 and 56.8 ps,
  SLVT 10.9%), the hold loop (base +229.5 ps, at least the 100 ps kept
  for the ECO; ECO revision +9.1 ps, through the fill hold), the scan
  shift of all 16 chains (8,158 flip-flops), the four-state check of the
  RTL and of both final netlists, and the floorplan check of the base.
  The hold-loop check of the ECO revision crashed OpenSTA on its first run
  on this layout, in a search `-through` the fill hold's nets; commit
  56e44f2 finds the fill hold's worst path without `-through`, and the
  checkout moved to it before `make signoff` reached that check.
  The latency comparison of the two revisions (`make latency`) passes: 13
  of 16 outcomes the same, the 3 that the ECO holds within its limit (31,
  34 and 34 cycles against 34), last beats no later. `make signoff` ended
  with "Every sign-off step passed".
- `make handoff GRADES=900mhz` followed in the same checkout. The views of
  each revision were first written and checked by hand with the same make
  targets (`handoff-views`, `check-handoff`) beside the ECO revision's
  steps, so that they were ready before this README was written: the view check and
  the check of the stand-alone constraints pass on both (within 0.02 ps
  of sign-off's slack on the base and 0.04 ps on the ECO revision), and
  the Liberty views give the clock pin 288.5 ps of insertion at SS and
  218.7 ps at FF in both. The `make handoff` run then found the views
  written, checked them again with the same results, and ended with exit
  status 0.
- The layout was built as release 1.1's was: global route with no
  overflow and every path group positive (the page walk at +18.8 ps), a
  detailed route that converged in 49 minutes, and a post-route stage of
  two rounds with no marker; the flow to GDS took 3 hours 21 minutes.
- The commits after 56e44f2 change documents, run records, report excerpts
  and the layout picture, nothing that builds the layout.

Release 1.1 is commit 8b3b87d ([doc/release_1.1.rst](doc/release_1.1.rst))
is the release of the RTL before the repairs. Its figures come from run `release_1_1b`:
`make signoff SIGNOFF_ARGS=--record` at that commit from a clean checkout
with an empty `build/`, the flow on 8 threads, then `make handoff` in the
same checkout ([runs/release_1_1b.rst](runs/release_1_1b.rst)). `make
signoff` ran every step and every step passed. An earlier release check at
commit 1ae74e2 (run `release_1_1`) failed the latency comparison of the ECO
revision ([runs/eco_fill_wait.rst](runs/eco_fill_wait.rst)). Release 1.0 is
commit 5ba0b8f ([doc/release_1.0.rst](doc/release_1.0.rst)).

- `signoff/panaro_l1d.toml` (base): SIGNOFF PASS, 28 groups passing.
- `signoff/panaro_l1d_eco.toml` (ECO): SIGNOFF PASS, 29 groups passing, `frozen` (`base_layers` among them) and `goals` with them: no cell added, moved, removed or resized, 21 spare cells connected, 44 nets routed again.
- The project's checks on each revision: the clock script (insertion
  315.6 ps at SS against 350 ps), the hold loop, the scan shift of all 16
  chains and the four-state reset check of the final netlist (and the RTL),
  the floorplan check with the spare islands (base), and the latency
  comparison of the two revisions (`make latency`): all pass.
- `make handoff` in the same checkout wrote the views of both revisions,
  and the view check and the check of the stand-alone constraints passed on
  each.
- The pending list (now `tb/pending`, since the testbench and reference
  model are locked) holds no 900 MHz item.

Release 1.2, which adds the 1 GHz grade, is not made. Three release
checks have been run, each `make signoff SIGNOFF_ARGS=--record` from a
clean checkout with an empty `build/`, both grades side by side (8 and 7
threads):

- Run `release_1_2` at commit b15c048
  ([runs/release_1_2.rst](runs/release_1_2.rst)) did not complete as one
  run: the grade's GDS merge ran beside the finish step under `make
  signoff`'s `-j 2` and failed (fixed in commit c3d58c4).
- Run `release_1_2b` at commit 455ce1e
  ([runs/release_1_2b.rst](runs/release_1_2b.rst)): every 900 MHz step
  passed; the grade's post-route stage stopped on a held clock gate
  (RSZ-3017, fixed in commit 545ca66).
- Run `release_1_2c` at commit c0cbae6
  ([runs/release_1_2c.rst](runs/release_1_2c.rst)): every 900 MHz step
  passed again with the same figures. The grade's clock now meets its
  limits (insertion 329.5 ps at SS, skew 66.2 ps at SS and 56.1 ps at FF),
  but its base fails the sign-off command's `slack` group by 3.6 ps of
  setup at SS on one endpoint of the page-number walk
  (`u_pn_cache.line_index_q[1]`), which the post-route repair left failing
  through three rounds. Commit 5bc79d7 buffers that kind of wire; tried on
  this run's layout (`grade_1ghz_4`), it met setup (+6.0 ps at sign-off)
  but its new route left one spacing violation beside the clock trunk, and
  it has not been built by a release check. `make handoff` was not run on this build.

The 900 MHz revisions were closed again in run `release_1_2` with the flow
of commit b15c048, and to the same figures in runs `release_1_2b` (commit
455ce1e) and `release_1_2c` (commit c0cbae6), whose flow changes only steps
that the 900 MHz grade does not turn on or that find nothing to do there:

- Base: SIGNOFF PASS, 28 groups passing. The clock script (315.6 ps
  insertion at SS, 58.9 ps skew), the hold loop (+269.7 ps), the scan shift,
  the four-state check and the floorplan check pass. Figures that moved
  against `release_1_1b`: setup at SS +7.4 ps (was +7.7), hold at FF +4.7 ps
  (was +4.9), clock slew at TT 49.0 ps (was 49.3), wire length 778,436 um
  (was 778,433); power (108.36 mW), IR drop, cells and area are unchanged.
- ECO: SIGNOFF PASS, 29 groups passing, `frozen` (`base_layers` among
  them) and `goals` with them: 21 spare cells connected, 44 nets routed
  again and one more moved by the router, no cell added or moved. Setup
  +7.4 ps, hold +5.1 ps (was +5.3), the hold loop +269.3 ps, the clock
  script, scan shift and four-state check pass, and so does the latency
  comparison of the two revisions (`make latency`).

The table of the 900 MHz grade below gives the figures of `layout_rules`.

Open for the 900 MHz grade:

- The gaps at short edges on M1 (15,058) and the one on M3, listed under
  Status above; the short-edge gap check fails on both revisions.
- The short-edge gap check does not count a marker that KLayout reports
  inside a cell, and KLayout reports there a gap around a cell that is
  placed once: on a probe layout the check passes a 20 nm M1.S.2 gap
  between two cells placed once each, and on the base of `layout_rules` it
  leaves uncounted two gaps at a router V1 pad on the one CKINVDCx10
  (M1.S.4 of 22 nm, M1.S.5 of 26 nm; `gap_owners`). The check is not
  changed yet.
- The worst setup path is launched later than it is captured. In
  `layout_rules` it is the page walk's, from `u_pn_cache.bg_lock_set[2]`
  on a leaf of the north-east register tree to `u_pn_cache.bg_row[147]` on
  one of the south-west tree: launch 292.6 ps, capture 219.6 ps at SS, each
  with 5% OCV, 73.0 ps against the path at +6.8 ps of slack
  ([runs/setup_ss_layout_rules.txt](runs/setup_ss_layout_rules.txt); in
  `release_1_1_1d` 73.8 ps to `bg_row[61]`).
  The tree stage delays the response registers' leaves until they arrive
  no earlier than the latest `way_hit` leaf; the step that delays the
  capture leaves of near-failing paths is turned on in the 1 GHz grade
  only, so nothing in this grade balances the two register trees of the
  page walk.
- The ECO revision's hold loop keeps +6.7 ps at SS through the fill hold
  in `layout_rules` (+9.1 ps in `release_1_1_1d`), positive as delivery
  asks but thin: its set compare sits on spare cells up to 21 um from the
  places that the ECO script computes, and takes the loop from the base's
  +232.4 ps down to that.
- The post-route stage's first round routes every net again and its
  estimate can't foresee a whole new route (36 ps too well in both
  `release_1_1b` and `release_1_2`, 10.0 ps in `release_1_1_1c`, 49.4 ps in
  `release_1_1_1d`, where it read -44.0 ps on the way select); the later
  rounds, which route only their nets, came within 1.4 ps in those runs.
  In `layout_rules` the second round's estimate, on 25 nets, was 43 ps too
  well at `core_rsp_data[14]`, and the third and last round met setup
  with +6.8 ps.

## The 1 GHz grade

The grade has its own limits (`clk` at 1.0 ns, the neighbors' budgets scaled
to 401, 451, 550 and 451 ps, every other target as at 900 MHz), its two
sign-off configurations, a frozen table against the 900 MHz base, its own
build folders beside the 900 MHz ones, and the plan's section on its budgets
with a review of that section. Its bench passes at 1.0 ns, and CI places it
and runs the early sign-off and the floorplan check on it, with its macros
and now its pins compared with the 900 MHz placement.

It is not signed off, and `tb/pending` lists it. Its latest base built by
a release check, run `release_1_2c` at commit c0cbae6
([runs/release_1_2c.rst](runs/release_1_2c.rst)), fails the sign-off
command on setup alone and passes every project check:

- SIGNOFF FAIL of `signoff/panaro_l1d_1ghz.toml`: 28 groups pass, `slack`
  fails with setup -3.6 ps at SS (func) on
  `u_pn_cache.pn_row_q[111]` to `u_pn_cache.line_index_q[1]`, the one
  failing endpoint of 19,091; hold +8.7 ps at FF. `frozen` against the
  900 MHz base passes with 0 changes of ports, pins, pin order, outline and
  the layers V7 to M9.
- The clock script passes: insertion 329.5 ps at SS and 244.3 ps at FF,
  skew 66.2 ps at SS and 56.1 ps at FF, SLVT 14.9% (6,665 of 44,662 cells).
  The floorplan check (all 967 signal pins and 24 macros as in the 900 MHz
  base, the spare islands), the hold loop at SS (+200.8 ps), the scan shift
  and the four-state check pass.
- The grade's ECO revision was not made in this run: its sign-off target
  was stopped by a stray `kill` after the base's floorplan check (see the
  run record).

The clock took three attempts. With the 900 MHz grade's leaf goal of 60 ps
(`release_1_2`) the skew at SS was 87.0 ps; with 45 ps (`grade_1ghz_2`) the
leaves spanned 46.2 ps at the tree stage but the routed sinks 114.6 ps, and
the insertion was 381.7 ps, from one sink
([runs/release_1_2b.rst](runs/release_1_2b.rst),
[runs/clock_shift.txt](runs/clock_shift.txt)): the branch net
`clk_branch_25_0` reached a leaf 24 um from its driver, across the macro of
data way 12, by a route to the macro's top edge and back down on M7, 83 ps
of wire at SS. The tree stage estimates wires from placement and cannot see
that. Commit c0cbae6 acts on the routed clock instead: each post-route round
traces the sinks later than the clock limits less 10 ps, at SS and FF, to
their stage of most wire delay and, over 40 ps, moves that load to a second
buffer of the driver's master placed at it. In trial `grade_1ghz_3`
([runs/grade_1ghz_3.rst](runs/grade_1ghz_3.rst)) and again in
`release_1_2c` it split that one net in the first round, and the sinks then
spanned 66.3 ps at SS.

The setup miss is new in `release_1_2c`: the endpoint was the worst of
`grade_1ghz_2` too, at +1.3 ps, and here the repair left it at -3.6 ps in
all three rounds. Its last gate, an OA31x2 (SLVT, the largest size), drives
one D pin 85 um away through 50.5 ps of wire, and the repair's moves put no
repeater on a net of one load. Commit 5bc79d7 adds a step to each round:
every endpoint still failing after the repair has its wire arc of most
delay, over 30 ps, buffered halfway, and sizing and hold repair run again.
Trial `grade_1ghz_4` ([runs/grade_1ghz_4.rst](runs/grade_1ghz_4.rst)) ran
one such round on the finished route of `release_1_2c`: +6.0 ps at SS once
routed, and the sign-off command's `slack` group passes on that layout
(setup +6.0 ps, hold +8.7 ps), as do `frozen`, the clock script (329.1 ps,
skew 65.8 ps at SS and 55.8 ps at FF), the hold loop (+200.8 ps), the scan
shift, the four-state check and the floorplan check. But the sign-off
command's `routing` group fails on that layout: one Metal Spacing violation
on M6 between the new buffer's input net and the clock trunk
(`clk_trunk_1`), which the route session's detailed route did not report.
Its ECO revision, by the same script (21 spares, 44 nets, no marker),
passes `frozen`, `goals`, `equiv` and `slack` (+6.0 ps), the clock script
and the hold loop (+198.9 ps), and fails `routing` on the same violation,
which it keeps with the base's layers.

| Grade figure | 900 MHz base, `release_1_2c` | 1 GHz base, `grade_1ghz_2` | 1 GHz base, `release_1_2c` | 1 GHz base, `grade_1ghz_4` (trial) |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL: `slack` | SIGNOFF FAIL: `routing` (1 spacing violation), `record` (no recorded row) |
| Setup at SS, func | +7.4 ps | +1.3 ps | -3.6 ps | +6.0 ps |
| Hold at FF | +4.7 ps | +7.2 ps | +8.7 ps | +8.7 ps |
| Clock insertion at SS / FF | 315.6 / 235.0 ps | 381.7 / 292.8 ps (fails 350 ps) | 329.5 / 244.3 ps | 329.1 / 244.1 ps |
| Clock skew at SS / FF | 58.9 / 50.6 ps | 114.6 / 104.1 ps (fails 80 ps) | 66.2 / 56.1 ps | 65.8 / 55.8 ps |
| Hold loop at SS | +269.7 ps | +203.9 ps | +200.8 ps | +200.8 ps |
| SLVT share | 9.6% | 14.9% | 14.9% | 14.9% |
| Power at TT, workload (estimate) | 108.36 mW | 117.06 mW | 117.04 mW (+8.68 mW, +8.0%) | 117.04 mW |
| Leakage at TT (estimate) | 3.25 mW | 3.29 mW | 3.29 mW (+0.04 mW) | |
| 96 copies: power / leakage | 10.40 W / 312.1 mW | 11.24 W / 316.1 mW | 11.24 W / 316.1 mW | |
| Cells, area | 43,286, 6,764.7 um2 | 44,661, 6,964.3 um2 | 44,662, 6,964.3 um2 | 44,663, 6,964.5 um2 |

Power and leakage come from `make grade-power`
([runs/grade_power.txt](runs/grade_power.txt), the two bases of
`release_1_2c`); of the 8.68 mW that the grade costs per copy, 6.54 mW is
the SRAM macros' power at the higher clock rate, 0.97 mW the clock
network's and the rest the other standard cells'; over the chip's 96
copies that is 0.83 W more (11.24 W against 10.40 W) and 4.0 mW more
leakage (316.1 against 312.1 mW). The leakage barely moves with the SLVT
share (9.6% to 14.9%), since the macros' views carry most of it. The worst
paths of the grade base of `release_1_2c`
([runs/setup_ss_1ghz_release_1_2c.txt](runs/setup_ss_1ghz_release_1_2c.txt),
[runs/hold_ff_1ghz_release_1_2c.txt](runs/hold_ff_1ghz_release_1_2c.txt))
and the layout picture of the trial base of `grade_1ghz_4`
([doc/images/panaro_l1d_1ghz_layout.png](doc/images/panaro_l1d_1ghz_layout.png))
are recorded; those of the earlier runs stay in `runs/`.

Still open for release 1.2:

- The spacing violation beside the clock trunk. The trunk's wiring rule
  gave three times the width and twice the spacing on M6 and M7 (0.096 and
  0.064 um), while the kit's LEF asks 0.072 um beside a wire that wide.
  Commit ee04fe8 gives the rule 0.072 um in both grades; the 900 MHz
  release check `release_1_1_1c` routed with it to no marker, and a grade
  layout with it has not been routed yet
  ([runs/trunk_spacing.rst](runs/trunk_spacing.rst)).
- The repaired RTL's page walk misses the grade's clock at global route by
  29.9 ps, from the engine's set register to `u_pn_cache.line_index_q[1]`,
  by the RTL through the pseudo-LRU's choice of the victim; every other
  path group has +4.2 ps or more there, and the hold loop +228.6 ps. The
  post-route repair has not been tried on it, and a change that takes the
  victim choice off the path would change the RTL.
- The crowded band below the channel mouth of ways 10 and 11, which the
  grade's placement shared with the 900 MHz grade's (76% of an 8 um square
  after global route; [runs/band_crowding.rst](runs/band_crowding.rst)).
  Both grades now keep release 1.1's pins, which brought the 900 MHz
  placement to 63% there; the grade has not been placed with them since.
- Then a release check of all four configurations, on the repaired RTL, as
  one `make signoff` from a clean checkout, with the grade's base and ECO
  signed off and every check passing, `make handoff` of all four, and
  `doc/release_1.2.rst`.

## Targets of the 900 MHz grade

Layout figures come from run `layout_rules` (the flow of commit c6cef98,
sign-off steps at ff196a5), the repaired RTL; the walk figures come from the testbench at this
commit. Every figure with an SRAM on its path, the clock figures at the
SRAM pins, the drop and the power rest on the SRAMs' typical-only views and
are estimates.

| Target | Limit | Base revision | ECO revision | Source |
| --- | --- | --- | --- | --- |
| Load bandwidth | 16 bytes per cycle | 16.0 | 16.0 | sign-off bench `test=workload` |
| Store rate | 0.5 per cycle | 0.5 | 0.5 | same |
| Load-to-use latency | at most 4 cycles | 4 | 4 | same |
| Page walk, from a refill to the held access's `l2_req`, beyond the same refill without a walk | 64 cycles plus write-backs | 66, 69, 80, 104, 255 and 700 cycles for 1, 1, 8, 8, 64 and 64 lines in E, M, E, M, E and M (release 1.1: 322 to 768) | the same | bench `test=translation,walk` |
| Setup at SS, 1.111 ns, OCV 5% | WNS >= 0 | +6.8 ps func, +681.8 ps shift (met) | +6.6 ps func, +681.8 ps shift (met) | sign-off slack |
| Hold at FF | WNS >= 0 | +2.8 ps, both modes (met) | +3.3 ps, both modes (met) | sign-off slack |
| Hold loop slack at SS | positive, 100 ps kept for the ECO | +232.4 ps, the worst over every group of the hold term's startpoints (met) | +6.7 ps, through the fill hold, from `p3_set[4]` to `u_tag_bank[2]` `ce_in` (met); the groups without the fill hold +232.7 ps or more | hold-loop script |
| Clock insertion delay | at most 350 ps | 315.4 ps at SS, 233.7 ps at FF (met) | 315.4 ps at SS, 233.7 ps at FF (met) | clock script |
| Clock skew, all sinks | at most 80 ps | 62.7 ps at SS, 54.7 ps at FF (met) | 62.7 ps at SS, 54.7 ps at FF (met) | clock script |
| Port skew of port-path registers | within 5% of the period of their mean arrival | 22.7 ps at SS, 20.0 ps at TT, 20.2 ps at FF (limit 55.6 ps) | 22.7 ps at SS, 20.0 ps at TT, 20.2 ps at FF | sign-off clocks |
| Clock slew at TT | at most 60 ps | sign-off clocks pass; 47.3 ps worst | sign-off clocks pass; 47.3 ps worst | sign-off clocks |
| SLVT share of cells | at most 28% | 11.0% | 11.0% | clock script |
| Outline | 263.584 x 232.434 um die | kept | kept, with ports, pins, pin order, the clock tree and every base layer, V7 to M9 among them (0 changes) | floorplan check; ECO sign-off `frozen` |
| Routing | no overflow, no DRC marker | 0 overflow, 0 markers (met) | 44 nets routed again and 48 others moved by the router, 0 markers after the first session (met) | flow logs, sign-off routing |
| DRC | no marker beyond a stock block's | pass, and pass with `--seed 11`, whose windows include the clock pin | pass, and pass with `--seed 11`, whose windows include the clock pin | sign-off drc |
| Gaps at short edges, design rule manual sections 3.12 and 3.18 | none under its rule | 15,058 on M1 and 1 on M3 (missed) | 15,045 on M1 and 1 on M3 (missed) | short-edge gap check |
| LVS | clean | pass | pass | sign-off lvs |
| Static IR drop | at most 2% per rail | 1.14% VDD, 0.96% VSS (met, estimate) | 1.14% VDD, 0.96% VSS (met, estimate) | sign-off ir |
| ECO size | at most 200 cells added, 400 moved |  | 0 added, 0 moved, 21 spare cells connected (met) | sign-off frozen and goals |
| ECO equivalence | proved |  | pass, final netlist against the patched synthesis | ECO sign-off equiv |
| Port latencies | as the base, but for the hold the ECO specifies | per outcome, `make latency` | met: 13 of 16 outcomes the same, the 3 that the ECO holds within its limit (31, 34, 34 cycles against 34), last beats no later | latency comparison |
| Power | none set | 108.21 mW at TT (estimate) | 108.11 mW at TT (estimate) | sign-off power, workload activity |
| Slew, capacitance, fanout | Liberty's limits at every corner | no pin over (met) | no pin over (met) | sign-off electrical |
| Scan chains | 16, flushed | 16 chains, 8,158 flip-flops (33 spare), shift passes | 16 chains, 8,158 flip-flops, shift passes | scan shift of the final netlist |
| Cell area | none set | 6,820.7 um2, 43,999 cells, of which 981 spare cells of 108.8 um2 | 6,820.7 um2, the same cells | sign-off size; floorplan check |

Known weaknesses: an M line whose tag parity fails is dropped with its data,
and page-number parity is written but not checked. Three mutants survive the
base bench: a DTLB write guard (mutant 1), the DTLB's shootdown guard of a
refill (93) and an L2-port term (96), numbered as drawn on the repaired RTL
(1, 92 and 95 before it). Each is proved to change nothing at the ports by
induction (`scripts/mutant_equiv/prove.sh`), run again on the repaired RTL
at commit 6e870df: all three proved, in 34 parts, and each proof's bad
input (`tests/cases/mutant_*.patch`) still gives a counterexample. In
the ECO revision the store-stream mutant of the fill state (107) survives
too, because there no store meets a beat write outside a hold. In the ECO
revision the spare flip-flop that holds the fill-active flag at P3 has no
reset, and the base's compare of the beat count with the held chunk stays
in place without a load. The
ECO uses one new flip-flop, not the two of the requirements' estimate, since
the second would duplicate an existing register. The clock slew at TT meets
its limit on the routed layout only after the post-route stage splits the
leaves behind the small clock gates. The spare flip-flops sit only in the
islands of the center band, since elsewhere the nearest ungated clock leaf
lies up to 115 um away; a change that needs a flip-flop outside the band
needs clock wiring of its own.

## How it was closed

The first routed layout (`route_first`) failed sign-off. Each class of miss
was worked at its cause:

| Class | Change | Result |
| --- | --- | --- |
| Setup at SS | layer capacitance fitted to extraction, global-route repair to a 45 ps margin, way select cells moved out of the pin channels, timing repair on the routed database as its own stage | +7.7 ps at sign-off (`release_1_1b`) |
| Hold at FF | chains restitched by clock arrival after the tree, hold repaired without reaching a cap | +4.9 ps at sign-off (`release_1_1b`) |
| Scan enable | `scan_en` free in the flow's constraints under a 5 ns bound, buffered by the placer | no pin over the limits at sign-off |
| Clock tree | trunk and taps by script, trees behind the large gates built by location with leaves split by radius only where needed, trunk rule at three times the minimum width, clock leaves over 52 ps at TT split after routing | sign-off clocks and the clock script pass |
| Static IR drop | grid redesigned over the tag column and at the bumps | 1.21% VDD, 0.96% VSS (estimate, `release_1_1b`) |
| RTL check | synthesis without state recoding | sign-off rtl passes |
| Surviving mutants | fill beat cycle specified and tested, the three survivors proved equivalent | bench, coverage and mutant runs; `prove.sh` on mutants 1, 93 and 96 (the repaired RTL) |
| Slew at every corner | 10% margin at global route, slew repair after routing, buffers for the loads that extraction reads over the limit, taps and select cells out of the channel mouths | no pin over the limit at sign-off |
| ECO route | new flip-flop on its leaf's scan enable; each detailed route in an OpenROAD session of its own, after the router kept stale state in the session that stopped on DRT-1231 | 0 markers in the second session (`eco_session`) |
| Metal-only ECO | 79 spare islands placed by script before global placement, inputs tied, flip-flops on the nearest ungated leaf and in the chains; the ECO script maps the change onto the nearest unused spares and routes only its nets, each post-route and ECO route in a session of its own | 21 spares, 44 nets, base layers frozen (`release_1_1b`) |
| Port latencies of the ECO | the held access leaves the fill wait only when the fill ends; a spare inverter on its island's tie drives the base's wait gate so that `fill_active` alone ends the wait (`eco_fill_wait`) | every outcome within what the ECO allows (`release_1_1b`) |
| Clock insertion with the islands | the buffer that the tree builder moves to its root taken out, SRAM clock buffers on a sibling of the branch driver, far leaves on branches of their own (`clock_insertion`) | 315.6 ps at SS against 360.4 ps in `spare_islands` |
| Skew against the way select | response leaves delayed until no earlier than the latest way_hit leaf | 33.6 ps against the worst path, from 66 ps in release 1.0 |
| Layout rules beyond the deck's reach | clock pin one M7 track wide (M7.W.3), supply stacks' M3 pads 38 nm tall (M3.S.2), gaps at short edges measured on the whole GDS | the layout check passes with `--seed 11` over the pin; one M3 gap left, the M1 gaps open (`layout_rules`) |

Also closed: the specification and its review table, the two protocol
models, the reference model, the RTL of every unit (frozen, see below), the
self-checking testbench (twelve runs, with coverage and mutants in CI), the
four-state reset check, the constraints of both modes, the flow from
synthesis to GDS with its scan, clock tree, routing, post-route repair and
hand-off steps, the ECO revision's RTL and bench patches, its ECO script and
its sign-off configuration, and the floorplan, scan and constraint checks in
CI.

RTL freeze: the RTL is frozen at commit 18769c2, together with the outline
(`DIE_AREA` and `CORE_AREA` in `flow/config.mk`), with three changes since,
each for a failing test: no `l2_req` or `tlb_miss` in a core reset and the
write-back buffer's reset ahead of a start (d577e10, 925269d), and a page
walk that reads one set a cycle (1544514, 0dc9797); the plan's section RTL
freeze lists them. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

## Using it

You need the tools of this machine kind: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Yosys, OpenROAD, KLayout and its Python module, Verilator, Icarus Verilog,
Python 3 with docutils and numpy, jq and patch for the ECO revision's
sources, and rumur for the protocol models.

| Command | What it does |
| --- | --- |
| `make test` | the checks of every landing (the CI runs exactly this) |
| `SPEED_GRADE=1ghz` | on any flow, check or ECO target: the 1 GHz grade, in `build/flow_1ghz` and `build/eco_1ghz` (the default is `900mhz`) |
| `make bench` | the testbench's twelve runs through `signoff`, at the grade's period |
| `make mutants` | coverage and mutants through `signoff` |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make ci-place` | synthesis through detailed placement, with the early sign-off run and the floorplan check |
| `make placed-timing` | setup and hold at SS and FF on the placed design |
| `make hold-loop` | the hold loop's slack on its own, from every group of the hold term's startpoints (`make hold-loop-bad` shows it failing on an empty group, and on a fill hold that no path to the SRAM pins passes) |
| `make route-repair` | timing repair on the routed database by ECO, written as the database that the finishing stage reads |
| `make finish` | the flow to the routed and repaired database and GDS |
| `make eco-bench` | the ECO revision's bench on the patched copy of the sources in `build/eco/` |
| `make eco-finish` | the ECO script on the routed base database: the changed logic mapped onto spare cells, only its nets routed again, GDS |
| `make eco-nets` | the nets that the ECO revision rerouted, with their layers, against the base |
| `make latency` | the directed latency run on the base and the patched RTL, compared outcome by outcome (`make latency-bad` shows the comparison failing on a planted one-cycle difference) |
| `make short-edge-gaps` | the design rule manual's spacing rules that depend on the length of the facing edges (M1 to M3 S.2 to S.5, M8 and M9 S.2 and S.3), measured by KLayout on the whole routed GDS of the base (`FINAL_GDS=` for another layout); a run of `make signoff` runs it on both revisions (`make short-edge-gaps-bad` shows it failing on one bad gap of each kind and on a missing report) |
| `make short-edge-gap-owners` | what draws each edge of the gaps that `make short-edge-gaps` found on the same layout (a cell's M1, a via's pad, a wire), counted by rule; a report with no bar, run on both revisions by `make signoff` |
| `make check-clock` | insertion, skew and SLVT share of the routed base, on its extracted parasitics |
| `make clock-shift` | each clock sink's arrival at SS at the tree stage against the routed layout's, per branch below the root, with the stages that gained most (`make clock-shift-bad` shows it refusing a file that has lost a sink) |
| `make check-floorplan-routed` | the floorplan check on the routed base: outline, pins, macros, grid and the spare islands, and for the 1 GHz grade its macros and signal pins against the 900 MHz base (`make check-floorplan-spare-bad` and `make check-floorplan-macro-bad` show it failing on an untied spare input and on a moved macro and pin) |
| `make pin-file` | the 900 MHz base's signal pins, from its placed database, as the pin file that both grades put back after the stock pin placer (`constraints/panaro_l1d_pins.tcl`, release 1.1's pins; on the current base it rewrites the file unchanged) |
| `make grade-power` | power, leakage and SLVT share of both grades from their sign-off reports, per copy and for 96 copies (`runs/grade_power.txt`; `make grade-power-bad` shows it refusing a report without its leakage) |
| `make signoff` | both grades to GDS side by side (8 and 7 threads), then for each grade the base's `signoff` run and checks beside the ECO revision's route, `signoff` run and checks (the ECO revision's `signoff` run after the base's), and the short-edge gap check and its owner trace on both revisions; the check fails on the open M1 gaps, so the target ends with an error; `GRADES=900mhz` for one grade |
| `make handoff` | the hand-off views of both revisions of both grades (GDS, LEF, Liberty at SS and FF, netlist, SPEF, stand-alone SDC), each checked; needs the sign-off reports of `make signoff` |
| `make check-handoff-sdc` | the stand-alone constraints read without the sign-off command, their slack at SS and FF against sign-off's (`make check-handoff-sdc-bad` shows it failing) |
| `make layout-picture` | the small layout picture of the routed base (`doc/images/panaro_l1d_1ghz_layout.png` for the 1 GHz grade) |
| `make drop-map` | the drop map of a sign-off run's IR reports |
| `make model` | the two Murphi models of the protocol (outside CI) |
| `make docs` | the documents in doc/ as HTML |

Build outputs go to `build/`, which may be a link to a cache folder. Each flow
stage is redone when the content of its inputs changes.

## Documents

- [Plan](doc/plan.rst): the specification, with floorplan, clocking, power grid and budgets
- [Interface](doc/interface.rst): ports, outcomes, ordering rules and registers
- [Microarchitecture](doc/microarchitecture.rst): array arbitration, background work and assertions
- [Design review](doc/design_review.rst): faults found in the plan, their fixes and their tests
- [Integration notes](doc/integration.rst): pins, clocks, resets, scan and hand-off views
- [Release 1.1.1](doc/release_1.1.1.rst): the repaired RTL's release: its commit, verdicts, figures and open items of both revisions
- [Release 1.1](doc/release_1.1.rst): the release of the RTL before the repairs, commit 8b3b87d
- [Release 1.0](doc/release_1.0.rst): the earlier release, commit 5ba0b8f
- [Runs](runs/README.rst): the record of every flow run that decided something
