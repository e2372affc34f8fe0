#!/usr/bin/env python3
"""Cell area of a placed or routed DEF by kind: hold buffers, clock tree, clock gates and
their clones, spare cells and logic. Taps, fill and macros are left out."""
import argparse
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                areas[master] = float(words[1]) * float(words[3])
                master = None
    return areas


def kind_of(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if name.startswith("hold"):
        return "hold"
    if master.startswith("ICG"):
        return "clone" if "_clone_" in name else "gate"
    if name.startswith(("clkbuf_", "clk_pin_buffer")):
        return "clock"
    if name.startswith("spare_"):
        return "spare"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    lefs = sorted(PLATFORM.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + args.lef
    areas = cell_areas(lefs)
    totals = {}
    counts = {}
    inside = False
    for line in Path(args.def_file).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        if master.startswith("fakeregfile"):
            continue
        if master not in areas:
            sys.exit(f"area by kind: no size for {master} of {name}")
        kind = kind_of(name, master)
        if kind is None:
            continue
        totals[kind] = totals.get(kind, 0.0) + areas[master]
        counts[kind] = counts.get(kind, 0) + 1
    total = sum(totals.values())
    print("kind cells area_um2 share_pct")
    for kind in ("logic", "spare", "gate", "clone", "clock", "hold"):
        print(f"{kind} {counts.get(kind, 0)} {totals.get(kind, 0.0):.1f} {100 * totals.get(kind, 0.0) / total:.2f}")
    print(f"total {sum(counts.values())} {total:.1f} 100.00")


if __name__ == "__main__":
    main()
