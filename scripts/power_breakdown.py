#!/usr/bin/env python3
"""Power of a sign-off run by group, by unit and by register group.

Reads the run's report.json, power/instances.tsv, activity/activity.tcl and
layout/final.v. Synthesized cells without a hierarchical name are put with the unit
of the first named register or macro that their output reaches, clock buffers with
the registers that they clock, share by share.
"""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFFH|DHL|DLL)")
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|clk_pin|root_clk)")
INSERTED = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|remap|wire\d|max_cap|max_length)")),
    ("port buffers", re.compile(r"^(input\d|output\d|scan_port_buffer|pe_buffer)")),
    ("spare cells", re.compile(r"^spare_")),
    ("taps, fill and edges", re.compile(r"^(TAP_|FILLER_|PHY_EDGE|tap_)")),
]
INDEX = re.compile(r"\[\d+\]")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            rows[name] = (cell, *map(float, fields[2:]))
    return rows


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as text:
        for line in text:
            if not line.startswith("set "):
                continue
            match = entry.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instance -> (cell, {pin: net}) of a flat netlist."""
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    cells = {}
    for match in instance.finditer(body):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = (cell, {pin: net.lstrip("\\").strip() for pin, net in connection.findall(pins)})
    return cells


def register_group(name):
    base = name.split("$")[0]
    return INDEX.sub("[]", base)


def unit_of(name, level):
    if "." not in name:
        return None
    head = name.split(".")[0]
    return INDEX.sub("[]", head) if level == "rb_slice" and head.startswith("g_bank") else head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder")
    parser.add_argument("level", choices=["rb_slice", "monza_rb"])
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    parser.add_argument("--json", help="write every figure here too")
    args = parser.parse_args()
    run = Path(args.run)

    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj"):
        if key not in figures:
            fail(f"{run}/report.json has no figure {key}")
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    netlist = read_netlist(run / "layout" / "final.v")
    missing = [name for name, row in rows.items() if name not in netlist and row[4] > 0]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, {missing[0]} first")

    clock_rate = activity.get("clk", (0.0, 0.0))[0] / 2
    if clock_rate <= 0:
        fail("the activity has no toggle rate on clk")

    # loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") and net:
                loads[net].append(name)
    outputs = {}
    for name, (cell, pins) in netlist.items():
        outputs[name] = [net for pin, net in pins.items() if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN")]

    flops = {name for name, row in rows.items() if FLOP.match(row[0])}
    named_sinks = {name for name in rows if unit_of(name, args.level)}

    # unnamed logic goes with the unit that its output reaches first
    def reached_unit(start):
        seen = {start}
        frontier = [start]
        for _ in range(12):
            following = []
            for name in frontier:
                for net in outputs.get(name, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of(load, args.level)
                        if unit:
                            return unit
                        following.append(load)
            frontier = following
            if not frontier:
                break
        return "top-level logic"

    category = {}
    for name, row in rows.items():
        if row[0].startswith("fakeregfile") or row[0] == "rb_slice":
            category[name] = f"macros {row[0]}"
            continue
        unit = unit_of(name, args.level)
        if unit:
            category[name] = unit
            continue
        if CLOCK_CELL.match(name):
            category[name] = "clock tree"
            continue
        for label, pattern in INSERTED:
            if pattern.match(name):
                category[name] = label
                break
        else:
            category[name] = reached_unit(name) if name in netlist else "top-level logic"

    # each clock buffer's power shared out over the registers and macros below it
    clock_share = collections.defaultdict(float)
    clock_buffers = [name for name, kind in category.items() if kind == "clock tree"]
    below = {}

    def leaves(name):
        if name in below:
            return below[name]
        found = []
        for net in outputs.get(name, []):
            for load in loads.get(net, []):
                if category.get(load) == "clock tree":
                    found.extend(leaves(load))
                else:
                    found.append(load)
        below[name] = found
        return found

    for name in clock_buffers:
        sinks = leaves(name)
        if not sinks:
            continue
        power = rows[name][4]
        for sink in sinks:
            clock_share[sink] += power / len(sinks)

    # by unit
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        entry = units[category[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        entry[5] += name in flops
    attributed = collections.defaultdict(float)
    for sink, power in clock_share.items():
        attributed[category.get(sink, "top-level logic")] += power

    # the clock part of a flip-flop's power: the intercept of its power against the
    # share of edges at which its output changes, fitted over the plain flip-flops
    points = []
    for name in flops:
        cell = rows[name][0]
        if not cell.startswith("SDFHx1"):
            continue
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if output is None:
            continue
        points.append((output[0] / clock_rate, rows[name][1] + rows[name][3]))
    if len(points) < 100:
        fail(f"only {len(points)} SDFHx1 flip-flops have output activity")
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / max(1e-30, sum((x - mean_x) ** 2 for x, _ in points))
    intercept = mean_y - slope * mean_x

    # register groups
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": 0.0, "changes": [], "unit": ""})
    for name in flops:
        group = groups[register_group(name)]
        group["flops"] += 1
        group["power"] += rows[name][4]
        group["clock"] += clock_share.get(name, 0.0)
        group["unit"] = category[name]
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if output is None:
            fail(f"no output activity for {name}")
        group["changes"].append(output[0] / clock_rate)

    # The clock network ahead of the gates, which switches at every edge, and behind them:
    # each tree buffer by whether a clock gate stands above it, and the gates themselves
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin in ("Y", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin]] = name

    def behind_gate(name):
        net = netlist[name][1].get("A")
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            cell = netlist[driver][0]
            if cell.startswith("ICG"):
                return True
            if not cell.startswith(("BUF", "INV")):
                return False
            net = netlist[driver][1].get("A")
        fail(f"the clock above {name} does not end")

    network = collections.defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        if row[0].startswith("ICG"):
            part = "clock gates"
        elif category[name] == "clock tree" and name in netlist:
            part = "tree behind the gates" if behind_gate(name) else "tree ahead of the gates"
        else:
            continue
        network[part][0] += 1
        network[part][1] += row[4]

    total = figures["power_mw"]
    out = []
    out.append(f"run {report['name']}, verdict {report['verdict']}, {figures['workload_ns']:.1f} ns of workload, "
               f"{figures['workload_energy_nj']:.2f} nJ, clock {clock_rate / 1e6:.1f} MHz")
    out.append("")
    out.append("group                 mW     share")
    for key in ("clock", "sequential", "combinational", "macro"):
        value = figures[f"{key}_power_mw"]
        out.append(f"{key:18s} {value:7.3f} {100 * value / total:6.1f}%")
    for key in ("internal", "switching", "leakage"):
        value = figures[f"{key}_power_mw"]
        out.append(f"{key:18s} {value:7.3f} {100 * value / total:6.1f}%")
    macro_allowance = total - figures["internal_power_mw"] - figures["switching_power_mw"] - figures["leakage_power_mw"]
    out.append(f"{'macro allowance':18s} {macro_allowance:7.3f} {100 * macro_allowance / total:6.1f}%  (power_mw less internal, switching and leakage)")
    out.append(f"{'total':18s} {total:7.3f}")
    out.append("")

    table_total = sum(entry[4] for entry in units.values())
    out.append(f"unit                      cells  flops  internal  switching  leakage    total  clock tree below  (mW; table total {table_total * 1e3:.3f})")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1][4]):
        out.append(f"{unit:24s} {entry[0]:6d} {entry[5]:6d} {entry[1] * 1e3:9.3f} {entry[2] * 1e3:10.3f} {entry[3] * 1e3:8.3f} "
                   f"{entry[4] * 1e3:8.3f} {attributed.get(unit, 0.0) * 1e3:9.3f}")
    out.append("")
    out.append("clock network             cells       mW")
    for part in ("tree ahead of the gates", "clock gates", "tree behind the gates"):
        out.append(f"{part:24s} {network[part][0]:6d} {network[part][1] * 1e3:8.3f}")
    out.append("")
    out.append(f"SDFHx1: {count} flip-flops, {intercept * 1e6:.3f} uW at no output change, "
               f"{slope * 1e6:.3f} uW more at a change on every edge")
    out.append("")

    listed = sorted(groups.items(), key=lambda item: -(item[1]["power"] + item[1]["clock"]))
    out.append("register group                                flops   flop mW  clock mW  changes/edge (mean, max bit)")
    for name, group in listed[:args.groups]:
        changes = group["changes"]
        out.append(f"{name:44s} {group['flops']:6d} {group['power'] * 1e3:9.3f} {group['clock'] * 1e3:9.3f}   "
                   f"{sum(changes) / len(changes):6.4f} {max(changes):6.4f}")
    rest = listed[args.groups:]
    if rest:
        out.append(f"{len(rest)} smaller groups: {sum(group['flops'] for _, group in rest)} flops, "
                   f"{sum(group['power'] for _, group in rest) * 1e3:.3f} mW, clock {sum(group['clock'] for _, group in rest) * 1e3:.3f} mW")
    print("\n".join(out))

    if args.json:
        Path(args.json).write_text(json.dumps({
            "figures": {key: figures[key] for key in figures if key.endswith(("_mw", "_ns", "_nj"))},
            "units": {unit: {"cells": entry[0], "flops": entry[5], "total_mw": entry[4] * 1e3,
                             "clock_below_mw": attributed.get(unit, 0.0) * 1e3} for unit, entry in units.items()},
            "clock_network": {part: {"cells": value[0], "mw": value[1] * 1e3} for part, value in network.items()},
            "flop_fit": {"count": count, "intercept_uw": intercept * 1e6, "slope_uw": slope * 1e6},
            "groups": {name: {"unit": group["unit"], "flops": group["flops"], "flop_mw": group["power"] * 1e3,
                              "clock_mw": group["clock"] * 1e3,
                              "changes_mean": sum(group["changes"]) / len(group["changes"]),
                              "changes_max": max(group["changes"])} for name, group in groups.items()},
        }, indent=1))


if __name__ == "__main__":
    main()
