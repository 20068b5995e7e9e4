#!/usr/bin/env python3
"""Draws the placed cells of a routed nextpnr JSON netlist, coloured by unit, as a small PNG."""
import argparse
import json
import re
import struct
import sys
import zlib

# UNIT COLOURS
UNITS = [
    ("line window", r"u_core\.u_window", (220, 40, 40)),
    ("engines", r"u_core\.g_engine", (40, 120, 220)),
    ("candidates, vector store", r"u_core\.u_candgen", (40, 170, 60)),
    ("core control, selection", r"u_core", (150, 90, 200)),
    ("field memory", r"u_fieldmem", (240, 150, 20)),
    ("capture", r"u_capture", (20, 180, 180)),
    ("host bridge", r"u_host", (200, 60, 160)),
    ("register bus, trace", r"u_regbus|u_trace", (120, 120, 40)),
    ("crossings, top level", r".", (110, 110, 110)),
]

BLOCK_TYPES = {"DP16KD": "block RAM", "PDPW16KD": "block RAM", "MULT18X18D": "multiplier"}


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    return len(UNITS) - 1


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data +
                struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--boxes", action="store_true",
                        help="print each unit's cell count, bounding box and centre")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX",
                        help="also print the box of the cells whose names match REGEX")
    args = parser.parse_args()
    groups = []
    for setting in args.group:
        if "=" not in setting:
            parser.error("--group needs NAME=REGEX, got %r" % setting)
        name, pattern = setting.split("=", 1)
        groups.append((name, re.compile(pattern)))

    with open(args.routed_json) as handle:
        design = json.load(handle)
    module = next(iter(m for m in design["modules"].values() if m.get("cells")))
    points = []
    group_points = [[] for _ in groups]
    blocks = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        points.append((x, y, unit_of(name)))
        if cell.get("type") in BLOCK_TYPES:
            key = (UNITS[unit_of(name)][0], BLOCK_TYPES[cell["type"]], y)
            blocks.setdefault(key, []).append(x)
        for index, (_, pattern) in enumerate(groups):
            if pattern.search(name):
                group_points[index].append((x, y))
    if not points:
        print("no placed cells in %s" % args.routed_json)
        return 1

    columns = max(x for x, _, _ in points) + 1
    rows = max(y for _, y, _ in points) + 1
    counts = {}
    for x, y, unit in points:
        counts.setdefault((x, y), [0] * len(UNITS))[unit] += 1

    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[255] * (3 * width) for _ in range(height)]
    for (x, y), tally in counts.items():
        unit = max(range(len(UNITS)), key=lambda index: tally[index])
        colour = UNITS[unit][2]
        for dy in range(scale - 1):
            row = pixels[y * scale + dy]
            for dx in range(scale - 1):
                row[3 * (x * scale + dx):3 * (x * scale + dx) + 3] = colour
    write_png(args.png, width, height, pixels)
    for name, _, colour in UNITS:
        print("%-28s #%02x%02x%02x" % (name, *colour))

    # BOUNDING BOXES
    if args.boxes or groups:
        print("%-28s %6s  %-19s %s" % ("unit", "cells", "x0..x1 y0..y1", "centre"))
        rows_out = []
        if args.boxes:
            for index, (name, _, _) in enumerate(UNITS):
                rows_out.append((name, [(x, y) for x, y, unit in points if unit == index]))
        for (name, _), cells in zip(groups, group_points):
            rows_out.append((name, cells))
        for name, cells in rows_out:
            if not cells:
                print("%-28s %6d  none" % (name, 0))
                continue
            xs = [x for x, _ in cells]
            ys = [y for _, y in cells]
            print("%-28s %6d  %3d..%-3d %3d..%-3d  (%d,%d)" % (
                name, len(cells), min(xs), max(xs), min(ys), max(ys),
                round(sum(xs) / len(xs)), round(sum(ys) / len(ys))))
        print()
        print("%-28s %-10s %4s %6s  %s" % ("unit", "block", "row", "count", "x0..x1"))
        for (unit, kind, row), columns in sorted(blocks.items()):
            print("%-28s %-10s %4d %6d  %d..%d" % (unit, kind, row, len(columns), min(columns), max(columns)))
        missing = [name for (name, _), cells in zip(groups, group_points) if not cells]
        if missing:
            print("no placed cells in group: %s" % ", ".join(missing))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
