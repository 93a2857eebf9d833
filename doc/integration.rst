Panaro-L1D integration notes
============================

Panaro-L1D is the level-1 data cache that sits beside each core's load/store
pipe, one copy for each of the 96 cores. It is delivered as one hard block,
``panaro_l1d``, with a core of about 262 by 233 um that is fixed at RTL
freeze. Signals use M1 to M7 inside the block, and M8 and M9 carry its power
mesh. The behavior at every port is specified in the interface
specification.

Pins and port budgets
---------------------

Each interface has its own edge, so the block can sit with its west edge
against the core's load/store pipe and its east edge toward the L2.

===========  =====  ====  ===========  ===================  ====================
Prefix       Edge   Pins  Clock        Input delay          Output delay
===========  =====  ====  ===========  ===================  ====================
``core_``    west   328   ``clk``      445 ps               500 ps
``l2_``      east   413   ``clk``      610 ps               610 ps
``tlb_``     south  119   ``clk``      500 ps               500 ps
``reg_``     south  73    ``reg_clk``  5 ns                 5 ns
``scan_``    south  33    either       5 ns in ``shift``    5 ns in ``shift``
``clk``      north  1                  northeast corner
===========  =====  ====  ===========  ===================  ====================

The delays are the time that your side may use outside the block, counted
from the mean clock arrival at the block's registers. An input delay of
445 ps means that your logic may take up to 445 ps from that clock edge to
the pin, and an output delay of 500 ps means that it may take up to 500 ps
from the pin to the next edge. Every output of the block comes from a
flip-flop. The ``tlb_``, ``reg_`` and ``scan_`` pins sit together on the
south edge, at a corridor through the south macro row.

Clocks
------

