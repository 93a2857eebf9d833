Run gap_owners
==============

What draws the gaps at short edges that the short-edge gap check finds on
the layout of run ``layout_rules``, traced marker by marker on both
revisions, and the same check on the platform's stock design ``gcd``. No
flow stage of the project ran: the run reads the GDS and the check's reports
of ``layout_rules``, which were still in ``build/``, with
``scripts/short_edge_gap_owners.py`` of commit 90b78cf. Summaries are in
``runs/short_edge_gap_owners_layout_rules.txt`` and
``runs/short_edge_gaps_gcd.txt``.

What was run
------------

1. The owner trace on both revisions (``make short-edge-gap-owners``, then
   the same with ``FINAL_GDS=build/eco/flow/results/asap7/panaro_l1d/base/6_final.gds
   SHORT_EDGE_NAME=panaro_l1d_eco``). For each marker in the top cell it
   finds the shapes whose own edges hold the marker's two edges, and names
   each as a library cell's, a via cell's or the top cell's ("wire"); two
   edges of library cells are named as shapes of one placed cell or of two.
   6 seconds per revision.
2. The stock design, built by the installed flow alone in 2 minutes on 4
   threads: ``make -f $FLOW_HOME/Makefile
   DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk WORK_HOME=/tmp/gcd
   NUM_CORES=4``, then ``klayout -b -r scripts/short_edge_gaps.drc`` on its
   ``6_final.gds``, ``scripts/short_edge_gaps.py`` on the report and the
   owner trace.
3. A probe of the cause: copies of both GDS with every instance of the
   router's V1 via cell ``VIA_VIA12`` taken out of the top cell (126,322 in
   the base, 1,149 in ``gcd``), and the check run on them. The copies were
   written with KLayout's Python module::

     ly = db.Layout(); ly.read(src); top = ly.top_cell()
     via = ly.cell('VIA_VIA12')
     for inst in list(top.each_inst()):
         if inst.cell_index == via.cell_index():
             inst.delete()
     ly.delete_cell(via.cell_index()); ly.write(dst)

   Taking the via out also takes its M2 pad, so the copies have M2 wire
   ends left open (449 M2.S.2 and 379 M2.S.4 markers in the base's copy);
   only their M1 and M3 figures mean anything.

Owners on the layout of ``layout_rules``
----------------------------------------

=========  ==========  ==========  ============================================
Rule       Base        ECO         Edges drawn by
=========  ==========  ==========  ============================================
M1.S.2     6,139       6,143       a cell's M1 and a V1 pad
M1.S.2     580         580         two M1 shapes of one placed cell
M1.S.4     6,107       6,090       a cell's M1 and a V1 pad
M1.S.4     4           4           two M1 shapes of one placed cell
M1.S.5     2,174       2,174       a cell's M1 and a V1 pad
M1.S.5     54          54          two M1 shapes of one placed cell
M3.S.2     1           1           a V3 pad and a supply stack's M3 pad
=========  ==========  ==========  ============================================

On M1 the base has 14,420 gaps between a cell's M1 and a V1 pad and 638
between two M1 shapes of one placed cell (ECO revision: 14,407 and 638).
None lies between two different cells. Every V1 pad on a marker is of the
router's single-cut via ``VIA_VIA12``, none of the supply grid's.

The 638 are gaps that the cell's own layout keeps, but whose edges a V1
pad makes short. At the first of them, (140.161, 190.404) um in an
OA211x2, two M1 shapes of the cell face each other across 18 nm, along
edges of 54 and 100 nm, where M1.S.1's 18 nm holds. The router's V1 pad at
(140.184 to 140.202, 190.384 to 190.406) um stands 11 nm out of the second
shape's top edge and cuts it into pieces of 28 and 54 nm, and the 28 nm
piece, now a short edge, faces the other shape at 18 nm, where M1.S.2 asks
25 nm. The 638 are in XNOR2x2 (165), OA211x2 (139), XOR2x2 (105), AND4x1
(89), OR5x1 (80), AND5x1 (48), ICGx2 (4), AOI211x1 (4), AO21x2 (3) and
XOR2x1 (1), counted over their threshold voltages.

The M3 gap is between the V3 pad at the end of a signal wire, from
110.203 um up, and the top edge of a supply stack's 38 nm M3 pad at
110.179 um, 24 nm below it.

With the router's V1 vias taken out (probe 3), the base's copy has no M1
gap at all, and its M3 gap stays: every M1 gap of the base depends on a
router V1 pad.

The stock design
----------------

``gcd`` fails the check on the same rules at the same kinds of place:

=========  ========  ============  ==================================================
Rule       Markers   Smallest gap  Edges drawn by
=========  ========  ============  ==================================================
M1.S.2     83        18 nm         82 a cell's M1 and a V1 pad, 1 one placed cell's
M1.S.4     19        19 nm         a cell's M1 and a V1 pad
M1.S.5     10        20 nm         a cell's M1 and a V1 pad
M3.S.2     8         21 nm         a signal wire's side and a supply stack's 34 nm pad
=========  ========  ============  ==================================================

Its gap between two shapes of one placed cell is in an OA211x2, as above.
Its M3 gaps are of the kind that ``flow/pdn_pads.tcl`` repairs in this
design by drawing the pads 38 nm tall. With the router's V1 vias taken out,
its copy too has no M1 gap, and its eight M3 gaps stay.

Markers that the check reports inside a cell
--------------------------------------------

The check reports 2 markers of the base inside the kit's CKINVDCx10_SL
(M1.S.4 of 22 nm and M1.S.5 of 26 nm) and one of ``gcd`` inside OR5x1, and
does not count them against the layout. They are not the cells' own
layout:

* CKINVDCx10_SL is placed once in the base, at (96.714, 171.180) um, and
  the router's V1 pad at (97.092 to 97.110, 171.088 to 171.110) um stands
  on its pin beside the marker. The cell's layout measured alone, as the top cell
  of a layout of its own, has no marker.
* In the copies without the router's V1 vias neither marker is found.

KLayout's hierarchical mode, in which the check runs, can report a gap
in a cell's coordinates when every placement of that cell sees the same
surroundings, as a cell placed once does, and the check's summary does not
count such a marker. A probe layout shows that this lets a gap between two cells
pass: two cells, one with an 18 nm wide M1 tip 20 nm below the other's
100 nm M1 edge, placed once each, give "PASS: 0 markers in the top cell, 1
inside 1 of the kit's cells"; with the first cell placed a second time
elsewhere, the same gap is reported in the top cell and fails, and the
owner trace names it "cell / cell (two cells)". This is a weakness of the
check, listed in the README; the check was not changed in this run, and its
figures on ``layout_rules`` stand as they are.

The owner trace on bad input
----------------------------

``scripts/short_edge_gap_owners.py`` ended with exit status 2 and a message
on each of: a missing report, a missing layout, a marker whose text was
cut so that it had seven numbers, and a marker moved to a place that no
shape draws; and ``make short-edge-gap-owners`` ended with status 2 when the
check's report for the named layout was missing.
