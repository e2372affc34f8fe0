#!/usr/bin/env python3
"""Hold each level's Liberty views to the routed level, port by port.

Usage: check_views.py VIEWS_DIR [--levels rb_slice monza_rb] [--corners ss ff]
       [--mode func] [--stepping a0] [--tolerance PS]
"""

import argparse
import os
import re
import sys

SIDES = ("layout", "liberty")
CHECKS = ("setup", "hold")
HEADER = ("level", "side", "stepping", "budgets", "mode", "corner", "reference_pin", "ports")
PORT_KEYS = ("direction", "setup", "hold", "setup_far", "hold_far", "setup_far_cell", "hold_far_cell")
UNTIMED = ("constant", "false", "untimed")

# The views may read a port at most this much better than the routed level. An input with a
# long wire to its input buffer reads hold several ps better in the slice's view, which holds
# that wire as a capacitance on the driving cell, and fails here. The block's inputs read
# setup about 1.2 ps better on its views at every port, short wires included.
TOLERANCE_PS = 2.0

# Both sessions count the port budgets from the clock port's edge, and only this comparison
# is held to the tolerance. The SDC counts them from the register nearest the mean clock
# arrival, which the view does not have, so there the view moves every budget by that
# register's clock latency; those figures are printed, not judged.
JUDGED = "clock_port"

BUDGETS = ("clock_port", "register")

CLASSES = {
    "rb_slice": (
        ("spine in", "input", r"rst_n|sp_.*|res_credit"),
        ("collector out", "output", r"sp_credit|res_.*|status_.*"),
        ("pe in", "input", r"pe_.*"),
        ("pe out", "output", r"pe_.*"),
        ("scan", None, r"scan_.*"),
    ),
    "monza_rb": (
        ("s_axis_ptr in", "input", r"s_axis_ptr_.*"),
        ("s_axis_ptr out", "output", r"s_axis_ptr_.*"),
        ("m_axis_res in", "input", r"m_axis_res_.*"),
        ("m_axis_res out", "output", r"m_axis_res_.*"),
        ("status_flags", "output", r"status_flags\[\d+\]"),
        ("rst_n", "input", r"rst_n"),
        ("scan", None, r"scan_.*|test_mode"),
    )
    + tuple((f"pe{n} {way}", direction, rf"pe{n}_.*") for n in range(8) for way, direction in (("in", "input"), ("out", "output"))),
}


def port_class(level, port, direction):
    for name, way, pattern in CLASSES[level]:
        if (way is None or way == direction) and re.fullmatch(pattern, port):
            return name
    raise ValueError(f"{level} port {port} ({direction}) is in no class")


def read_figures(path, expected):
    header = {}
    ports = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            key, value = words
            if key in HEADER:
                header[key] = value
                continue
            kind, _, port = key.partition(".")
            if kind not in PORT_KEYS or not port:
                raise ValueError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if kind in CHECKS and value not in UNTIMED + ("none",):
                try:
                    value = float(value)
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed slack {value!r}") from None
                if abs(value) > 1e6:
                    raise ValueError(f"{path}:{number}: {kind} of {port} is {value}, so no path was timed")
            ports.setdefault(port, {})[kind] = value
    for key in HEADER:
        if key not in header:
            raise ValueError(f"{path}: no {key}")
    for key, value in expected.items():
        if header[key] != value:
            raise ValueError(f"{path}: {key} is {header[key]}, not {value}")
    if int(header["ports"]) != len(ports):
        raise ValueError(f"{path}: {len(ports)} ports listed, not {header['ports']}")
    for port, figures in ports.items():
        if figures.get("direction") not in ("input", "output", "clock"):
            raise ValueError(f"{path}: port {port} has direction {figures.get('direction')!r}")
        wanted = ("direction",) if figures["direction"] == "clock" else PORT_KEYS
        missing = [kind for kind in wanted if kind not in figures]
        if missing or len(figures) != len(wanted):
            raise ValueError(f"{path}: port {port} has {', '.join(sorted(figures))}, not {', '.join(wanted)}")
    return header, ports


