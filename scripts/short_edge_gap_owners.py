#!/usr/bin/env python3
"""Say what draws each edge of the markers of scripts/short_edge_gaps.drc.

Usage: $PYTHON_EXE short_edge_gap_owners.py LAYOUT REPORT [SUMMARY]

For every marker in the layout's top cell, each of its two facing edges is
traced to the shapes that draw it: a shape of a library cell ("cell"), a
shape of a via cell, such as the pad of a router's via ("via"), or a shape
of the top cell ("wire": the routed wires, and the supply stacks' pads as
the flow writes them); any other cell is named as it is. An edge drawn
by a shape whose own edge holds it whole is given that shape's owner;
an edge that no single shape holds (the merge of two shapes in line) is
given the owners of every shape edge in line with it and overlapping it.
Where both edges are drawn by library cells, the pair says whether they
are shapes of one placed cell or of two. The markers are counted by rule
and by the pair of owners, and the counts
are printed and, with SUMMARY, written to that file.

This reports; it judges nothing. Exit status: 0 when every marker was
traced, 2 when the layout or the report can't be read, a marker can't be
parsed or an edge is drawn by no shape.
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET

try:
    import klayout.db as db
except ImportError:
    print("short-edge gap owners: needs the klayout module ($PYTHON_EXE)")
    sys.exit(2)

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def fail(message):
    print(f"short-edge gap owners: {message}")
    sys.exit(2)


def kind(layout, top, cell_index):
    name = layout.cell(cell_index).name
    if cell_index == top.cell_index():
        return "wire"
    if "via" in name.lower():
        return "via"
    if "_ASAP7_" in name:
        return "cell"
    return name


def owners(layout, top, layer, edge):
    """The shapes that draw edge (database units), as (owner, instance)."""
    whole, overlapping = set(), set()
    shapes = top.begin_shapes_rec_touching(layer, db.Box(edge.p1, edge.p2).enlarged(1))
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            for own in shape.polygon.transformed(shapes.trans()).each_edge():
                if not own.is_parallel(edge) or own.distance_abs(edge.p1) != 0:
                    continue
                owner = (kind(layout, top, shapes.cell_index()), (shapes.cell_index(), str(shapes.trans())))
                if own.contains(edge.p1) and own.contains(edge.p2):
                    whole.add(owner)
                elif own.coincident(edge):
                    overlapping.add(owner)
        shapes.next()
    return whole or overlapping


def pair_name(first, second):
    """The two edges' owners; two edges of library cells say whether they
    are shapes of one placed cell or of two."""
    names = sorted("+".join(sorted({owner for owner, _ in side})) for side in (first, second))
    if names == ["cell", "cell"]:
        one = {instance for _, instance in first} & {instance for _, instance in second}
        return "cell / cell (one cell)" if one else "cell / cell (two cells)"
    return " / ".join(names)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: short_edge_gap_owners.py LAYOUT REPORT [SUMMARY]")
    layout_path, report_path = sys.argv[1:3]
    layout = db.Layout()
    try:
        layout.read(layout_path)
    except RuntimeError as error:
        fail(f"can't read layout {layout_path}: {error}")
    top = layout.top_cell()
    dbu = layout.dbu
    try:
        items = ET.parse(report_path).getroot().find("items")
    except (OSError, ET.ParseError) as error:
        fail(f"can't read report {report_path}: {error}")
    if items is None:
        fail(f"report {report_path} has no items")
    layers = {}
    counts = collections.Counter()
    examples = {}
    for item in items:
        if (item.findtext("cell") or "").strip("'") != top.name:
            continue
        rule = (item.findtext("category") or "").strip("'")
        metal = rule.split(".")[0]
        if metal not in LAYERS:
            fail(f"marker of unknown rule {rule!r}")
        if metal not in layers:
            layers[metal] = layout.find_layer(LAYERS[metal], 0)
            if layers[metal] is None:
                fail(f"layout has no {metal} layer ({LAYERS[metal]}/0)")
        value = item.find("values")
        text = value[0].text if value is not None and len(value) else ""
        numbers = [float(n) for n in NUMBER.findall(text or "")]
        if not (text or "").startswith("edge-pair") or len(numbers) != 8:
            fail(f"can't parse marker {text!r} of {rule}")
        pair = []
        for x1, y1, x2, y2 in (numbers[0:4], numbers[4:8]):
            edge = db.Edge(db.Point(round(x1 / dbu), round(y1 / dbu)), db.Point(round(x2 / dbu), round(y2 / dbu)))
            owner = owners(layout, top, layers[metal], edge)
            if not owner:
                fail(f"no shape draws the edge ({x1}, {y1}; {x2}, {y2}) of a {rule} marker")
            pair.append(owner)
        key = (rule, pair_name(*pair))
        counts[key] += 1
        examples.setdefault(key, text)
    lines = [f"Owners of the edges of the short-edge gaps in {top.name} (layout {layout_path}, report {report_path})",
             f"{'rule':8} {'markers':>8}  {'edges drawn by':30} first marker (um)"]
    for (rule, pair), count in sorted(counts.items(), key=lambda kv: (kv[0][0], -kv[1])):
        lines.append(f"{rule:8} {count:8d}  {pair:30} {examples[(rule, pair)]}")
    by_pair = collections.Counter()
    for (rule, pair), count in counts.items():
        by_pair[(rule.split('.')[0], pair)] += count
    lines.append("By layer:")
    for (metal, pair), count in sorted(by_pair.items(), key=lambda kv: (kv[0][0], -kv[1])):
        lines.append(f"{metal:8} {count:8d}  {pair}")
    lines.append(f"{sum(counts.values())} markers in the top cell traced")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as summary:
            summary.write(text)


if __name__ == "__main__":
    main()
