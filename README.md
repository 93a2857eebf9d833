# Panaro-L1D

Panaro-L1D is the level-1 data cache of one server core: 64 KB in 16 ways of
64 sets with 64-byte lines, in ASAP7 at 900 MHz. Each line tag holds an 8-bit
pointer into a 256-entry, 4-way page-number cache instead of a 40-bit physical
page number. It serves one 16-byte load per cycle, or one store every two
cycles, with a load-to-use latency of 4 cycles. The block holds 16 data
macros (256x128), 7 tag macros (64x28), one page-number macro (64x256) and
43,286 standard cells after the clock tree and repair, of which 981 are
spare cells in 79 islands (108.8 um2, 1.6% of the cell area). A 1 GHz grade
of the same block, on the same outline, pins, macros and supply mesh, is in
progress (level `panaro_l1d_1ghz`).

![Layout](doc/images/panaro_l1d_layout.png)

*Routed layout of the base revision of release check `release_1_1_1c`
(commit ee04fe8, the repaired RTL, not signed off), 259.5 x 228.2 um core: data macros (blue) in mirrored pairs along the north
and south edges, tag banks in a column and the page-number macro at the east
end of the center band, registers green, other cells grey, spare islands
purple, clock buffers and gates red with the tree above the leaves in
orange, from the clock pin at the northeast corner to the root at the die
center.*

## Status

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

The repairs change the RTL after its freeze, so the 900 MHz revisions need
a new layout. Release check `release_1_1_1c` built it; the sign-off
command fails it on one item, and the project's clock script on the same
clock sink, so no signed-off layout carries the repairs yet
([runs/release_1_1_1c.rst](runs/release_1_1_1c.rst)):

- The run: `make signoff GRADES=900mhz SIGNOFF_ARGS=--record` at commit
  ee04fe8 from a clean checkout with an empty `build/`, the flow on its
  pinned 8 threads. Against the stopped check `release_1_1_1b` (commit
  6e870df), ee04fe8 keeps release 1.1's pins in both grades (the stock pin
  placer had moved 949 of the 967 signal pins for the repaired RTL and
  crowded the mouth of the north pin channel between data ways 10 and 11
  until the detailed route could not finish;
  [runs/band_crowding.rst](runs/band_crowding.rst)), and spaces the clock
  trunk 0.072 um apart on M6 and M7, as the kit's spacing table asks
  ([runs/trunk_spacing.rst](runs/trunk_spacing.rst)).
- The layout was built as release 1.1's was: global route with no
  overflow and every path group positive (the page walk at +18.6 ps, where
  `release_1_1_1b` missed by 23.5 ps), a detailed route that converged in
  55 minutes, and a post-route stage that ended after two rounds with no
  marker.
- Base, `signoff/panaro_l1d.toml`: SIGNOFF FAIL, on `clocks` alone. Every
  other group passes: setup +4.5 ps at SS (func), hold +3.7 ps at FF, IR
  drop 1.14% on VDD and 0.96% on VSS, 108.19 mW at TT, 43,904 cells and
  6,817.1 um2, no routing or deck violation, the bench's twelve runs, 99.8%
  of lines and 99.3% of branches, 29 of 30 mutants caught, `equiv` on every
  output and register.
- The failing item: sign-off holds the registers on port paths within 5%
  of the period (55.6 ps) of their mean clock arrival, at every corner.
  One of 887 is over, at SS (86.0 ps after the mean) and TT (65.5 ps):
  `u_plru.g_set[20].g_node[12]`, the first flip-flop of scan chain 14,
  which `scan_in[14]` feeds. The restitch after the clock tree starts each
  chain on its latest clock leaf, and here that leaf is behind the clock
  gate of pseudo-LRU set 20, whose two stages gained 32.6 and 25.0 ps once
  routed while the rest of the tree got about 28 ps faster. That gated
  tree's buffers stand 20 to 26 um west of the gate and of five of its
  registers, so its wires run there and back.
- The project's clock script fails on the same sink: insertion 369.3 ps at
  SS against 350 ps, skew 119.8 ps at SS and 82.0 ps at FF against 80 ps.
  The four-state checks of the RTL and the final netlist, the scan shift,
  the hold loop and the floorplan check left no failure mark.
- The mend, on branch `fix-chain-ends` (commit 396f4c7), takes each chain's
  first and last flip-flop from a leaf nearest the clock's mean late
  arrival, both ends being on port paths. Tried at the tree stage on the
  placement of `release_1_1_1c`, it put the ends of all 16 chains within
  3 ps of the mean at SS. It is not in the main line until a build of it
  routes. It does not move set 20's tree, so the clock script still needs
  a mend: set 20's registers stand in the two pin channels on either side
  of data way 12's macro, their center lies on the macro, and the
  legalizer put the gate in one channel and its tree in the other;
  legalizing the gates before the tree is built, tried once, left both
  where they were.
