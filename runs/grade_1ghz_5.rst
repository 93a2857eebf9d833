Run grade_1ghz_5
================

A trial of the 1 GHz grade on the repaired RTL, with the clock trunk's rule
at the kit's 0.072 um of spacing on M6 and M7: commit b657bbb (branch
``trial-trunk-spacing``), which is commit 3288be7 with the rule of commit
6d0ece3. ``make SPEED_GRADE=1ghz grt`` ran from a clean checkout with an
empty ``build/``, the flow on the grade's pinned 7 threads, beside release
check ``release_1_1_1b``. It is a trial: nothing of it is signed off or
recorded. Its detailed route was started after global route, to see
whether the new rule routes on the grade, and stopped after its first
iteration (25,852 markers), once the route of ``release_1_1_1b`` beside it
showed that a route through the crowded band below would not end within
hours (``band_crowding.rst``).

Stages
------

=================  ===========================================================
Stage              Result
=================  ===========================================================
placement          7 minutes; pins from ``constraints/panaro_l1d_pins.tcl``
clock tree         25 minutes; leaves balanced to 278.9 to 349.3 ps at SS on
                   placement parasitics (350 ps limit), 377 delay buffers on
                   early leaves; setup met after the stage's repair
global route       80 minutes, 60 of them in the setup repair; no overflow
                   (M7 at 5.8% of its resources); setup repair to the 45 ps
                   margin stopped short on ``u_pn_cache.line_index_q[1]``;
                   580 hold buffers, hold +15.0 ps at FF
=================  ===========================================================

Timing at global route
----------------------

``scripts/placed_timing.tcl`` on the global-route database (propagated
clocks, the router's parasitics, 1.0 ns, SS), the worst endpoint of each
group of the trial's plan, against the 900 MHz release check
``release_1_1_1b`` at 1.111 ns on its own global-route database:

=============  =========  ==========  ===================================================
Group          1 GHz      900 MHz     1 GHz worst endpoint
=============  =========  ==========  ===================================================
way select     +7.4 ps    +25.3 ps    ``core_rsp_data[5]``
SRAM outputs   +76.6 ps   +158.5 ps   ``u_tag_check.hold_pre``
hold loop      +228.6 ps  +292.5 ps   ``u_tag_bank[4].u_sram.u_macro/ce_in``
SRAM inputs    +35.9 ps   +32.2 ps    ``u_pn_array.u_macro/wd_in[191]``
core inputs    +248.4 ps  +266.0 ps   ``u_l2_port.l2_snp_ready``
core outputs   +106.5 ps  +192.0 ps   ``core_rsp_data[94]``
L2 inputs      +20.1 ps   +66.3 ps    ``u_l2_port.l2_fill_ready``
L2 outputs     +4.2 ps    +33.4 ps    ``l2_wb_data[84]``
TLB inputs     +62.7 ps   +128.3 ps   ``u_tlb_port.refill_ppn[2]``
TLB outputs    +130.9 ps  +242.1 ps   ``tlb_sd_ready``
store merge    +41.6 ps   +119.8 ps   ``u_store_merge.sw_data[85]``
page walk      -29.9 ps   -23.5 ps    ``u_pn_cache.line_index_q[1]``
DTLB           +12.5 ps   +51.6 ps    ``u_dtlb.g_entry[6].u_gate.u_icg/ENA``
=============  =========  ==========  ===================================================

45,649 cells, 7,075 um2, SLVT 15.6% (900 MHz: 45,719 cells, 6,966 um2,
10.4%), counted before detailed routing.

The page walk misses at both grades. At 1 GHz the path runs from the
engine's set register (``u_pn_cache.bg_lock_set[2]``, the lock's set) through
20 gates, about 930 ps, to ``line_index_q[1]``, the endpoint that failed
``release_1_2c`` by 3.6 ps on the RTL before the repairs. At 900 MHz it
runs from the page-number row register (``u_pn_cache.pn_row_q[29]``) to
``u_pn_cache.miss_ppn[4]``, and two hold buffers (BUFx2, 45.7 and 43.4 ps)
stand on the register's output: the register is clocked through the row's
clock gate, and the hold repair at global route put them on a net that the
setup path shares. The post-route stage of the signed-off layouts
repaired misses of that size (-31.7 ps at extraction in ``release_1_1``),
so the 900 MHz figure decides nothing yet; at 1 GHz the walk path is the
grade's largest miss.

By the RTL, the set register reaches ``line_index_q`` through the
pseudo-LRU: ``bg_set`` is the victim set of ``u_plru``, which selects that
set's tree from 64 (``tree[vic_set]``) and walks it to ``vic_way``;
``line_way`` takes the victim when no way matches, and ``line_index_q``
takes the index field of ``entries[line_way]``, a 16-to-1 choice. The
netlist's cells are flat and unnamed on that stretch, so this reading of
the path was not checked gate by gate. A victim way chosen a cycle earlier,
from the set already known when the tag row is read, would take the
64-to-1 choice off the path, but it needs the pseudo-LRU's updates of that
cycle forwarded, and it changes the RTL, which the grade allows only with a
reason from a report, a review and the 900 MHz revisions closed again.

The densest 8 um square of the band at each channel mouth, as in
``band_crowding.rst``, reads 76% at the mouth of ways 10 and 11 on this
database (75% at 900 MHz) and 50 to 68% at the other seven, so the grade's
route meets the same crowding.
