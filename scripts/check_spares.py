#!/usr/bin/env python3
"""Hold the spare islands of a routed layout (DEF) to their ties, clock, scan chains and reach."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
KIT_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")

SUFFIX = "_ASAP7_75t_L"
KINDS = {
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "inv_0": "INVx1", "inv_1": "INVx1",
    "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "xor2": "XOR2x2", "buf": "BUFx2",
    "flop": "SDFHx1",
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
TIE_OUTPUTS = {"tielo": "L", "tiehi": "H"}
FLOP_SCAN_PINS = ("CLK", "SE", "SI")
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")

REACH_UM = 25.0
ISLANDS_IN_REACH = 2
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SWAPPED = ("E", "W", "FE", "FW")

# cells that repair puts into the chains and the scan_en tree
BUFFER = re.compile(r"(BUF|HB)\w*x")
INVERTER = re.compile(r"(INV|CKINV)\w*x")
CLOCK_GATE = re.compile(r"ICG\w*x")


class InputError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF {path}")
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    macro = None
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ["", "SIGNAL"]
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin][1] = words[1]
                elif not pin and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif not pin and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    design = {"name": None, "units": None, "components": {}, "ports": {}, "nets": {}, "use": {}, "pin_net": {}}
    section = None
    statement = []
    net = None
    header = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # nets: connections up to the first property, then only USE from the rest
            if section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    design["nets"][net] = []
                    design["use"][net] = "SIGNAL"
                    header = True
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if header:
                    part = re.split(r"[+;]", line, maxsplit=1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                        design["nets"][net].append((inst, pin))
                        design["pin_net"][(inst, pin)] = net
                    if "+" in line or ";" in line:
                        header = False
                use = re.search(r"\+\s*USE\s+(\w+)", line)
                if use:
                    design["use"][net] = use.group(1)
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            entry = " ".join(" ".join(statement).split())
            statement = []
            if not entry.startswith("- "):
                continue
            words = entry[2:].split()
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
                design["components"][words[0]] = (words[1], location)
            else:
                direction = re.search(r"\+ DIRECTION (\w+)", entry)
                design["ports"][words[0]] = direction.group(1) if direction else ""
    if design["units"] is None or section is not None:
        raise InputError(f"{path} is cut short or has no UNITS")
    if not design["components"] or not design["nets"]:
        raise InputError(f"{path} has no components or no nets")
    return design


def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"no chain list {path}")
    chains = defaultdict(dict)
    place = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise InputError(f"{path} line {number}: not 'chain position instance': {line.strip()!r}")
            chain, position, inst = int(words[0]), int(words[1]), words[2]
            if inst in place or position in chains[chain]:
                raise InputError(f"{path} line {number}: {inst} or chain {chain} position {position} listed twice")
            chains[chain][position] = inst
            place[inst] = (chain, position)
    for chain, members in chains.items():
        if sorted(members) != list(range(len(members))):
            raise InputError(f"{path}: chain {chain} has gaps in its positions")
    if not place:
        raise InputError(f"{path} lists no flip-flops")
    return chains, place


def read_eco(path, design, masters):
    pins = {}
    if path is None:
        return pins
    if not os.path.isfile(path):
        raise InputError(f"no ECO list {path}")
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise InputError(f"{path} line {number}: not 'instance pin net': {line.strip()!r}")
            inst, pin, net = words
            if not SPARE_NAME.match(inst) or inst not in design["components"]:
                raise InputError(f"{path} line {number}: {inst} is no spare cell of the layout")
            master = design["components"][inst][0]
            if pin not in masters.get(master, {"pins": {}})["pins"]:
                raise InputError(f"{path} line {number}: {master} has no pin {pin}")
            if (inst, pin) in pins:
                raise InputError(f"{path} line {number}: {inst} {pin} listed twice")
            pins[(inst, pin)] = net
    return pins


class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.nets = design["nets"]

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["ports"].get(pin, ""), "")
        if inst not in self.components:
            return ""
        return self.masters.get(self.master(inst), {"pins": {}})["pins"].get(pin, [""])[0]

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "OUTPUT"]

    def polarity(self, inst):
        # 0 for a buffer, 1 for an inverter, None for any other cell or a port
        if inst == "PIN" or inst not in self.components:
            return None
        master = self.master(inst)
        if BUFFER.match(master):
            return 0
        if INVERTER.match(master):
            return 1
        return None

    def source(self, net):
        # upstream through buffers and inverters to the first driver that is neither
        inverted = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return net, None, inverted
            inst, pin = drivers[0]
            step = self.polarity(inst)
            if step is None:
                return net, drivers[0], inverted
            inverted ^= step
            net = self.design["pin_net"].get((inst, "A"))
        return net, None, inverted

    def sinks(self, net):
        # downstream through buffers and inverters, each pin reached with its polarity
        reached = set()
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in self.nets.get(net, []):
                if self.direction(inst, pin) == "OUTPUT":
                    continue
                reached.add((inst, pin, inverted))
                step = self.polarity(inst)
                if step is not None and pin == "A":
                    queue.append((self.design["pin_net"].get((inst, "Y")), inverted ^ step))
        return reached

    def centre(self, inst):
        master, location = self.components[inst]
        x, y, orient = location
        width, height = self.masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        units = self.design["units"]
        return x / units + width / 2, y / units + height / 2


def find_islands(layout, failures):
    islands = defaultdict(dict)
    for inst, (master, location) in layout.components.items():
        if not inst.startswith("spare_"):
            continue
        match = SPARE_NAME.match(inst)
        if not match or match.group(2) not in KINDS:
            failures.append(("island", f"{inst} ({master}) does not follow spare_N_KIND"))
            continue
        number, kind = int(match.group(1)), match.group(2)
        if master not in layout.masters:
            failures.append(("island", f"{inst} is a {master}, which no LEF has"))
            continue
        if master != KINDS[kind] + SUFFIX:
            failures.append(("island", f"{inst} is a {master}, not a {KINDS[kind]}{SUFFIX}"))
        if location is None:
            failures.append(("island", f"{inst} is not placed"))
            continue
        islands[number][kind] = inst
    if not islands:
        failures.append(("island", "no spare cells in the layout"))
        return {}
    for number in range(max(islands) + 1):
        missing = [kind for kind in KINDS if kind not in islands.get(number, {})]
        if missing:
            failures.append(("island", f"island {number} lacks {', '.join(missing)}"))
    return dict(islands)


def loads(pins):
    return pins[0] if len(pins) == 1 else f"{len(pins)} pins ({pins[0]} and others)"


def check_ties(layout, islands, eco, failures):
    for number, cells in sorted(islands.items()):
        ties = {}
        for kind, pin in TIE_OUTPUTS.items():
            if kind in cells:
                ties[kind] = layout.design["pin_net"].get((cells[kind], pin))
        tie_nets = {net for net in ties.values() if net is not None}

        # inputs on the island's own ties
        inputs = set()
        for kind, inst in cells.items():
            if kind in TIE_OUTPUTS:
                continue
            for pin, (direction, use) in layout.masters[layout.master(inst)]["pins"].items():
                if direction != "INPUT" or use in ("POWER", "GROUND"):
                    continue
                if kind == "flop" and pin in FLOP_SCAN_PINS:
                    continue
                inputs.add((inst, pin))
                if (inst, pin) in eco:
                    continue
                net = layout.design["pin_net"].get((inst, pin))
                if net is None:
                    failures.append(("ties", f"{inst} {pin} is open, not on a tie of island {number}"))
                elif net not in tie_nets:
                    failures.append(("ties", f"{inst} {pin} is on {net}, not on a tie of island {number}"))

        # ties drive their island's inputs alone, gate outputs nothing
        for kind, net in ties.items():
            inst = cells[kind]
            if net is None or (inst, TIE_OUTPUTS[kind]) in eco:
                continue
            strays = [f"{i} {p}" for i, p in layout.nets[net] if (i, p) != (inst, TIE_OUTPUTS[kind]) and (i, p) not in inputs]
            if strays:
                failures.append(("outputs", f"{inst} {TIE_OUTPUTS[kind]} drives {loads(strays)} on {net}"))
        for kind, inst in cells.items():
            if kind in TIE_OUTPUTS or kind == "flop":
                continue
            for pin, (direction, use) in layout.masters[layout.master(inst)]["pins"].items():
                if direction != "OUTPUT" or (inst, pin) in eco:
                    continue
                net = layout.design["pin_net"].get((inst, pin))
                if net is None:
                    continue
                others = [f"{i} {p}" for i, p in layout.nets[net] if (i, p) != (inst, pin)]
                if others:
                    failures.append(("outputs", f"{inst} {pin} drives {loads(others)} on {net}"))


def scan_enable_source(layout, failures, notes):
    sources = Counter()
    for inst, (master, location) in layout.components.items():
        pins = layout.masters.get(master, {"pins": {}})["pins"]
        if "SE" not in pins or "SI" not in pins or SPARE_NAME.match(inst):
            continue
        net = layout.design["pin_net"].get((inst, "SE"))
        root, driver, inverted = layout.source(net) if net else (None, None, 0)
        sources[(root, inverted)] += 1
    if not sources:
        failures.append(("scan enable", "no scan flip-flops other than the spares"))
        return None
    source, count = sources.most_common(1)[0]
    notes.append(f"scan enable of {sum(sources.values())} other scan flip-flops: {count} from {describe(source)}"
                 + (f", {sum(sources.values()) - count} from {len(sources) - 1} other nets" if len(sources) > 1 else ""))
    return source


def describe(source):
    net, inverted = source
    return f"{net}, inverted" if inverted else str(net)


def check_clock(layout, inst, failures):
    net = layout.design["pin_net"].get((inst, "CLK"))
    if net is None:
        failures.append(("clock", f"{inst} CLK is open"))
        return
    if layout.design["use"].get(net) != "CLOCK":
        failures.append(("clock", f"{inst} CLK is on {net}, which is not a clock net"))
        return
    drivers = layout.drivers(net)
    if len(drivers) != 1:
        failures.append(("clock", f"{inst} CLK is on {net}, which has {len(drivers)} drivers"))
        return
    driver, pin = drivers[0]
    if driver == "PIN":
        failures.append(("clock", f"{inst} CLK is on {net}, driven by port {pin}, not by the tree"))
        return
    master = layout.master(driver)
    if BUFFER.match(master):
        feed = layout.design["pin_net"].get((driver, "A"))
    elif CLOCK_GATE.match(master):
        feed = layout.design["pin_net"].get((driver, "CLK"))
    else:
        failures.append(("clock", f"{inst} CLK is on {net}, driven by {driver} ({master}), not a buffer or clock gate"))
        return
    if layout.design["use"].get(feed) != "CLOCK":
        failures.append(("clock", f"{inst} CLK is on {net}, driven by {driver}, whose input {feed} is not a clock net"))


def check_scan_enable(layout, inst, source, failures):
    net = layout.design["pin_net"].get((inst, "SE"))
    if net is None:
        failures.append(("scan enable", f"{inst} SE is open"))
        return
    root, driver, inverted = layout.source(net)
    if source is not None and (root, inverted) != source:
        failures.append(("scan enable", f"{inst} SE comes from {describe((root, inverted))}, "
                         f"the other scan flip-flops' from {describe(source)}"))


def check_chain(layout, inst, chains, place, failures):
    if inst not in place:
        failures.append(("chain", f"{inst} is in no chain of the list"))
        return
    chain, position = place[inst]
    members = chains[chain]

    # scan in from the flop before, or the port for the first
    net = layout.design["pin_net"].get((inst, "SI"))
    root, driver, inverted = layout.source(net) if net else (None, None, 0)
    if position > 0:
        wanted = (members[position - 1], "QN")
        wanted_text = f"{members[position - 1]} QN"
    else:
        wanted = ("PIN", f"scan_in[{chain}]")
        wanted_text = f"port scan_in[{chain}]"
    if wanted[0] != "PIN" and wanted[0] not in layout.components:
        failures.append(("chain", f"{inst}: {wanted[0]}, before it in chain {chain}, is not in the layout"))
    elif driver != wanted or inverted:
        found = "nothing" if driver is None else " ".join(driver) + (", inverted" if inverted else "")
        failures.append(("chain", f"{inst} SI is driven by {found}, not by {wanted_text} (chain {chain} position {position})"))

    # scan out to the next flop, or the port for the last
    if position + 1 < len(members):
        wanted = (members[position + 1], "SI")
        wanted_text = f"{members[position + 1]} SI"
    else:
        wanted = ("PIN", f"scan_out[{chain}]")
        wanted_text = f"port scan_out[{chain}]"
    net = layout.design["pin_net"].get((inst, "QN"))
    if net is None or (*wanted, 0) not in layout.sinks(net):
        failures.append(("chain", f"{inst} QN does not reach {wanted_text} (chain {chain} position {position})"))


def check_reach(layout, islands, failures, notes):
    centres = {}
    for number, cells in islands.items():
        points = [layout.centre(inst) for inst in cells.values()]
        centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    grid = defaultdict(list)
    for number, (x, y) in centres.items():
        grid[(math.floor(x / REACH_UM), math.floor(y / REACH_UM))].append((number, x, y))

    cells = 0
    worst = (0.0, None)
    near = Counter()
    short = []
    for inst, (master, location) in layout.components.items():
        lef = layout.masters.get(master)
        if lef is None or not lef["class"].startswith("CORE") or lef["class"].startswith(PHYSICAL_CLASSES):
            continue
        if location is None:
            short.append((math.inf, f"{inst} ({master}) is not placed"))
            continue
        cells += 1
        x, y = layout.centre(inst)
        column, row = math.floor(x / REACH_UM), math.floor(y / REACH_UM)
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for number, ix, iy in grid.get((column + dx, row + dy), []):
                    distance = math.hypot(ix - x, iy - y)
                    if distance <= REACH_UM:
                        found.append((distance, number))
        for distance, number in found:
            near[number] += 1
        found.sort()
        if len(found) < ISLANDS_IN_REACH:
            found = sorted((math.hypot(ix - x, iy - y), number) for number, (ix, iy) in centres.items())
            if len(found) < ISLANDS_IN_REACH:
                short.append((math.inf, f"{inst} ({master}) at ({x:.2f}, {y:.2f}) has fewer than {ISLANDS_IN_REACH} islands"))
                continue
            second = found[ISLANDS_IN_REACH - 1][0]
            short.append((second, f"{inst} ({master}) at ({x:.2f}, {y:.2f}) has its second-nearest island "
                                  f"{second:.2f} um away, beyond {REACH_UM:g} um"))
        if found[ISLANDS_IN_REACH - 1][0] > worst[0]:
            worst = (found[ISLANDS_IN_REACH - 1][0], inst)
    if cells == 0:
        failures.append(("reach", "no placed standard cells"))
    short.sort(key=lambda entry: -entry[0])
    for distance, text in short[:10]:
        failures.append(("reach", text))
    if len(short) > 10:
        failures.append(("reach", f"{len(short)} standard cells in all fail, {len(short) - 10} of them not named above"))
    if worst[1] is not None:
        notes.append(f"{cells} standard cells, the second-nearest island at most {worst[0]:.2f} um away (from {worst[1]})")
    return centres, near


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("chain_list")
    parser.add_argument("--eco", help="C1's spare pins, one 'instance pin net' a line")
    parser.add_argument("--lef", action="append", default=[], help="read after the kit's")
    options = parser.parse_args()

    failures = []
    notes = []
    try:
        masters = read_lefs([os.path.join(PLATFORM_LEF, name) for name in KIT_LEFS] + options.lef)
        design = read_def(options.def_file)
        chains, place = read_chains(options.chain_list)
        eco = read_eco(options.eco, design, masters)
        unknown = sorted({master for master, _ in design["components"].values()
                          if "_ASAP7_75t_" in master and master not in masters})
        if unknown:
            raise InputError(f"no LEF has {', '.join(unknown[:5])}")
    except (InputError, OSError, ValueError) as error:
        print(f"check_spares: FAIL input: {error}")
        return 1
    layout = Layout(design, masters)
    level = design["name"]

    islands = find_islands(layout, failures)
    check_ties(layout, islands, eco, failures)
    source = scan_enable_source(layout, failures, notes)
    for number, cells in sorted(islands.items()):
        if "flop" in cells:
            check_clock(layout, cells["flop"], failures)
            check_scan_enable(layout, cells["flop"], source, failures)
            check_chain(layout, cells["flop"], chains, place, failures)
    centres, near = check_reach(layout, {n: c for n, c in islands.items() if c}, failures, notes)

    # summary
    kinds = Counter()
    area = 0.0
    for cells in islands.values():
        for inst in cells.values():
            master = layout.master(inst)
            kinds[master.replace(SUFFIX, "")] += 1
            width, height = masters[master]["size"]
            area += width * height
    print(f"check_spares: {level}: {len(islands)} islands, {sum(kinds.values())} spare cells, {area:.2f} um2")
    print(f"check_spares: spare cells by type: {', '.join(f'{count} {name}' for name, count in sorted(kinds.items())) or 'none'}")
    if eco:
        print(f"check_spares: {len(eco)} spare pins of the ECO list exempt from the tie and output rules")
    for note in notes:
        print(f"check_spares: {note}")
    for number in sorted(islands):
        x, y = centres.get(number, (math.nan, math.nan))
        print(f"check_spares: island {number} at ({x:.2f}, {y:.2f}): {len(islands[number])} cells, "
              f"{near[number]} standard cells within {REACH_UM:g} um")
    for rule, text in failures:
        print(f"check_spares: FAIL {rule}: {text}")
    print(f"check_spares: {level} {'fails' if failures else 'passes'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