``clk`` enters at the northeast corner of the block, where the core's clock
spine reaches it, and runs at 900 MHz. Its pin is an M7 shape 32 nm wide and
512 nm deep on the north edge, centered at x = 260.560 um; bring your wire
down on that M7 track at the same width, since a wider shape joined to it
breaks the design rule manual's M7.W.3. The block's timing assumes a BUFx4
at the end of the spine as the driver of the pin. Inside the block the
insertion delay from the pin to every sink, macro clock pins included, is at
most 350 ps, with at most 80 ps of skew. Balance the core's registers that
talk to the block to that insertion. On the layout of run
``release_1_1_1d``, from which release 1.1.1 was signed off, the block's
clock script reads 313.4 ps of insertion at SS and 234.5 ps at FF over all
sinks, with 62.9 ps of skew at SS and 56.8 ps at FF (estimates that rest on
the SRAMs' typical views). The ECO revision shares the tree; its new
flip-flop is a spare flip-flop that the base already clocks: its clock script reads
the same 313.4 and 234.5 ps of insertion and 62.9 and 56.8 ps of skew.
The Liberty views give the clock pin 288.5 ps of insertion at SS and
218.7 ps at FF, in both revisions, as its clock tree path.

``reg_clk`` enters on the south edge and runs at 100 MHz, asynchronous to
``clk``. Every crossing between the two clocks is synchronized inside the
block. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both 0.

Resets
------

All three resets are synchronous and active low, each on its own clock:
``core_por_n`` and ``core_rst_n`` on ``clk``, and ``reg_rst_n`` on
``reg_clk``. At power-up:

#. Start ``clk`` and ``reg_clk``, with all three resets at 0.
#. Hold ``core_por_n`` and ``core_rst_n`` at 0 together for at least two
   ``clk`` cycles, and ``reg_rst_n`` at 0 for at least two ``reg_clk``
   cycles.
#. Release ``core_por_n`` and ``core_rst_n`` together. The block then clears
   its tag and page-number arrays in a 64-cycle sweep.

Requests from the core during the sweep are replayed, and the ``l2_`` and
``tlb_`` inputs and the register port accept nothing until it ends. After
every core reset, the core must present no request in cycles r+60 to r+63,
where r is the first cycle in which ``core_rst_n`` is 1 at the pin. Their
replays open no window, so a request presented after the sweep would take
effect ahead of them.

After power-up, ``core_rst_n`` alone resets the cache with the core. It
discards every line, dirty ones included, so software that needs them must
flush through the register port first. Transfers already accepted on the
``l2_`` channels still finish, and replies to requests that were sent before
the reset are taken and dropped, so the L2 never sees a transfer cut short.
Do not pulse ``core_por_n`` after power-up without the L2 and the DTLB
walker also in reset, because it forgets the requests they still owe an
answer. ``reg_rst_n`` alone resets only the register-port handshake.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``reg_clk``, with 4 address bits and 32 data bits. It starts a flush, reads
status and reads or clears the event counters. The registers are listed in
the interface specification (section Registers).

Scan
----

The block has 16 scan chains, with inputs ``scan_in[15:0]`` and outputs
``scan_out[15:0]``. Chains 0 to 14 hold the ``clk`` flip-flops and chain 15
holds the ``reg_clk`` flip-flops, so no chain crosses clocks. Shift with
``scan_en`` at 1 and both clocks at 100 MHz. ``scan_en`` is also the test
enable of every clock gate, so gated registers shift too. Hold ``scan_en`` at
0 in functional use.

The chains are stitched again after the clock tree, in the order of the
clock arrival: each of chains 0 to 14 takes 537 or 538 flip-flops of one
region, starts and ends on the leaves nearest the mean clock arrival and
runs from its latest leaf to its earliest in between, and chain 15 holds the
49 ``reg_clk`` flip-flops. The order therefore changes with each layout, and
the netlist of each revision gives it. The ECO revision adds its one new
flip-flop to one of chains 0 to 14, so that chain is one longer there. Each
chain shifts in the scan-shift simulation of the routed netlist
(``make scan-shift``). ``scan_en`` is buffered inside the block, and its
paths are bounded by 5 ns from the pin, within its ``shift`` budget.

Power
-----

The block's static IR drop limit is 2% on each rail, counted from the bump
pads down to the cells. Drops add across levels, so the package and bumps
share that 2% with the block. The block's analysis assumes bump pads of 16 um
in columns 50 um apart, with VDD and VSS alternating every 25 um in a column,
one column over the tag banks in the middle of the block, and 25 pads for each
rail. Each pad feeds the M9 straps beneath it. With that plan the grid reads
1.14% on VDD and 0.96% on VSS (run ``release_1_1_1d``, both revisions,
estimate), which leaves the chip about 0.86% of each rail's 2% for the package
and bumps. Place your bumps on the same array, or rerun the block's analysis
with yours: a sparser plan raises the drop.

For IR analysis at the chip level, use 2.0 mW for each fakeram_256x128,
0.4 mW for each fakeram7_64x28 and 1.5 mW for the fakeram7_64x256, which is
36.3 mW for the 24 macros. The densest region, a data macro pair with its
capture logic, reaches about 1.2 W/mm2. The block's own analysis takes
the macros' power from their typical Liberty views, about 2.6 mW each, which
is more than these figures. On the signed-off layout of run ``release_1_1_1d`` the sign-off power at TT
was 108.19 mW for the base revision and 108.09 mW for the ECO revision,
with the activity of the testbench's sustained workload run (estimates).

Hand-off views
--------------

The views of both revisions are built from their routed databases by
``make handoff``, which runs the flow and the ECO script up to GDS first if
they are not current. They are written to ``build/handoff/base/`` and
``build/handoff/eco/`` with the same file names, and ``make check-handoff
HANDOFF_REVISION=base`` (or ``eco``) checks one set again on its own.

=============  ========================  ==================================================
View           File                      Contents
=============  ========================  ==================================================
GDS            ``panaro_l1d.gds``        the routed layout, macros merged
LEF            ``panaro_l1d.lef``        the abstract: outline, signal pins, obstructions and
                                         supply pins
Liberty        ``panaro_l1d_ss.lib``,    the timing model at the SS corner (0.63 V, 100 C)
               ``panaro_l1d_ff.lib``     and at the FF corner (0.77 V, 0 C)
Netlist        ``panaro_l1d.v``          the scan-stitched gate-level Verilog, flat
SPEF           ``panaro_l1d.spef``       the parasitics extracted from the routed layout
SDC            ``panaro_l1d_func.sdc``,  the constraints of the ``func`` and ``shift`` modes
               ``panaro_l1d_shift.sdc``
=============  ========================  ==================================================

The GDS and the SPEF are copies of the flow's final results. The netlist is
written from the final database without the
tap cells, which have no signal pin. The SRAM instances in it
refer to the kit's macros, so read their LEF and Liberty views with it.

The abstract covers the whole outline with an obstruction on every layer
from M1 to M7, so route nothing across the block below M8. The signal pins
lie on the block's edges on M4 to M7, as listed in the pin table above.
``VDD`` and ``VSS`` each have one pin that holds all of the block's straps
on M8 and M9, and M8 and M9 carry nothing else. Connect your grid to those
straps.

Each Liberty view is written in an OpenROAD session that has only that
corner's libraries loaded, because with both corners loaded the fast view
gets the slow corner's clock-to-output delay and hides hold misses at your
level. The session reads the routed parasitics and the stand-alone ``func``
constraints with the built clock tree propagated. The driving cell of ``clk`` and
``reg_clk`` is left out of those constraints, because the model would
otherwise count its delay into every arc and your clock driver would be
counted twice. The insertion delay of each clock appears as the clock pin's
minimum and maximum clock tree path, every output has a clock-to-output
table over its load, and every input that reaches a register has a single
setup and hold value against its clock. Note that ``scan_en`` is held at 0 in ``func``, so it has
no arc and shift timing is not modeled. Time shift with the netlist, the
SPEF and ``panaro_l1d_shift.sdc``.

The input values in the Liberty views include the delay of the BUFx2 that
the constraints assume as the driver of each data input. Your own driver's
delay to the pin is therefore counted twice, which makes setup pessimistic
and hold optimistic by that delay. Leave that margin on hold at your level
until the views are written without the data drivers.

Note that the macros have a typical timing view only, so the block's Liberty
views rest partly on estimates. The constraints derate the SRAMs twice as
much as the cells to cover that.

Constraints
-----------

The two SDC files hold the constraints that sign-off times the block with,
in a form that any SDC reader takes. Sign-off counts each port budget from
the mean clock arrival at the block's registers, which its own procedures
find on the layout in every session. In the hand-off files each budget
counts instead from a reference pin (``-reference_pin``), the clock pin of
one register of that clock, and the clocks are propagated. The files name
no other file and call no procedure of the sign-off tool.

Sign-off takes the register nearest the mean at each corner, so the register
that it takes at SS is not in general the one that it takes at FF. A hand-off
file names one register for each clock and mode: the one whose late arrival
at SS and early arrival at FF are nearest those of sign-off's own registers,
within 1 ps. Setup at SS and hold at FF therefore count from the arrival
that sign-off uses. Hold at SS and setup at FF, which have more slack at
the ports, can count from an arrival a few picoseconds away. The register
is found again for every layout, so it can differ between the two
revisions.

Read the SPEF after the SDC. OpenSTA times a load that is set after the
parasitics wrongly until they are read again.

The kit's Liberty view of the clock gates (``ICGx2``) puts a condition on the
falling arc from ``CLK`` to ``GCLK`` that is true only while ``ENA`` or
``SE`` is 1. With ``scan_en`` held at 1 in ``shift``, OpenSTA then disables
the rising arc as well, and no clock reaches a register behind a gate.
Sign-off, and every hand-off session, reads the sequential views with that
condition removed. Do the same to time ``shift``.

``make check-handoff`` also checks the constraints. Each file is read in an
OpenROAD session in which the sign-off procedures are not defined, with the
routed database and SPEF, at SS for setup and at FF for hold, each corner
in a session of its own. The worst slack of each mode must agree with the
sign-off report of the same layout within 1 ps, and the worst slack of each
clock, of its input paths and of its output paths must agree within 1 ps
with the sign-off constraints read in the same way. The check fails if the
sign-off report is missing, so run ``make signoff`` first.

ECO revision
------------

The L2 is moving to critical-chunk-first fills, and that change awaits
approval. Until it is approved, both revisions of the block are delivered with
every view.

The base revision requires the four beats of every fill in chunk order 0, 1,
2, 3. The ECO revision accepts them in any order, and holds an access to the
set of a fill in progress until the last beat. It therefore also works with
an L2 that sends chunks in order, at the cost of hits under a fill to that
set. Use the base revision only with an L2 that keeps chunk order.

The two revisions have the same outline, pins, LEF, power grid, clock tree
and cells in the same places. The ECO revision is made in metal on spare
cells of the base, so they differ only in their wiring above the cells, and
the GDS, netlist, SPEF and Liberty views must be taken as a set from one
revision. Their latencies are the same at every port except where an access
meets a fill in progress (interface specification, section Latencies). There
the ECO revision completes the access after the fill's last beat, and the
last beat comes no later than in the base revision.

Choose the revision when the L2 change is decided:

============================================  ================================
L2 fills                                      Revision
============================================  ================================
chunk order 0, 1, 2, 3 only                   base or ECO
critical chunk first, or any order            ECO
not yet decided                               ECO, which serves both
============================================  ================================

The ECO revision costs only hits to the set of a fill in progress, which
wait for the fill's last beat. The workload figures of the testbench are the
same in both (16 bytes a cycle, 0.5 stores a cycle, load-to-use 4).

1 GHz grade
-----------

A 1 GHz grade of the block is in progress. It keeps the outline, the ports
with their pin shapes and order, the macros at their places and the M8 and
M9 supply mesh of the 900 MHz block, so that it drops into the same place
of the core's floorplan. Its port budgets keep each neighbor's share of the
cycle: 401 ps in and 451 ps out on ``core_``, 550 ps on ``l2_``, 451 ps on
``tlb_``, with ``reg_`` and ``scan_`` as before. Its sign-off constraints are
the same files read with ``SPEED_GRADE=1ghz``, and its stand-alone
constraints name their grade. Its pins are put back from the 900 MHz
block's pin file (``constraints/panaro_l1d_pins.tcl``) after the stock pin
placer; the grade layout of run ``release_1_2``, built before that, has 893
pins elsewhere and must not be used. The grade layout of release check
``release_1_2c`` has every pin, the outline, the macros and the layers V7
to M9 as the 900 MHz block (the sign-off command's frozen check), and its
clock meets the block's limits (insertion 329.5 ps at SS and 244.3 ps at
FF, skew 66.2 and 56.1 ps), so a core balanced to the 900 MHz block's
clock latency (315.6 ps at SS) sees the grade's registers up to about
14 ps later at SS. That layout misses setup at SS by 3.6 ps on one
register of the page-number walk and is not signed off. No view of the
grade is delivered yet.

Known weaknesses
----------------

* Parity errors are not reported. An M line whose tag parity fails is
  dropped, and its data is lost. Page-number parity is written but not
  checked.
* A detailed route in a new session can stop on a pin without access point
  (DRT-1231) where a wire of the pin's own net ends on the pin at a worker
  edge and the pin's access points lie beyond that edge. The scan-enable
  pin of the SDFHx1, an M2 bar, is the usual case. The flow's next session
  clears the pin's own net, and the nets beside the pin if the same pin
  fails again. The ECO route of this
  release did not meet it, but a new ECO on this base may, and
  ``make eco-route`` runs up to 8 sessions.
