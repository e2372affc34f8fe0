#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# islands by the mean origin of their cells
COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_(\w+))\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def islands(def_path):
    units = None
    found = defaultdict(list)
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if inside else None
        if match:
            found[int(match.group(2))].append((match.group(3), match.group(4), int(match.group(5)), int(match.group(6))))
    if units is None or not found:
        sys.exit(f"spare map: no units or no spare cells in {def_path}")
    return units, found


def used(eco_path):
    taken = defaultdict(set)
    if eco_path:
        for number, line in enumerate(open(eco_path), 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if len(fields) != 3 or not fields[0].startswith("spare_"):
                sys.exit(f"spare map: {eco_path} line {number}: not 'instance pin net'")
            taken[int(fields[0].split("_")[1])].add(fields[0].split("_", 2)[2])
    return taken


def main():
    parser = argparse.ArgumentParser(description="spare islands of a routed level as a reStructuredText table")
    parser.add_argument("level")
    parser.add_argument("def_path")
    parser.add_argument("--eco", help="spare pins that a metal change uses, 'instance pin net' a line")
    parser.add_argument("--title", default=None)
    options = parser.parse_args()

    units, found = islands(options.def_path)
    taken = used(options.eco)
    print(f".. list-table:: {options.title or options.level + ' spare islands'}")
    print("   :header-rows: 1")
    print()
    for heading in ("island", "x (um)", "y (um)", "cells", "used by C1"):
        print(f"   * - {heading}" if heading == "island" else f"     - {heading}")
    for island in sorted(found):
        cells = found[island]
        x = sum(cell[2] for cell in cells) / len(cells) / units
        y = sum(cell[3] for cell in cells) / len(cells) / units
        print(f"   * - {island}")
        print(f"     - {x:.1f}")
        print(f"     - {y:.1f}")
        print(f"     - {len(cells)}")
        print(f"     - {', '.join(sorted(taken[island])) if taken[island] else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