- ECO revision, `signoff/panaro_l1d_eco.toml`: SIGNOFF FAIL on the same
  `clocks` item (the base's clock tree, unchanged). Every other group
  passes: `frozen` with 0 changes of ports, pins, clock tree and base
  layers, `goals` with 0 cells added or moved, `equiv`, setup +4.4 ps at SS
  and hold +3.8 ps at FF, 108.09 mW. Its ECO route took 21 spares and 44
  nets to no marker. Its project checks had not ended when this was
  written, and `make handoff` was not run.
- Earlier starts on the repaired RTL: `release_1_1_1` (commit 0dc9797, 12
  threads) was stopped at global route, and `release_1_1_1b` (commit
  6e870df) in detailed routing, at 1,532 markers after 13 iterations.
- The commits after ee04fe8 change documents, run records and the layout
  picture, and branch `fix-chain-ends` the scan restitch.

Release 1.1 is commit 8b3b87d ([doc/release_1.1.rst](doc/release_1.1.rst))
and stays the current release, for the RTL before the repairs. Its figures come from run `release_1_1b`:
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

The table of the 900 MHz grade below still gives `release_1_1b`'s figures.

Open for the 900 MHz grade:

- The worst setup path is still launched later than it is captured: the
  response registers take delay buffers until they arrive no earlier than
  the latest `way_hit` leaf at the tree stage, and the skew against the path
  fell from 66 ps in release 1.0 to 33.6 ps at sign-off in `release_1_1b`
  (launch 279.2 ps, capture 245.6 ps, each with 5% OCV), about 7 ps of it
  nominal.
- The post-route stage's first round routes every net again and its
  estimate can't foresee a whole new route (36 ps too well in both
  `release_1_1b` and `release_1_2`, 10.0 ps in `release_1_1_1c`); the later
  rounds, which route only their nets, came within 1.4 ps.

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

Layout figures rest on run `release_1_1b` (commit 8b3b87d), the RTL before
the repairs; the workload and walk figures come from the testbench at this
commit. Every figure with an
SRAM on its path, the clock figures at the SRAM pins, the drop and the
power rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision | ECO revision | Source |
| --- | --- | --- | --- | --- |
| Load bandwidth | 16 bytes per cycle | 16.0 | 16.0 | sign-off bench `test=workload` |
| Store rate | 0.5 per cycle | 0.5 | 0.5 | same |
| Load-to-use latency | at most 4 cycles | 4 | 4 | same |
| Page walk, from a refill to the held access's `l2_req`, beyond the same refill without a walk | 64 cycles plus write-backs | repaired RTL: 66, 69, 80, 104, 255 and 700 cycles for 1, 1, 8, 8, 64 and 64 lines in E, M, E, M, E and M (release 1.1: 322 to 768) | the same | bench `test=translation,walk` |
| Setup at SS, 1.111 ns, OCV 5% | WNS >= 0 | +7.7 ps func, +663.6 ps shift (met) | +7.7 ps func, +663.6 ps shift (met) | sign-off slack |
| Hold at FF | WNS >= 0 | +4.9 ps, both modes (met) | +5.3 ps, both modes (met) | sign-off slack |
| Hold loop slack at SS | positive, 100 ps kept for the ECO | +269.7 ps, from the `way_hit` copy only | +269.3 ps, from the `way_hit` copy only: the ECO's path through the fill hold was not timed | hold-loop script of release 1.1, before commit ddb3abb |
| Clock insertion delay | at most 350 ps | 315.6 ps at SS, 235.0 ps at FF (met) | 315.6 ps at SS, 235.0 ps at FF (met) | clock script |
| Clock skew, all sinks | at most 80 ps | 58.9 ps at SS, 50.6 ps at FF (met) | 58.9 ps at SS, 50.6 ps at FF (met) | clock script |
| Clock slew at TT | at most 60 ps | sign-off clocks pass; 49.3 ps worst | sign-off clocks pass; 49.3 ps worst | sign-off clocks |
| SLVT share of cells | at most 28% | 9.6% | 9.6% | clock script |
| Outline | 263.584 x 232.434 um die | kept | kept, with ports, pins, pin order, the clock tree and every base layer, V7 to M9 among them (0 changes) | floorplan check; ECO sign-off `frozen` |
| Routing | no overflow, no DRC marker | 0 overflow, 0 markers (met) | 44 nets routed again and 1 other moved by the router, 0 markers after the first session (met) | flow logs, sign-off routing |
| DRC | no marker beyond a stock block's | pass | pass | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| Static IR drop | at most 2% per rail | 1.21% VDD, 0.96% VSS (met, estimate) | 1.21% VDD, 0.96% VSS (met, estimate) | sign-off ir |
| ECO size | at most 200 cells added, 400 moved |  | 0 added, 0 moved, 21 spare cells connected (met) | sign-off frozen and goals |
| ECO equivalence | proved |  | pass, final netlist against the patched synthesis | ECO sign-off equiv |
| Port latencies | as the base, but for the hold the ECO specifies | per outcome, `make latency` | met: 13 of 16 outcomes the same, the 3 that the ECO holds within its limit (31, 34, 34 cycles against 34), last beats no later | latency comparison |
| Power | none set | 108.36 mW at TT (estimate) | 108.25 mW at TT (estimate) | sign-off power, workload activity |
| Slew, capacitance, fanout | Liberty's limits at every corner | no pin over (met) | no pin over (met) | sign-off electrical |
| Scan chains | 16, flushed | 16 chains, 8,142 flip-flops (33 spare), shift passes | 16 chains, 8,142 flip-flops, shift passes | scan shift of the final netlist |
| Cell area | none set | 6,764.7 um2, 43,286 cells, of which 981 spare cells of 108.8 um2 | 6,764.7 um2, the same cells | sign-off size; floorplan check |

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

