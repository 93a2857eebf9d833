# Layouts for the bad-input test of scripts/short_edge_gaps.drc
#
# Run: klayout -b -r tests/cases/short_edge_gaps.py -rd out_dir=FOLDER
# Writes FOLDER/bad.gds, with one gap of each kind below its rule, and
# FOLDER/good.gds, with the same shapes and every gap opened to the rule's
# value. Case 4 is the supply via pad on M3: 34 nm tall beside a signal wire
# 21 nm away in bad.gds, and 38 nm tall at the same gap in good.gds.
import os

import klayout.db as db

M1, M2, M3, M8, M9 = (19, 0), (20, 0), (30, 0), (80, 0), (90, 0)


def case_shapes(bad):
    """Each case as (rule, layer, boxes in nm), placed 3 um apart."""
    def gap(small, rule):
        return small if bad else rule
    pad = 34 if bad else 38
    return [
        # tip of an 18 nm wire facing the side of a long wire
        ("M1.S.2", M1, [(0, 0, 500, 18), (200, 18 + gap(22, 25), 218, 300)]),
        # tips of two 30 nm wires
        ("M2.S.3", M2, [(0, 0, 300, 30), (300 + gap(26, 27), 0, 600, 30)]),
        # tips of two 18 nm wires
        ("M2.S.4", M2, [(0, 0, 300, 18), (300 + gap(30, 31), 0, 600, 18)]),
        # supply via pad beside a signal wire
        ("M3.S.2", M3, [(0, 0, 90, pad), (90 + 21, -300, 90 + 21 + 18, 300)]),
        # tip of a 30 nm wire facing the tip of an 18 nm wire
        ("M3.S.5", M3, [(0, 0, 30, 300), (6, 300 + gap(30, 31), 24, 600)]),
        # tip of a 50 nm wire facing the side of a strap
        ("M8.S.2", M8, [(0, 0, 200, 2000), (200 + gap(42, 43), 900, 700, 950)]),
        # tips of two 50 nm wires
        ("M8.S.3", M8, [(0, 0, 500, 50), (500 + gap(45, 46), 0, 1000, 50)]),
        ("M9.S.2", M9, [(0, 0, 200, 2000), (200 + gap(42, 43), 900, 700, 950)]),
    ]


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("short_edge_gaps_" + ("bad" if bad else "good"))
    for index, (_, layer, boxes) in enumerate(case_shapes(bad)):
        target = layout.layer(*layer)
        for x1, y1, x2, y2 in boxes:
            top.shapes(target).insert(db.Box(x1 + 3000 * index, y1, x2 + 3000 * index, y2))
    layout.write(path)


folder = globals().get("out_dir")
if not folder:
    raise RuntimeError("short_edge_gaps.py needs -rd out_dir=FOLDER")
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "bad.gds"), True)
write(os.path.join(folder, "good.gds"), False)
print("short-edge gap cases written to " + folder)
