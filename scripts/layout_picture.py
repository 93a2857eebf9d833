"""Layout picture: macros, standard cells by kind, and the clock tree."""

import struct
import sys
import zlib

import numpy

SCALE = 4.0
COLORS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "macro": (70, 100, 170),
    "logic": (185, 185, 185),
    "register": (90, 170, 90),
    "clock": (210, 40, 40),
    "spare": (170, 40, 190),
    "trunk": (230, 90, 30),
    "border": (30, 50, 110),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DUMP.txt OUT.png")
    dump_file, png_file = sys.argv[1:]
    print(f"Reading {dump_file}")
    records = [line.split() for line in open(dump_file)]
    die = [record for record in records if record[0] == "die"]
    if len(die) != 1:
        sys.exit("the dump has no die line")
    width = int(float(die[0][3]) * SCALE) + 1
    height = int(float(die[0][4]) * SCALE) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLORS["core"]

    # Draw the cells, macros first, then the clock cells and the spare islands
    counts = {}
    for kind in ("macro", "logic", "register", "clock", "spare"):
        for record in records:
            if record[0] != kind:
                continue
            x0, y0, x1, y1 = (float(value) * SCALE for value in record[1:5])
            if kind in ("clock", "spare"):
                x0, y0, x1, y1 = x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5
            image[max(int(y0), 0):int(y1) + 1, max(int(x0), 0):int(x1) + 1] = COLORS[kind]
            if kind == "macro":
                image[int(y0):int(y1) + 1, [int(x0), int(x1)]] = COLORS["border"]
                image[[int(y0), int(y1)], int(x0):int(x1) + 1] = COLORS["border"]
            counts[kind] = counts.get(kind, 0) + 1
    if counts.get("macro", 0) == 0 or counts.get("clock", 0) == 0:
        sys.exit(f"the dump lacks macros or clock cells: {counts}")

    # Draw the clock tree above the leaves, from each driver to its loads
    wires = 0
    for record in records:
        if record[0] != "trunk":
            continue
        x0, y0, x1, y1 = (float(value) * SCALE for value in record[1:5])
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        xs = numpy.clip(numpy.linspace(x0, x1, steps).astype(int), 0, width - 1)
        ys = numpy.clip(numpy.linspace(y0, y1, steps).astype(int), 0, height - 1)
        for offset in (0, 1):
            image[numpy.clip(ys + offset, 0, height - 1), xs] = COLORS["trunk"]
        wires += 1
    if wires == 0:
        sys.exit("the dump has no clock tree above the leaves")

    # Flip so that north is up
    write_png(png_file, numpy.ascontiguousarray(image[::-1]))
    print(f"Wrote {png_file}: {counts}, {wires} clock connections")


if __name__ == "__main__":
    main()