def compare(level, layout, liberty, where, failures):
    """Per class, the view's slack minus the routed slack, and the ports that are untimed on both sides."""
    if layout.keys() != liberty.keys():
        for port in sorted(layout.keys() - liberty.keys()):
            failures.append(f"{where}: port {port} is missing from the view")
        for port in sorted(liberty.keys() - layout.keys()):
            failures.append(f"{where}: port {port} is missing from the routed level")
    classes = {}
    untimed = []
    through_slice = set()
    for port in sorted(layout.keys() & liberty.keys()):
        routed, view = layout[port], liberty[port]
        if routed["direction"] != view["direction"]:
            failures.append(f"{where}: port {port} is {routed['direction']} routed, {view['direction']} in the view")
            continue
        if routed["direction"] == "clock":
            continue
        name = port_class(level, port, routed["direction"])
        rows = classes.setdefault(name, {"ports": 0, "errors": []})
        rows["ports"] += 1
        for check in CHECKS:
            ours, theirs = view[check], routed[check]
            if isinstance(ours, float) and isinstance(theirs, float):
                rows["errors"].append((ours - theirs, check, port, theirs))
                if level == "monza_rb" and routed[f"{check}_far_cell"] == "rb_slice":
                    through_slice.add(port)
            elif ours in UNTIMED and ours == theirs:
                untimed.append(f"{port} {check} {ours}")
            else:
                failures.append(f"{where}: {check} of {port} is {theirs} routed, {ours} in the view, timed in one session only")
    return classes, untimed, through_slice


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views")
    parser.add_argument("--levels", nargs="+", default=["rb_slice", "monza_rb"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--stepping", default="a0")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    options = parser.parse_args()

    failures = []
    for level in options.levels:
        for corner in (corner.lower() for corner in options.corners):
            for budgets in BUDGETS:
                where = f"{level} {options.stepping} {corner} {budgets}"
                sessions = {}
                try:
                    for side in SIDES:
                        path = os.path.join(options.views, f"{level}_{side}_{budgets}_{options.mode}_{corner}.txt")
                        expected = {"level": level, "side": side, "stepping": options.stepping, "budgets": budgets,
                                    "mode": options.mode, "corner": corner.upper()}
                        sessions[side] = read_figures(path, expected)
                    classes, untimed, through_slice = compare(level, sessions["layout"][1], sessions["liberty"][1], where, failures)
                except (OSError, ValueError) as error:
                    failures.append(f"{where}: {error}")
                    continue

                judged = budgets == JUDGED
                reference = sessions["layout"][0]["reference_pin"]
                print(f"check_views: {where}, budgets from {'the clock port' if reference == 'none' else reference}, "
                      f"view minus routed slack in ps, + where the view is optimistic"
                      f"{'' if judged else ', not judged'}")
                print(f"  {'class':<16}{'ports':>6}  {'worst optimism':<42}{'worst pessimism':<42}")
                worst = None
                order = [name for name, _, _ in CLASSES[level]]
                for name, rows in sorted(classes.items(), key=lambda item: order.index(item[0])):
                    if not rows["errors"]:
                        print(f"  {name:<16}{rows['ports']:>6}  no timed check")
                        continue
                    high = max(rows["errors"])
                    low = min(rows["errors"])
                    print(f"  {name:<16}{rows['ports']:>6}  {high[0]:+8.2f} {high[1]:<5} {high[2]:<26}{low[0]:+8.2f} {low[1]:<5} {low[2]:<26}")
                    worst = high if worst is None or high > worst else worst
                    if judged:
                        for error, check, port, slack in rows["errors"]:
                            if error > options.tolerance:
                                failures.append(f"{where}: {check} of {port} is {error:.2f} ps optimistic in the view "
                                                f"({slack:.2f} ps routed), over {options.tolerance} ps")
                if worst is not None:
                    print(f"  worst port {worst[2]} {worst[1]}, {worst[0]:+.2f} ps")
                if untimed:
                    print(f"  untimed in the view by the constraints: {', '.join(untimed)}")
                if through_slice:
                    print(f"  {len(through_slice)} ports have a path that ends or starts at a slice pin, timed there on the slice's view")

    for failure in failures:
        print(f"check_views: FAIL {failure}")
    verdict = "fail" if failures else "pass"
    print(f"check_views: {' '.join(options.levels)} {options.stepping} views {verdict}, tolerance {options.tolerance} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
