#!/usr/bin/env python3
"""Draw the global route's demand over each gcell's tracks as a PNG, and list the hottest.

usage: congestion_map.py GUIDE DEF PNG [--scale PIXELS] [--report FILE] [--lef TECH_LEF]

The demand of a gcell on a layer is the number of nets whose route guide covers it there,
and its supply is the gcell's width over the layer's track pitch, so a guide that only
reaches a pin counts as a track. Horizontal and vertical layers are summed apart, and each
gcell takes the higher of the two shares. Supply straps and macros are not taken off the
supply, so the shares over the macros read low.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

# share of the tracks, colour from blue through green and yellow to red at 100% and over
STOPS = [(0.0, (32, 32, 96)), (0.4, (40, 150, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(share):
    if share <= STOPS[0][0]:
        return STOPS[0][1]
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def read_directions(path):
    directions = {}
    layer = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif layer and fields[:1] == ["DIRECTION"]:
            directions[layer] = "H" if fields[1] == "HORIZONTAL" else "V"
    if not directions:
        raise ValueError(f"{path}: no layer directions")
    return directions


def read_def(path, directions):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    # A horizontal layer's tracks are the rows of TRACKS Y, a vertical one's TRACKS X. A layer
    # with several patterns of one step (M2, seven to a cell row) has their tracks summed.
    patterns = defaultdict(set)
    for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+)", text, re.M):
        if layer in directions and (axis == "Y") == (directions[layer] == "H"):
            patterns[layer].add((int(start), int(step)))
    if not patterns:
        raise ValueError(f"{path}: no TRACKS")
    density = {layer: sum(1.0 / step for _, step in found) for layer, found in patterns.items()}
    return units, die, density


def read_guides(path):
    nets = 0
    net_boxes = []
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 5:
                net_boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
            elif fields == [")"]:
                nets += 1
                yield net_boxes
                net_boxes = []
    if nets == 0:
        raise ValueError(f"{path}: no net guides")


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--report")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef",
                        help="technology LEF with the layers' directions")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    units, die, density = read_def(args.def_file, directions)
    demand = {"H": defaultdict(int), "V": defaultdict(int)}
    gcell = None
    used = set()
    for boxes in read_guides(args.guide):
        covered = {"H": set(), "V": set()}
        for x0, y0, x1, y1, layer in boxes:
            if layer not in density or layer == "M1":
                continue
            used.add(layer)
            if gcell is None:
                gcell = min(x1 - x0, y1 - y0)
            for gx in range((x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell + 1):
                for gy in range((y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell + 1):
                    covered[directions[layer]].add((gx, gy, layer))
        for direction, cells in covered.items():
            for gx, gy, layer in cells:
                demand[direction][(gx, gy)] += 1
    if gcell is None:
        sys.exit("congestion map: no guide on a routing layer")

    supply = {"H": 0.0, "V": 0.0}
    for layer in used:
        supply[directions[layer]] += gcell * density[layer]
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    share = {}
    for gx in range(columns):
        for gy in range(rows):
            share[(gx, gy)] = max(demand["H"].get((gx, gy), 0) / supply["H"], demand["V"].get((gx, gy), 0) / supply["V"])

    scale = args.scale
    image = []
    for gy in reversed(range(rows)):
        row = []
        for gx in range(columns):
            row.extend(colour(share[(gx, gy)]) * scale)
        image.extend([row] * scale)
    png(args.png, columns * scale, rows * scale, image)

    values = sorted(share.values())
    hottest = sorted(share.items(), key=lambda item: -item[1])[:10]
    lines = [
        f"congestion map: {columns} x {rows} gcells of {gcell / units:.2f} um, supply {supply['H']:.1f} horizontal and "
        f"{supply['V']:.1f} vertical tracks a gcell over {', '.join(sorted(used))}",
        f"share of tracks: median {100 * values[len(values) // 2]:.1f}%, 99th percentile "
        f"{100 * values[int(0.99 * (len(values) - 1))]:.1f}%, highest {100 * values[-1]:.1f}%, "
        f"{sum(1 for value in values if value > 0.9)} gcells over 90%",
    ]
    for (gx, gy), value in hottest:
        x = (die[0] + (gx + 0.5) * gcell) / units
        y = (die[1] + (gy + 0.5) * gcell) / units
        lines.append(f"  {100 * value:5.1f}% at ({x:.1f}, {y:.1f}) um")
    print("\n".join(lines))
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
