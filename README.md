# Panaro-L1D

Panaro-L1D is the level-1 data cache of one server core: 64 KB in 16 ways of
64 sets with 64-byte lines, in ASAP7 at 900 MHz. Each line tag holds an 8-bit
pointer into a 256-entry, 4-way page-number cache instead of a 40-bit physical
page number. It serves one 16-byte load per cycle, or one store every two
cycles, with a load-to-use latency of 4 cycles. The block holds 16 data
macros (256x128), 7 tag macros (64x28), one page-number macro (64x256) and
43,000 to 47,000 standard cells after the clock tree and repair, depending
on the run.

![Layout](doc/images/panaro_l1d_layout.png)

*Routed layout of run `route_padding` (flow of commit 76a7923, finished
database of commit 3323e23), 259.5 x
228.2 um core: data macros (blue) in mirrored pairs along the north and south
edges, tag banks in a column and the page-number macro at the east end of the
center band, registers green, other cells grey, clock buffers and gates red
with the tree above the leaves in orange, from the clock pin at the northeast
corner to the root at the die center.*

## Status

The block is not signed off, in either revision, and release 1.0 is not
made.

Best result: `signoff run signoff/panaro_l1d.toml` on the layout of run
`route_padding` (flow of commit 76a7923 with its two fixes, finished
database of commit 3323e23) gave SIGNOFF OPEN. 27 groups pass, among them
setup (+4.7 ps at SS), hold (+1.2 ps at FF), clocks, routing (0 router
markers), DRC, LVS, IR and the rtl check. One group is open: `electrical`,
on 41 pins over Liberty's 320 ps slew limit at SS (worst 345.9 ps), 24 at
TT and 25 at FF, listed in [signoff/pending](signoff/pending). The project's
clock script passes on that layout (insertion 340.6 ps at SS, skew 61.9 ps at
SS and 62.9 ps at FF, SLVT share 11.6%). `make signoff` as one command (both
revisions with the project's own checks) has not been run on it, and
runs/signoff.csv holds that sign-off run's figures
([runs/route_padding.rst](runs/route_padding.rst)).

Open, and the next step: the fix of the slew miss. The repair at global
route now keeps a 10% slew and capacitance margin, and the post-route stage
repairs slew on the routed database's extraction. On the run `route_slew`
(flow of commit 3fc39c6 onward, rebuilt from synthesis) this took the pins
over 320 ps on the routed base from 41 to 11, and the stage's repair left
setup at +5.5 ps and hold at +4.0 ps on its estimate. The stage's
incremental detailed route then did not reach 0 markers in a 3 um spot at
the south channel mouth between the data macros of ways 2 and 3, where the
south-west clock tap, the trees of the large gates and the balance buffers
stand among the data select cells. More iterations and routing the nets at
the markers again each left 2 to 16 markers, and spreading the cells near
them made the route worse ([runs/route_slew.rst](runs/route_slew.rst)).
`make route-repair` on that run stops on the marker count, so its finishing
stage and sign-off were not reached. The spot is made by placement: the
base route left 10 markers there before any repair, and moving the tree's
balance buffers to their sinks did not lower its density (79.5% of the free
area). The fix belongs in the placement density at the channel mouths, with
a full run after it.

The ECO revision (patches in `eco/`, the ECO script `flow/eco_apply.tcl`,
`signoff/panaro_l1d_eco.toml`) has been applied and checked only on older
base layouts (`route_first` and `route_scan_en`), whose misses it carries
([runs/eco_first.rst](runs/eco_first.rst)). It has not been applied to
`route_padding`, and `make handoff` has not been run on a layout that signs
off.

Closed: the specification and its review table, the two protocol models, the
reference model, the RTL of every unit (frozen, see below), the
self-checking testbench (twelve runs, with coverage and mutants in CI), the
four-state reset check, the constraints of both modes, the flow from
synthesis to GDS with its scan, clock tree, routing, post-route repair and
hand-off steps, the ECO revision's RTL and bench patches, its ECO script and
its sign-off configuration, and the floorplan, scan and constraint checks in
CI. Each class of miss of the first routed layout (`route_first`, SIGNOFF
FAIL) was worked at its cause:

| Class | Change | Result |
| --- | --- | --- |
| Setup at SS | layer capacitance fitted to extraction, global-route repair to a 45 ps margin, way select cells moved out of the pin channels, timing repair on the routed database as its own stage | +4.7 ps at sign-off on `route_padding` |
| Hold at FF | WNS >= 0 | +1.2 ps routed (met); -9.5 ps on the first layout | route_padding (sign-off); route_first (sign-off) | -9.3 ps routed, the same 18 scan inputs | eco_first on route_first |
| Scan enable | `scan_en` free in the flow's constraints under a 5 ns bound, buffered by the placer | no longer among the slew pins on `route_padding` |
| Clock tree | trees behind the large gates built by location, trunk rule at three times the minimum width, clock leaves over 52 ps at TT split after routing | sign-off clocks pass, clock script passes on `route_padding` |
| Static IR drop | at most 2% per rail | pass (estimate) | route_padding (sign-off) | not run | |
| RTL check | synthesis without state recoding | sign-off rtl passes on `route_padding` |
| Surviving mutants | fill beat cycle specified and tested, the three survivors proved equivalent | bench, coverage and mutant runs; `prove.sh` on mutants 1, 92 and 95 |
| Slew at every corner | 10% margin at global route, slew repair after routing | open: 11 pins on `route_slew`'s routed base; its post-route route did not converge |

RTL freeze: the RTL is frozen at commit 18769c2, together with the outline
(`DIE_AREA` and `CORE_AREA` in `flow/config.mk`), with one change since:
commit d577e10 raises no L2 line request in a core reset, because the bench's
one-cycle core reset hung the L2 port. A later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit.

Figures come from the runs recorded in [runs/](runs/README.rst). Every
figure with an SRAM on its path, the clock figures at the SRAM pins, the
drop and the power rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision | Run | ECO revision | Run |
| --- | --- | --- | --- | --- | --- |
| Load bandwidth | 16 bytes per cycle | 16.0 | bench `test=workload`, d577e10 | 16.0 | ECO bench `test=workload`, d577e10 with `eco/` |
| Store rate | 0.5 per cycle | 0.5 | same | 0.5 | same |
| Load-to-use latency | at most 4 cycles | 4 | same | 4 | same |
| Setup at SS, 1.111 ns, OCV 5% | WNS >= 0 | +4.7 ps routed (met); -43.4 ps on the first layout | route_padding (sign-off), database of 3323e23; route_first (sign-off), 387e2d4 | -43.3 ps routed, 133 endpoints | eco_first on route_first (sign-off) |
| Hold at FF | WNS >= 0 | +1.2 ps routed (met); -9.5 ps on the first layout | route_padding (sign-off); route_first (sign-off) | -9.3 ps routed, the same 18 scan inputs | eco_first on route_first |
| Hold loop slack at SS | positive, 100 ps kept for the ECO | +333.0 ps routed; +366.8 ps placed | route_first; route_closure | +334.3 ps routed | eco_first on route_first |
| Clock insertion delay | at most 350 ps | 340.6 ps at SS, 260.0 ps at FF routed (met); 372.1 ps at the tree stage | route_padding (clock script on the finished database) | not measured | |
| Clock skew, all sinks | at most 80 ps | 61.9 ps at SS, 62.9 ps at FF routed (met) | route_padding (clock script) | not measured | |
| Clock slew at TT | at most 60 ps | 51.6 ps routed (met; sign-off clocks pass) | route_padding (post-route stage and sign-off) | 152.3 ps routed | eco_first on route_first |
| SLVT share of cells | at most 28% | 11.6% routed | route_padding (clock script) | | |
| Outline | 263.584 x 232.434 um die | kept | every run (floorplan check) | kept | eco_first (frozen) |
| Routing | no overflow, no DRC marker | 0 overflow, 0 markers (met); 2 to 16 markers left at a channel mouth, not converged | route_padding (sign-off); route_slew (post-route stage) | 0 markers | eco_first on route_first and on route_scan_en |
| DRC | no marker beyond a stock block's | pass | route_padding (sign-off) | not run | |
| LVS | clean | pass | route_padding (sign-off) | not run | |
| Static IR drop | at most 2% per rail | pass (estimate) | route_padding (sign-off) | not run | |
| ECO size | at most 200 cells added, 400 moved | | | 12 added, 0 moved | eco_first on route_first and on route_scan_en (sign-off frozen) |
| ECO equivalence | proved | | | pass on route_first; fails on route_scan_en, whose base predates d577e10 | eco_first |
| Power | none set | 109.66 mW (estimate) | route_padding (sign-off) | not run | |
| Slew, capacitance, fanout | Liberty's limits at every corner | 41 pins over 320 ps at SS, 24 at TT, 25 at FF (open); 11 at SS on the routed base with the margins | route_padding (sign-off); route_slew (post-route stage's extraction) | not run | |
| Scan chains | 16, flushed | 16 chains, 8,115 flip-flops, shift passes | route_first (scan shift) | 16 chains, 8,116 flip-flops, shift passes | eco_first on route_first |

