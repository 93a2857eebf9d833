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

*Routed layout of the base revision of run `clock_radius` (flow of commit bc48ec6; run
`eco_session` rebuilt the same database byte for byte), 259.5 x
228.2 um core: data macros (blue) in mirrored pairs along the north and south
edges, tag banks in a column and the page-number macro at the east end of the
center band, registers green, other cells grey, clock buffers and gates red
with the tree above the leaves in orange, from the clock pin at the northeast
corner to the root at the die center.*

## Status

Both revisions are signed off on run `eco_session`, a clean checkout with
an empty `build/`: `make finish` built the base revision from synthesis to
GDS at commit fd75a59, the checkout was fast-forwarded to commit 0853fd6
(which changes only the ECO scripts), and `make signoff
SIGNOFF_ARGS=--record ECO_THREADS=8` kept the base stages by their content
hashes, applied the ECO script to the routed base database, ran the
sign-off command on each revision and the project's own checks on both;
every step passed
([runs/eco_session.rst](runs/eco_session.rst)). The base database is byte
for byte that of the earlier run `clock_radius` (commit bc48ec6), whose
record gives the flow's figures ([runs/clock_radius.rst](runs/clock_radius.rst)).
Release 1.0 is commit 5ba0b8f ([doc/release_1.0.rst](doc/release_1.0.rst)).

- `signoff/panaro_l1d.toml` (base): SIGNOFF PASS, 28 groups passing.
- `signoff/panaro_l1d_eco.toml` (ECO): SIGNOFF PASS, 29 groups passing,
  `frozen` and `goals` among them (12 cells added, none moved, removed or
  resized; 142 nets rerouted).
- The project's checks passed on both: the clock script, the scan shift of
  all 16 chains of the final netlist, the four-state reset check on the
  final netlist (and the RTL), the hold loop, and on the base the floorplan
  check.
- `make handoff` wrote the views of both revisions from the same databases
  and the view check passed on each (Liberty insertion of `clk` 301.7 ps at SS and 230.7 ps at FF in both).
- signoff/pending is empty.

Open: nothing that the requirements ask for. The known weaknesses below
stay, and the ECO route's pin without access point (DRT-1231 on a
scan-enable pin that the ECO does not touch) is handled by the ECO route
script but its cause in the router was not analysed.

Figures rest on run `eco_session` (flow of commit 0853fd6). Every figure
with an SRAM on its path, the clock figures at the SRAM pins, the drop and
the power rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Base revision | ECO revision | Source |
| --- | --- | --- | --- | --- |
| Load bandwidth | 16 bytes per cycle | 16.0 | 16.0 | sign-off bench `test=workload` |
| Store rate | 0.5 per cycle | 0.5 | 0.5 | same |
| Load-to-use latency | at most 4 cycles | 4 | 4 | same |
| Setup at SS, 1.111 ns, OCV 5% | WNS >= 0 | +13.2 ps func, +662 ps shift (met) | +13.3 ps func, +662 ps shift (met) | sign-off slack |
| Hold at FF | WNS >= 0 | +5.5 ps, both modes (met) | +4.6 ps, both modes (met) | sign-off slack |
| Hold loop slack at SS | positive, 100 ps kept for the ECO | +295.8 ps | +292.7 ps | hold-loop script |
| Clock insertion delay | at most 350 ps | 327.3 ps at SS, 247.0 ps at FF (met) | 327.4 ps at SS, 247.1 ps at FF (met) | clock script |
| Clock skew, all sinks | at most 80 ps | 67.7 ps at SS, 63.9 ps at FF (met) | 67.6 ps at SS, 63.9 ps at FF (met) | clock script |
| Clock slew at TT | at most 60 ps | sign-off clocks pass; 50.3 ps worst | sign-off clocks pass; 50.3 ps worst | sign-off clocks |
| SLVT share of cells | at most 28% | 10.0% | 10.0% | clock script |
| Outline | 263.584 x 232.434 um die | kept | kept, with ports, pins, pin order, the clock tree (one new sink) and V7 to M9 | floorplan check; ECO sign-off `frozen` |
| Routing | no overflow, no DRC marker | 0 overflow, 0 markers (met) | 0 markers after the ECO route's second session (met) | flow logs, sign-off routing |
| DRC | no marker beyond a stock block's | pass | pass | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| Static IR drop | at most 2% per rail | 1.15% VDD, 0.96% VSS (met, estimate) | 1.15% VDD, 0.96% VSS (met, estimate) | sign-off ir |
| ECO size | at most 200 cells added, 400 moved |  | 12 added, 0 moved (met) | sign-off frozen and goals |
| ECO equivalence | proved |  | pass, final netlist against the patched synthesis | ECO sign-off equiv |
| Port latencies | as the base | 4-cycle load-to-use | 4-cycle load-to-use in the workload run; per-outcome cycles not compared by a separate check | ECO sign-off bench |
| Power | none set | 108.25 mW at TT (estimate) | 108.57 mW at TT (estimate) | sign-off power, workload activity |
| Slew, capacitance, fanout | Liberty's limits at every corner | no pin over (met) | no pin over (met) | sign-off electrical |
| Scan chains | 16, flushed | 16 chains, 8,109 flip-flops, shift passes | 16 chains, 8,110 flip-flops, shift passes | scan shift of the final netlist |
| Cell area | none set | 6,728.8 um2 | 6,730.6 um2 | sign-off size |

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
clock gates (in `clock_radius` 59 clock pins read over 52 ps and the worst
82.8 ps before the split, 50.3 ps after). The post-route stage's first two
rounds route far more than they change and read 54 to 68 ps of setup worse
than their own estimate; the third round's swaps close it. The post-route stage of the base flow (`flow/route_repair.tcl`) still
routes again in the same OpenROAD session after DRT-1231, where the ECO
route found the router's state left behind; no base run has met that case
since, and it was not changed.

## How it was closed

The first routed layout (`route_first`) failed sign-off. Each class of miss
was worked at its cause:

| Class | Change | Result in `clock_radius` |
| --- | --- | --- |
| Setup at SS | layer capacitance fitted to extraction, global-route repair to a 45 ps margin, way select cells moved out of the pin channels, timing repair on the routed database as its own stage | +13.2 ps at sign-off |
| Hold at FF | chains restitched by clock arrival after the tree, hold repaired without reaching a cap | +5.5 ps at sign-off |
| Scan enable | `scan_en` free in the flow's constraints under a 5 ns bound, buffered by the placer | no pin over the limits at sign-off |
| Clock tree | trunk and taps by script, trees behind the large gates built by location with leaves split by radius only where needed, trunk rule at three times the minimum width, clock leaves over 52 ps at TT split after routing | sign-off clocks and the clock script pass |
| Static IR drop | grid redesigned over the tag column and at the bumps | 1.15% VDD, 0.96% VSS (estimate) |
| RTL check | synthesis without state recoding | sign-off rtl passes |
| Surviving mutants | fill beat cycle specified and tested, the three survivors proved equivalent | bench, coverage and mutant runs; `prove.sh` on mutants 1, 92 and 95 |
| Slew at every corner | 10% margin at global route, slew repair after routing, buffers for the loads that extraction reads over the limit, taps and select cells out of the channel mouths | no pin over the limit at sign-off |
| ECO route | new flip-flop on its leaf's scan enable; each detailed route in an OpenROAD session of its own, after the router kept stale state in the session that stopped on DRT-1231 | 0 markers in the second session (`eco_session`) |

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
- [Release 1.0](doc/release_1.0.rst): the release's commit, verdicts and figures of both revisions
