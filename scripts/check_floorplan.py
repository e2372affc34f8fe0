#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL DEF [--targets FILE] [--config FILE] [--lef FILE ...] [--chain-list FILE]
"""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "layers": set()}
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    for block, body in re.findall(r"^(COMPONENTS|PINS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        for entry in body.split(";"):
            entry = " ".join(entry.split())
            if not entry.startswith("- "):
                continue
            words = entry[2:].split()
            if block == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                if placed:
                    status, x, y, orient = placed.groups()
                    location = (int(x) / units, int(y) / units, orient, status)
                else:
                    location = None
                design["components"][words[0]] = (words[1], location)
            elif block == "PINS":
                layer = re.search(r"\+ LAYER (\S+)", entry)
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                design["pins"][words[0]] = (
                    layer.group(1) if layer else None,
                    (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
                )
            else:
                design["nets"][words[0]] = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
                design["layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return design


def layer_index(name):
    return int(name[1:]) if name and name.startswith("M") else 0


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def flow_setting(config, name):
    match = re.search(rf"^export {name}\s*\??=\s*(.*)$", open(config).read(), re.M)
    return match.group(1).strip() if match else None


def check_utilization(design, sizes, classes, target, failures, notes):
    rows = design["rows"]
    if not rows:
        failures.append("utilization: no rows")
        return
    left = min(r[0] for r in rows)
    right = max(r[0] + r[2] for r in rows)
    bottom = min(r[1] for r in rows)
    top = max(r[1] for r in rows) + min(h for _, h in sizes.values() if h > 0.2 and h < 0.3)
    core = (right - left) * (top - bottom)
    used = 0.0
    for master, _ in design["components"].values():
        if "SPACER" in classes.get(master, "") or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core
    low = target["utilization_pct"] / target["growth"][1]
    notes.append(f"utilization {utilization:.1f}% of a {right - left:.2f} x {top - bottom:.2f} um core")
    if not low <= utilization <= target["utilization_pct"]:
        failures.append(
            f"utilization: {utilization:.1f}% lies outside {low:.1f} to {target['utilization_pct']:.1f}%, "
            f"so the routed layout will not come to {target['utilization_pct']:.0f}%"
        )


def check_macros(design, sizes, classes, target, failures, notes):
    macros = []
    for name, (master, location) in design["components"].items():
        if not classes.get(master, "").startswith("BLOCK"):
            continue
        if location is None:
            failures.append(f"macro {name} is not placed")
            continue
        x, y, orient, status = location
        width, height = sizes[master]
        if DEF_ORIENT[orient] not in ("R0", "MY", "MX", "R180"):
            failures.append(f"macro {name} is turned ({DEF_ORIENT[orient]}), so its M4 pins lose their tracks")
            width, height = height, width
        if status != "FIXED":
            failures.append(f"macro {name} is {status}, not fixed")
        macros.append((name, master, x, y, x + width, y + height, DEF_ORIENT[orient]))
    notes.append(f"{len(macros)} macros")

    halo = target["halo_um"]
    row_height = min(h for _, h in sizes.values() if 0.2 < h < 0.3)
    for name, master, x0, y0, x1, y1, orient in macros:
        for other in macros:
            if other[0] == name:
                continue
            # abutting macros share an edge; compare on the nanometre grid, not in floats
            if round(x0 - other[4], 3) < 0 and round(other[2] - x1, 3) < 0 and round(y0 - other[5], 3) < 0 and round(other[3] - y1, 3) < 0:
                failures.append(f"macros {name} and {other[0]} overlap")
        for row_x, row_y, row_width in design["rows"]:
            if row_x < x1 + halo - 1e-3 and x0 - halo + 1e-3 < row_x + row_width and y0 - halo + 1e-3 < row_y + row_height and row_y < y1 + halo - 1e-3:
                failures.append(f"a row at ({row_x:.2f}, {row_y:.2f}) reaches into the {halo} um halo of macro {name}")
                break
        if target["macro_pin_edge"]:
            pins_west = orient in ("R0", "MX")
            edge_x = x0 if pins_west else x1
            strip = (edge_x - halo, edge_x) if pins_west else (edge_x, edge_x + halo)
            for other in macros:
                if other[0] != name and strip[0] < other[4] and other[2] < strip[1] and y0 < other[5] and other[3] < y1:
                    failures.append(f"macro {name} has its pins against macro {other[0]}")
            die = design["die"]
            if strip[0] < die[0] or strip[1] > die[2]:
                failures.append(f"macro {name} has its pins against the outline")


def check_pins(design, target, top_layer, failures, notes):
    die = design["die"]
    sides = target["pin_sides"]
    placed = 0
    for pin, (layer, point) in design["pins"].items():
        if pin in ("VDD", "VSS") or pin.startswith(("VDD.", "VSS.")):
            continue
        if point is None:
            failures.append(f"pin {pin} is not placed")
            continue
        placed += 1
        base = pin.split("[")[0]
        wanted = next((side for pattern, side in sides.items() if fnmatch.fnmatch(base, pattern)), None)
        if wanted is None:
            failures.append(f"pin {pin} has no side in the targets")
        elif edge_of(point, die) != wanted:
            failures.append(f"pin {pin} is on the {edge_of(point, die)} edge, not the {wanted}")
        if layer_index(layer) > layer_index(top_layer):
            failures.append(f"pin {pin} is on {layer}, above {top_layer}")
    notes.append(f"{placed} signal pins")


def check_layers(design, config, limits, failures, notes):
    top_layer = tomllib.load(open(limits, "rb"))["routing"]["top_layer"]
    flow_top = flow_setting(config, "MAX_ROUTING_LAYER")
    if flow_top != top_layer:
        failures.append(f"routing: the flow routes up to {flow_top}, the limit is {top_layer}")
    above = sorted(layer for layer in design["layers"] if layer_index(layer) > layer_index(top_layer))
    if above:
        failures.append(f"routing: signal wires on {', '.join(above)}")
    notes.append(f"signals up to {top_layer}")
    return top_layer


def read_chain_list(path):
    lengths = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: unexpected line")
            lengths[int(words[0])] = lengths.get(int(words[0]), 0) + 1
    return lengths


def port_index(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name or "")
    return int(match.group(1)) if match else None


def check_chains(design, target, config, chain_list, failures, notes):
    masters = {name: master for name, (master, _) in design["components"].items()}
    drivers = {}
    readers = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_direction = "scan_in" if pin.startswith("scan_in") else "scan_out" if pin.startswith("scan_out") else None
                if port_direction == "scan_in":
                    drivers[net] = ("PIN", pin)
                elif port_direction == "scan_out":
                    readers.setdefault(net, []).append(("PIN", pin))
            elif pin in ("QN", "Y", "Q", "GCLK", "H", "L"):
                drivers[net] = (owner, pin)
            else:
                readers.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def reached(net):
        """Scan inputs, scan-out ports and blocks' scan inputs on a net and behind its buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for owner, pin in readers.get(current, []):
                if pin == "SI" or owner == "PIN":
                    found.append((owner, pin))
                elif pin.startswith("scan_in") and masters.get(owner) not in (None, "") and not masters[owner].startswith("SDFH"):
                    found.append(("BLOCK", (owner, port_index(pin), net_of.get((owner, pin.replace("scan_in", "scan_out"))))))
                elif pin == "A" and masters.get(owner, "").startswith(("BUF", "HB", "INV")):
                    # the repair may take a functional inverter pair into the chain
                    pending.append(net_of.get((owner, "Y")))
        return found

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    chains = []
    for port in sorted((p for p in design["pins"] if p.startswith("scan_in")), key=lambda p: (port_index(p) or 0, p)):
        net = net_of.get(("PIN", port))
        members = []
        crossed = []
        seen = set()
        end = None
        while net is not None:
            found = reached(net)
            through = [value for kind, value in found if kind == "BLOCK"]
            following = [o for o, p in found if p == "SI"]
            ends = [p for o, p in found if o == "PIN"]
            if through:
                if through[0] in crossed:
                    break
                crossed.append(through[0])
                net = through[0][2]
                continue
            if ends:
                end = ends[0]
            if len(following) != 1 or following[0] in seen:
                break
            flop = following[0]
            seen.add(flop)
            members.append(flop)
            net = net_of.get((flop, "QN"))
        chains.append((port, members, end, [(owner, index) for owner, index, _ in crossed]))

    wanted = target["scan_chains"]
    first = target.get("first_chain", 0)
    if flow_setting(config, "SCAN_CHAINS") not in (None, str(wanted)):
        failures.append(f"scan: the flow builds {flow_setting(config, 'SCAN_CHAINS')} chains, the target is {wanted}")
    if flow_setting(config, "SCAN_CHAIN_FIRST") not in (None, str(first)):
        failures.append(f"scan: the flow numbers its chains from {flow_setting(config, 'SCAN_CHAIN_FIRST')}, the target is {first}")
    stitched = [c for c in chains if c[1]]
    if len(stitched) != wanted:
        failures.append(f"scan: {len(stitched)} chains, the target is {wanted}")
    own_ports = [port_index(c[0]) for c in stitched]
    if own_ports and own_ports != list(range(first, first + len(own_ports))):
        failures.append(f"scan: the chains start at scan_in {own_ports}, the target numbers them from {first}")
    for port, members, end, _ in stitched:
        if end is None or end.replace("scan_out", "") != port.replace("scan_in", ""):
            failures.append(f"scan: the chain from {port} ends at {end}")
    lengths = [len(c[1]) for c in stitched]
    if lengths and max(lengths) - min(lengths) > target["chain_imbalance"]:
        failures.append(f"scan: chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    chained = set().union(*[set(c[1]) for c in chains]) if chains else set()
    loose = scan_flops - chained
    if loose:
        failures.append(f"scan: {len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
    notes.append(f"chains of {', '.join(str(n) for n in lengths)} flops")

    # each slice's chains on ports of their own, 4n + j through slice n's chain j
    if "slice_chains" in target:
        per_slice = target["slice_chains"]
        slice_chains = [c for c in chains if not c[1]]
        for port, _, end, crossed in slice_chains:
            index = port_index(port)
            if index is None or index >= first:
                failures.append(f"scan: {port} reaches no flop")
                continue
            slice_index, inner = divmod(index, per_slice)
            expected = [(f"{target['slice_prefix']}{slice_index}", inner)]
            if crossed != expected or end != f"scan_out[{index}]":
                path = ", ".join(f"{owner} chain {chain}" for owner, chain in crossed) or "no slice"
                failures.append(f"scan: the chain from {port} crosses {path} to {end}, "
                                f"not {expected[0][0]} chain {inner} to scan_out[{index}]")
        notes.append(f"{len(slice_chains)} chains through the slices")

    # the stitch's own list, beside the layout
    if "chain_list" in target:
        if chain_list is None or not os.path.exists(chain_list):
            failures.append(f"scan: no chain list {chain_list}")
            return
        try:
            listed = read_chain_list(chain_list)
        except ValueError as error:
            failures.append(f"scan: {error}")
            return
        traced = {port_index(port): len(members) for port, members, _, _ in stitched}
        if sorted(listed) != list(range(first, first + wanted)):
            failures.append(f"scan: {chain_list} lists chains {sorted(listed)}, the target is {first} to {first + wanted - 1}")
        if listed and max(listed.values()) - min(listed.values()) > target["chain_imbalance"]:
            failures.append(f"scan: {chain_list} lists chains of {min(listed.values())} to {max(listed.values())} flops, "
                            f"which are not balanced")
        if listed != traced:
            failures.append(f"scan: {chain_list} lists {listed}, the layout's chains are {traced}")
        notes.append(f"chain list of {', '.join(f'{chain}: {length}' for chain, length in sorted(listed.items()))} flops")


def slice_boxes(design, sizes, target):
    boxes = {}
    prefix = target["slice_prefix"]
    for name, (master, location) in design["components"].items():
        match = re.fullmatch(re.escape(prefix) + r"(\d+)", name)
        if match and location is not None:
            width, height = sizes[master]
            boxes[int(match.group(1))] = (location[0], location[1], location[0] + width, location[1] + height)
    return boxes


def check_scan_ports(design, sizes, target, failures, notes):
    # 36 ports of each direction, and slice n's eight within its height
    boxes = slice_boxes(design, sizes, target)
    per_slice = target["slice_chains"]
    chains = target["first_chain"] + target["scan_chains"]
    for direction in ("scan_in", "scan_out"):
        found = sorted(port_index(pin) for pin in design["pins"] if pin.startswith(direction + "["))
        if found != list(range(chains)):
            failures.append(f"scan ports: {len(found)} {direction} ports, the target is {direction}[{chains - 1}:0]")
    outside = 0
    for pin, (_, point) in design["pins"].items():
        index = port_index(pin)
        if not pin.startswith(("scan_in[", "scan_out[")) or point is None or index >= target["first_chain"]:
            continue
        box = boxes.get(index // per_slice)
        if box is None:
            failures.append(f"scan ports: {pin} has no slice {target['slice_prefix']}{index // per_slice}")
        elif not box[1] <= point[1] <= box[3]:
            outside += 1
            failures.append(f"scan ports: {pin} at y {point[1]:.2f} lies outside {target['slice_prefix']}{index // per_slice}, "
                            f"{box[1]:.2f} to {box[3]:.2f}")
    notes.append(f"{len(boxes)} slices, {outside} of their scan ports outside the slice's height")


def check_port_buffers(design, sizes, target, failures, notes):
    # the one buffer between each PE port and its slice pin, in the strip beside the pin
    boxes = slice_boxes(design, sizes, target)
    net_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    pitch = min(h for _, h in sizes.values() if 0.2 < h < 0.3)
    reach_x = target["port_buffer_x_um"]
    reach_y = target["port_buffer_rows"] * pitch
    ports = 0
    good = 0
    worst_x = 0.0
    worst_y = 0.0
    held = 0
    faults = []
    for pin, (_, point) in sorted(design["pins"].items()):
        match = re.fullmatch(r"pe(\d+)_(.+)", pin)
        if not match:
            continue
        ports += 1
        slice_name = f"{target['slice_prefix']}{match.group(1)}"
        slice_pin = f"pe_{match.group(2)}"
        net = net_of.get(("PIN", pin))
        others = [(owner, name) for owner, name in design["nets"].get(net, []) if owner != "PIN"]
        master, location = design["components"].get(others[0][0], ("", None)) if len(others) == 1 else ("", None)
        if not master.startswith(("BUF", "HB")) or others[0][1] not in ("A", "Y"):
            faults.append(f"{pin} has {' '.join(' '.join(other) for other in others) or 'no cell'} on its net, not one buffer")
            continue
        buffer, buffer_pin = others[0]
        inner = net_of.get((buffer, "Y" if buffer_pin == "A" else "A"))

        # hold buffers that repair adds behind an input's buffer must stand in the strip too
        box = boxes.get(int(match.group(1)))
        behind = []
        while buffer_pin == "A" and (slice_name, slice_pin) not in design["nets"].get(inner, []) and len(behind) < 4:
            loads = [(owner, name) for owner, name in design["nets"].get(inner, []) if (owner, name) != (behind[-1] if behind else buffer, "Y")]
            if len(loads) != 1 or loads[0][1] != "A":
                break
            master_behind, location_behind = design["components"].get(loads[0][0], ("", None))
            if not master_behind.startswith(("BUF", "HB")) or location_behind is None or box is None \
                    or location_behind[0] < box[2] - 1e-3:
                break
            behind.append(loads[0][0])
            inner = net_of.get((loads[0][0], "Y"))
        if (slice_name, slice_pin) not in design["nets"].get(inner, []):
            faults.append(f"{pin}: buffer {buffer} does not reach {slice_name} {slice_pin}")
            continue
        if behind:
            held += 1
        if location is None or point is None:
            faults.append(f"{pin}: buffer {buffer} or the pin is not placed")
            continue
        width, height = sizes[master]
        distance_x = abs(location[0] + width / 2 - point[0])
        distance_y = abs(location[1] + height / 2 - point[1])
        worst_x = max(worst_x, distance_x)
        worst_y = max(worst_y, distance_y)
        if box is None:
            faults.append(f"{pin} has no slice {slice_name}")
        elif location[0] < box[2] - 1e-3:
            faults.append(f"{pin}: buffer {buffer} at x {location[0]:.2f} stands west of {slice_name}'s east edge at {box[2]:.2f}")
        elif distance_x > reach_x + 1e-3 or distance_y > reach_y + 1e-3:
            faults.append(f"{pin}: buffer {buffer} is {distance_x:.2f} um across and {distance_y:.2f} um up or down from the pin")
        else:
            good += 1
    for fault in faults[:10]:
        failures.append(f"PE ports: {fault}")
    if len(faults) > 10:
        failures.append(f"PE ports: {len(faults) - 10} more ports fail")
    if ports == 0:
        failures.append("PE ports: none found")
    notes.append(f"{good} of {ports} PE ports buffered in the strip, at most {worst_x:.2f} um across "
                 f"and {worst_y:.2f} um up or down from the pin, {held} with hold buffers behind in the strip")


def check_strip(design, sizes, classes, target, failures, notes):
    # the strip between the slices and the east edge, its rows and their taps
    boxes = slice_boxes(design, sizes, target)
    if not boxes:
        failures.append("strip: no slices")
        return
    slices_east = min(box[2] for box in boxes.values())
    strip = design["die"][2] - slices_east
    if strip > target["strip_um"] + 1e-3:
        failures.append(f"strip: {strip:.2f} um from the slices to the east edge, more than {target['strip_um']} um")
    taps = {}
    for name, (master, location) in design["components"].items():
        if classes.get(master) == "CORE WELLTAP" and location is not None:
            taps.setdefault(round(location[1], 3), []).append((location[0], location[0] + sizes[master][0]))
    pieces = []
    for row_x, row_y, row_width in design["rows"]:
        if row_x + row_width > slices_east + 1e-3:
            pieces.append((max(row_x, slices_east), row_x + row_width, row_y))
    untapped = []
    for start, end, row_y in pieces:
        reach = min((max(end - tap_end, tap_start - start, 0.0) for tap_start, tap_end in taps.get(round(row_y, 3), [])),
                    default=None)
        if reach is None or reach > target["tap_reach_um"]:
            untapped.append((start, row_y))
    if not pieces:
        failures.append("strip: no rows east of the slices")
    if untapped:
        failures.append(f"strip: {len(untapped)} of {len(pieces)} row pieces have no tap within {target['tap_reach_um']} um, "
                        f"such as the one at ({untapped[0][0]:.2f}, {untapped[0][1]:.2f})")
    notes.append(f"strip of {strip:.2f} um with {len(pieces)} row pieces, {len(pieces) - len(untapped)} of them tapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--targets", default=os.path.join(ROOT, "flow", "targets.toml"))
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[], help="read after the kit's and the slice's")
    parser.add_argument("--chain-list", help="the stitch's chain list, by default the target's beside the DEF")
    options = parser.parse_args()

    target = tomllib.load(open(options.targets, "rb"))[options.level]
    config = options.config or os.path.join(ROOT, "flow", options.level, "config.mk")
    limits = os.path.join(ROOT, target["limits"])
    lefs = sorted(
        glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*L_1x_*.lef"))
        + glob.glob(os.path.join(PLATFORM, "lef", "fakeregfile_*.lef"))
        + glob.glob(os.path.join(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build")), "rb_slice", "rb_slice.lef"))
    ) + options.lef
    chain_list = options.chain_list
    if chain_list is None and "chain_list" in target:
        chain_list = os.path.join(os.path.dirname(os.path.abspath(options.def_file)), target["chain_list"])
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(options.def_file)

    failures = []
    notes = []
    top_layer = check_layers(design, config, limits, failures, notes)
    if "utilization_pct" in target:
        check_utilization(design, sizes, classes, target, failures, notes)
    check_macros(design, sizes, classes, target, failures, notes)
    check_pins(design, target, top_layer, failures, notes)
    check_chains(design, target, config, chain_list, failures, notes)
    if "slice_chains" in target:
        check_scan_ports(design, sizes, target, failures, notes)
    if "port_buffer_x_um" in target:
        check_port_buffers(design, sizes, target, failures, notes)
    if "strip_um" in target:
        check_strip(design, sizes, classes, target, failures, notes)

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {options.level} {'fails' if failures else 'passes'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
