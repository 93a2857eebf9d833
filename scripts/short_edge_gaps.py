#!/usr/bin/env python3
"""Summarise the report of scripts/short_edge_gaps.drc and judge it.

Usage: short_edge_gaps.py REPORT SUMMARY

Counts the markers of each rule, with the smallest gap and the first
places, and writes them to SUMMARY. Markers in the layout's top cell (the
routing, the supply grid and whatever it touches) fail the check; markers
found inside a cell of the kit's library, which the deck reports once in
that cell's own coordinates, are listed on their own with the cell's name.
Exit status: 0 with no marker in the top cell, 1 with any, 2 when the
report is missing, can't be read or lacks one of the rules.
"""
import math
import re
import sys
import xml.etree.ElementTree as ET

RULES = [f"{layer}.S.{n}" for layer in ("M1", "M2", "M3") for n in (2, 3, 4, 5)] + \
        [f"{layer}.S.{n}" for layer in ("M8", "M9") for n in (2, 3)]
PLACES = 10


def fail(message):
    print(f"short-edge gaps: {message}")
    sys.exit(2)


def segment_distance(a, b):
    """Smallest distance between segments a and b, each ((x1, y1), (x2, y2))."""
    def point_segment(p, s):
        (x1, y1), (x2, y2) = s
        dx, dy = x2 - x1, y2 - y1
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else max(0.0, min(1.0, ((p[0] - x1) * dx + (p[1] - y1) * dy) / length))
        return math.hypot(p[0] - x1 - t * dx, p[1] - y1 - t * dy)
    return min(point_segment(a[0], b), point_segment(a[1], b), point_segment(b[0], a), point_segment(b[1], a))


def main():
    if len(sys.argv) != 3:
        fail("usage: short_edge_gaps.py REPORT SUMMARY")
    report, summary = sys.argv[1:]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"can't read {report}: {error}")
    top = root.findtext("top-cell")
    if not top:
        fail(f"{report} names no top cell")
    categories = [c.findtext("name") for c in root.iter("category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"{report} lacks the rules {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no list of markers")

    pair = re.compile(r"^edge-pair: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)[/|]\(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)$")
    found = {}
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        if rule not in RULES:
            fail(f"{report} has a marker of an unknown rule '{rule}'")
        values = item.find("values")
        texts = [v.text or "" for v in values] if values is not None else []
        if len(texts) != 1:
            fail(f"a marker of {rule} in {cell} has {len(texts)} values, not one")
        match = pair.match(texts[0].strip())
        if not match:
            fail(f"can't read the marker '{texts[0].strip()}' of {rule}")
        x = [float(v) for v in match.groups()]
        gap = 1000.0 * segment_distance(((x[0], x[1]), (x[2], x[3])), ((x[4], x[5]), (x[6], x[7])))
        place = ((x[0] + x[2] + x[4] + x[6]) / 4, (x[1] + x[3] + x[5] + x[7]) / 4)
        found.setdefault((cell == top, cell, rule), []).append((gap, place))

    lines = [f"Gaps at short edges in {top} (report {report})",
             f"{'rule':8} {'where':28} {'markers':>8} {'smallest gap':>13}  places (um)"]
    failing = 0
    for rule in RULES:
        markers = found.get((True, top, rule), [])
        failing += len(markers)
        if markers:
            markers.sort()
            places = ", ".join(f"({x:.3f}, {y:.3f})" for _, (x, y) in markers[:PLACES])
            lines.append(f"{rule:8} {'top cell':28} {len(markers):8d} {markers[0][0]:10.1f} nm  {places}")
        else:
            lines.append(f"{rule:8} {'top cell':28} {0:8d} {'-':>13}")
    inside = sorted(key for key in found if not key[0])
    for _, cell, rule in inside:
        markers = sorted(found[(False, cell, rule)])
        places = ", ".join(f"({x:.3f}, {y:.3f})" for _, (x, y) in markers[:PLACES])
        lines.append(f"{rule:8} {'in ' + cell:28} {len(markers):8d} {markers[0][0]:10.1f} nm  {places} (in the cell)")
    verdict = "PASS" if failing == 0 else "FAIL"
    lines.append(f"{verdict}: {failing} markers in the top cell, "
                 f"{sum(len(found[k]) for k in inside)} inside {len(set(k[1] for k in inside))} of the kit's cells")
    text = "\n".join(lines) + "\n"
    with open(summary, "w") as stream:
        stream.write(text)
    print(text, end="")
    sys.exit(0 if failing == 0 else 1)


if __name__ == "__main__":
    main()