Known weaknesses: an M line whose tag parity fails is dropped with its data,
and page-number parity is written but not checked. Three mutants survive the
base bench, and each is proved to change nothing at the ports by induction
over the RTL (`scripts/mutant_equiv/prove.sh`): a DTLB write guard (mutant
1), the DTLB's shootdown guard of a refill (92) and an L2-port term (95). In the ECO
revision the store-stream mutant of the fill state (107) survives too,
because there no store meets a beat write outside a hold. In the ECO
revision a held miss may read again before the last beat and be held again,
so fills under a miss take a few cycles longer, and its new flip-flop
`u_array_ctrl.p3_fill_active` has no reset. The ECO uses one new flip-flop,
not the two of the requirements' estimate, since the second would duplicate
an existing register. The clock slew at TT meets its limit on the routed
layout only after the post-route stage splits the leaves behind the small
clock gates; on `route_slew`'s routed base, before the split, 34 clock pins
read over 52 ps and the worst 81.0 ps.

## Using it

You need the tools of this machine kind: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Yosys, OpenROAD, KLayout's Python module, Verilator, Icarus Verilog,
Python 3 with docutils and numpy, jq and patch for the ECO revision's
sources, and rumur for the protocol models.

| Command | What it does |
| --- | --- |
| `make test` | the checks of every landing (the CI runs exactly this) |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make mutants` | coverage and mutants through `signoff` |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make ci-place` | synthesis through detailed placement, with the early sign-off run and the floorplan check |
| `make placed-timing` | setup and hold at SS and FF on the placed design |
| `make hold-loop` | the hold loop's slack on its own |
| `make route-repair` | timing repair on the routed database by ECO, written as the database that the finishing stage reads |
| `make finish` | the flow to the routed and repaired database and GDS |
| `make eco-bench` | the ECO revision's bench on the patched copy of the sources in `build/eco/` |
| `make eco-finish` | the ECO script on the routed base database, its route and GDS |
| `make signoff` | both revisions to GDS, then `signoff` on each and the project's own checks |
| `make handoff` | the hand-off views of both revisions (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |
| `make layout-picture` | the small layout picture of the routed base |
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
