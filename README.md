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

*Routed layout of run `route_mouth` (flow of commit 890554a), 259.5 x
228.2 um core: data macros (blue) in mirrored pairs along the north and south
edges, tag banks in a column and the page-number macro at the east end of the
center band, registers green, other cells grey, clock buffers and gates red
with the tree above the leaves in orange, from the clock pin at the northeast
corner to the root at the die center.*

## Status

The base revision is signed off by the sign-off command: `signoff run
signoff/panaro_l1d.toml -j 8 --record` on the finished database of run
`route_mouth` (flow of commit 890554a, rebuilt from placement on 8 threads)
gave SIGNOFF PASS with 28 groups passing: setup +7.6 ps at SS and hold
+3.6 ps at FF in both modes, no pin over Liberty's slew, capacitance or
fanout limits at any corner, clocks, routing (0 router markers), DRC, LVS,
IR drop (1.15% on VDD and 0.97% on VSS, estimate), gate-level simulation,
coverage, mutants and the rtl check. runs/signoff.csv holds that run's
figures ([runs/route_mouth.rst](runs/route_mouth.rst)).

The ECO revision (patches in `eco/`, the ECO script `flow/eco_apply.tcl`,
`signoff/panaro_l1d_eco.toml`) was applied by `make eco-finish` to
the finished database of `route_mouth`: 12 cells added, none moved, its 18
changed nets routed again to 0 markers. `signoff run
signoff/panaro_l1d_eco.toml -j 6 --record` on it gave SIGNOFF PASS with 29
groups passing, `frozen` and the ECO size goals among them: setup +7.2 ps at
SS, hold +3.2 ps at FF, equivalence of the final netlist with the patched
synthesis, and the bench's 16 of 16 items on the patched bench
(`eco/bench.patch`). Its scan shift passes on 16 chains with the new
flip-flop (8,110 flip-flops) and its hold loop keeps +283.7 ps; the clock
script misses as on the base (354.2 ps at SS, 85.6 ps at FF).

Open on both revisions:

- The project's clock script on the base database misses two of its targets:
  insertion 354.1 ps at SS against 350 ps, and skew 85.9 ps at FF against
  80 ps (skew 79.9 ps at SS and insertion 277.6 ps at FF pass, SLVT share
  11.8%). On `route_padding` it passed (340.6 ps, 62.9 ps). The taps and the
  large clock gates moved out of the channel mouths in this run, and the
  post-route stage routed every net again; which of the two lengthened the
  latest leaf (`u_way_select.g_capture[1].chunk_q[9]`) was not analysed.
- `make signoff` as one command from a clean checkout was not run. The sign-off
  command, the scan shift of all 16 chains, the four-state check of the final
  netlist, the hold loop (+285.1 ps) and the floorplan check each ran on the
  finished database by hand, and all passed but the clock script.