Also closed: the specification and its review table, the two protocol
models, the reference model, the RTL of every unit (frozen, see below), the
self-checking testbench (twelve runs, with coverage and mutants in CI), the
four-state reset check, the constraints of both modes, the flow from
synthesis to GDS with its scan, clock tree, routing, post-route repair and
hand-off steps, the ECO revision's RTL and bench patches, its ECO script and
its sign-off configuration, and the floorplan, scan and constraint checks in
CI.

RTL freeze: the RTL is frozen at commit 18769c2, together with the outline
(`DIE_AREA` and `CORE_AREA` in `flow/config.mk`), with one change since:
commit d577e10 raises no L2 line request in a core reset, because the bench's
one-cycle core reset hung the L2 port. A later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit.

## Using it

You need the tools of this machine kind: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Yosys, OpenROAD, KLayout's Python module, Verilator, Icarus Verilog,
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
| `make hold-loop` | the hold loop's slack on its own, from every group of the hold term's startpoints (`make hold-loop-bad` shows it failing on an empty group) |
| `make route-repair` | timing repair on the routed database by ECO, written as the database that the finishing stage reads |
| `make finish` | the flow to the routed and repaired database and GDS |
| `make eco-bench` | the ECO revision's bench on the patched copy of the sources in `build/eco/` |
| `make eco-finish` | the ECO script on the routed base database: the changed logic mapped onto spare cells, only its nets routed again, GDS |
| `make eco-nets` | the nets that the ECO revision rerouted, with their layers, against the base |
| `make latency` | the directed latency run on the base and the patched RTL, compared outcome by outcome (`make latency-bad` shows the comparison failing on a planted one-cycle difference) |
| `make check-clock` | insertion, skew and SLVT share of the routed base, on its extracted parasitics |
| `make clock-shift` | each clock sink's arrival at SS at the tree stage against the routed layout's, per branch below the root, with the stages that gained most (`make clock-shift-bad` shows it refusing a file that has lost a sink) |
| `make check-floorplan-routed` | the floorplan check on the routed base: outline, pins, macros, grid and the spare islands, and for the 1 GHz grade its macros and signal pins against the 900 MHz base (`make check-floorplan-spare-bad` and `make check-floorplan-macro-bad` show it failing on an untied spare input and on a moved macro and pin) |
| `make pin-file` | the 900 MHz base's signal pins, from its placed database, as the pin file that both grades put back after the stock pin placer (`constraints/panaro_l1d_pins.tcl`, release 1.1's pins; on the current base it rewrites the file unchanged) |
| `make grade-power` | power, leakage and SLVT share of both grades from their sign-off reports, per copy and for 96 copies (`runs/grade_power.txt`; `make grade-power-bad` shows it refusing a report without its leakage) |
| `make signoff` | both grades to GDS side by side (8 and 7 threads), then `signoff` on all four configurations and the project's own checks |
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
- [Release 1.1](doc/release_1.1.rst): the release's commit, verdicts, figures and open items of both revisions
- [Release 1.0](doc/release_1.0.rst): the earlier release, commit 5ba0b8f
- [Runs](runs/README.rst): the record of every flow run that decided something
