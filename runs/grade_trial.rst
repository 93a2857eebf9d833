grade_trial: first runs of the 1 GHz grade
==========================================

The 1 GHz grade (``SPEED_GRADE=1ghz``, level ``panaro_l1d_1ghz``) was built
from the same RTL, outline, pins, macros and grid as release 1.1, with every
stage timed at 1.0 ns. Three trials were taken to placement and the clock
tree, the first on 8 threads and the others on 7. The first and the last
went through global routing, and the first through detailed routing. The worst endpoint of each path group at each stage is in
``grade_trial_groups.txt``.

Trial t0: the 900 MHz settings at 1.0 ns
----------------------------------------

At commit 65bbd1f the grade differed from the 900 MHz block only in its
period. Placement with ideal clocks came within 23.2 ps of the period, so the
trial went on::

    placed_cells 37921 cell_area_um2 6169 slvt_pct 7.6
    slow setup wns_ps -23.2 tns_ps -1169.6, hold wns_ps 11.8
    page_walk -23.2  u_pn_cache.bg_lock_set[0] -> u_pn_cache.bg_row[5]
    way_select -15.3  u_tag_check.way_hit[14] -> core_rsp_data[11]

After the tree the repair took the worst path from -118.8 ps to 0 with 91
resized cells, 62 of them threshold-voltage swaps. Two causes stood out in
the tree-stage paths:

- ``l2_wb_ready`` reaches the enable of the write-back buffer's clock gate
  (+1.6 ps). Its outside driver, a BUFx2, drove 25 fF of wire to the port
  buffer that the placer had pulled 130 um inside (121 ps at SS), and the
  gate's clock pin arrives 126 ps ahead of the mean arrival, because the
  large gates hang beside their taps.
- The page walk was launched at 301.7 ps and captured at 244.4 ps, 57 ps
  against the path within the 80 ps skew limit.

Global routing ended with no overflow. Its setup repair, with the stage's
45 ps margin, ran 1,736 s and stopped at -21.1 ps against that margin on the
same clock gate enable, so the stage took 39 minutes against 8 for the
900 MHz block. Timed afresh on the router's parasitics, the worst path was
the page walk at -44.0 ps (``miss_ppn[22]`` to ``bg_pn_addr[3]``, launched
39 ps after it was captured), with 6,892 um2 of cells and 12.6% SLVT.

The global route was then routed in detail by hand, outside the flow's
stage records, because the flow's settings had changed since: 42 minutes on
7 threads, 4 markers left, as on the 900 MHz base. Extracted, the routed
layout read::

    Round 0 (routed)  setup WNS -53.2 ps  TNS -4893.1 ps  221 endpoints
                      hold WNS 2.2 ps  slew 45 pins  cap 0 pins

The post-route stage was started on it in the same way. Its result is not
part of this record.

Trials t1 and t2: the fixes at placement and the tree
-----------------------------------------------------

Trial t1 held each input port buffer at its pin
(``PORT_BUFFERS_AT_PINS``). The placement with ideal clocks did not move,
and at the tree stage ``l2_wb_ready`` gained only 2.8 ps, to +4.4 ps: the
repair had sized the buffer at the pin down to a BUFx2, so the long wire now
runs behind it. The input keeps its buffer at the pin for the repair at
global route to size.

Trial t2 added SLVT spare cells and the delay of capture leaves that work
against a path (``CLOCK_CAPTURE_ROUNDS``). Its first attempt stopped with a
double free in the tree stage's second round, where the timer's paths of the
first round were still held across the new buffers. The step now judges every
leaf before the first edit. It then put delay buffers on 14 and 6 leaves in
two rounds and none in the third. At the tree stage:

=================  ===========  ===========  ===========
Group              t0           t1           t2
=================  ===========  ===========  ===========
way select         +0.3 ps      +0.3 ps      +0.9 ps
page walk          -0.1 ps      -0.1 ps      +0.2 ps
SRAM inputs        -0.1 ps      -0.1 ps      +10.8 ps
store merge        +5.8 ps      +5.8 ps      +0.1 ps
hold loop          +239.7 ps    +239.7 ps    +253.2 ps
SLVT share         9.7%         9.6%         11.9%
=================  ===========  ===========  ===========

The port groups of ``placed_timing.tcl`` count from a mean arrival taken
before the parasitics are read, and read about 20 ps off the flow's own and
sign-off's, so they are not compared here.

Global routing of t2 ended with no overflow in 28 minutes. Its setup repair
ran 948 s and ended within 2 ps of its 45 ps margin, and the clock gate
enable no longer held it. Timed afresh on the router's parasitics, every
register group kept positive slack, against -44.0 ps on t0:

=================  ===========  ===========
Group              t0           t2
=================  ===========  ===========
way select         +16.1 ps     +45.7 ps
page walk          -44.0 ps     +15.3 ps
SRAM inputs        +49.6 ps     +45.5 ps
store merge        +64.0 ps     +42.3 ps
hold loop          +224.8 ps    +225.6 ps
SLVT share         12.6%        13.8%
=================  ===========  ===========

The script's worst figure on t2 is the port path of ``l2_wb_ready`` to a
write-back clock gate at -11.2 ps, which the flow's own repair read within
its margin. t2 is the grade's candidate for routing.

Not run
-------

No trial of the grade has been through the post-route stage, sign-off, the
clock script, the hold-loop script on a routed layout, the ECO or hand-off.
Neither the 84-load select net nor a lower density for the way select was
changed; both stay in reserve in the plan.