`make handoff` on `route_mouth` wrote the views of both revisions (GDS,
LEF, Liberty at SS and FF each in a session of its own, netlist, SPEF, SDC
per mode), and the view check passed on each; the Liberty views give the
clock pin 327.2 ps of insertion at SS and 259.7 ps at FF on the base, and
327.3 and 259.8 ps on the ECO revision. Release 1.0 is not made, because of
the open items above.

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
| Setup at SS | layer capacitance fitted to extraction, global-route repair to a 45 ps margin, way select cells moved out of the pin channels, timing repair on the routed database as its own stage | +7.6 ps at sign-off on `route_mouth` |
| Hold at FF | chains restitched by clock arrival after the tree, hold repaired without reaching a cap | +3.6 ps at sign-off on `route_mouth` |
| Scan enable | `scan_en` free in the flow's constraints under a 5 ns bound, buffered by the placer | no pin over the limits at sign-off on `route_mouth` |
| Clock tree | trees behind the large gates built by location, trunk rule at three times the minimum width, clock leaves over 52 ps at TT split after routing | sign-off clocks pass on `route_mouth`; the clock script passed on `route_padding` and misses insertion at SS (354.1 ps) and skew at FF (85.9 ps) on `route_mouth` (open) |
| Static IR drop | grid redesigned over the tag column and at the bumps | 1.15% VDD, 0.97% VSS at sign-off on `route_mouth` (estimate) |
| RTL check | synthesis without state recoding | sign-off rtl passes on `route_mouth` |
| Surviving mutants | fill beat cycle specified and tested, the three survivors proved equivalent | bench, coverage and mutant runs; `prove.sh` on mutants 1, 92 and 95 |
| Slew at every corner | 10% margin at global route, slew repair after routing, buffers for the loads that extraction reads over the limit, taps and select cells out of the channel mouths | no pin over the limit at sign-off on `route_mouth` |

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
| Load bandwidth | 16 bytes per cycle | 16.0 | sign-off bench `test=workload`, route_mouth | 16.0 | ECO sign-off bench `test=workload`, ECO on route_mouth |
| Store rate | 0.5 per cycle | 0.5 | same | 0.5 | same |
| Load-to-use latency | at most 4 cycles | 4 | same | 4 | same |
| Setup at SS, 1.111 ns, OCV 5% | WNS >= 0 | +7.6 ps routed, both modes (met) | route_mouth (sign-off), flow of 890554a | +7.2 ps routed, both modes (met) | ECO on route_mouth (sign-off) |
| Hold at FF | WNS >= 0 | +3.6 ps routed, both modes (met) | route_mouth (sign-off), flow of 890554a | +3.2 ps routed, both modes (met) | ECO on route_mouth (sign-off) |
| Hold loop slack at SS | positive, 100 ps kept for the ECO | +285.1 ps routed | route_mouth (hold-loop script) | +283.7 ps routed | ECO on route_mouth (hold-loop script) |
| Clock insertion delay | at most 350 ps | 354.1 ps at SS (open), 277.6 ps at FF | route_mouth (clock script) | 354.2 ps at SS (open), 277.7 ps at FF | ECO on route_mouth (clock script) |
| Clock skew, all sinks | at most 80 ps | 79.9 ps at SS, 85.9 ps at FF (open) | route_mouth (clock script) | 79.6 ps at SS, 85.6 ps at FF (open) | ECO on route_mouth (clock script) |
| Clock slew at TT | at most 60 ps | sign-off clocks pass; 51.5 ps worst on the post-route stage's extraction | route_mouth | sign-off clocks pass | ECO on route_mouth (sign-off) |
| SLVT share of cells | at most 28% | 11.8% | route_mouth (clock script) | 11.8% | ECO on route_mouth (clock script) |
| Outline | 263.584 x 232.434 um die | kept | every run (floorplan check) | kept, with ports, pins, pin order, the clock tree (one new sink) and V7 to M9 | ECO on route_mouth (sign-off frozen) |
| Routing | no overflow, no DRC marker | 0 overflow, 0 markers (met) | route_mouth (sign-off), flow of 890554a | 0 markers after the ECO route; sign-off routing passes | ECO on route_mouth |
| DRC | no marker beyond a stock block's | pass | route_mouth (sign-off), flow of 890554a | pass | ECO on route_mouth (sign-off) |
| LVS | clean | pass | route_mouth (sign-off), flow of 890554a | pass | ECO on route_mouth (sign-off) |
| Static IR drop | at most 2% per rail | 1.15% VDD, 0.97% VSS (met, estimate) | route_mouth (sign-off), flow of 890554a | pass (estimate) | ECO on route_mouth (sign-off) |
| ECO size | at most 200 cells added, 400 moved |  |  | 12 added, 0 moved by the script; sign-off goals pass | ECO on route_mouth |
| ECO equivalence | proved |  |  | pass, final netlist against the patched synthesis | ECO on route_mouth (sign-off) |
| Power | none set | 109.86 mW at TT (estimate) | route_mouth (sign-off), flow of 890554a | 110.44 mW at TT (estimate) | ECO on route_mouth (sign-off) |
| Slew, capacitance, fanout | Liberty's limits at every corner | no pin over (met) | route_mouth (sign-off), flow of 890554a | no pin over (met) | ECO on route_mouth (sign-off) |
| Scan chains | 16, flushed | 16 chains, 8,109 flip-flops, shift passes | route_mouth (scan shift of the final netlist) | 16 chains, 8,110 flip-flops, shift passes | ECO on route_mouth (scan shift) |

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
