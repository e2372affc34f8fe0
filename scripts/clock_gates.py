import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import BUFFER, INVERTER, Netlist, driver_map, expand_buses, is_output, read_order  # noqa: E402

GATE = re.compile(r"ICGx")
FLOP = re.compile(r"(SDF[HL]x|DFF[HL]Q|ASYNC_DFF)")
KIT_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
BAD_NET = "gate_bad_enable"
BAD_FLOP = "gate_bad_flop"


class Level:
    # one netlist, its clock gates and the flip-flops behind them, and what feeds each pin
    def __init__(self, netlist, blocks=None, reset="rst_n", modes=("test_mode",)):
        self.netlist = netlist
        self.blocks = blocks or {}
        self.drivers = driver_map(netlist, self.blocks)
        self.reset = self.reset_nets(reset, set(modes))
        self.cones = {}
        self.gates = {name: pins for name, (master, pins) in netlist.instances.items() if GATE.match(master)}
        self.flops = {name: pins for name, (master, pins) in netlist.instances.items() if FLOP.match(master)}
        self.gated = {}
        for name, pins in self.flops.items():
            kind, source = self.source(pins.get("CLK"), name)
            if kind == "gate":
                self.gated[name] = source

    def source(self, net, sink):
        # back through buffers and inverters to a gate, a port or another cell
        seen = set()
        while True:
            if net is None or net in seen:
                raise ValueError(f"{self.netlist.name}: the clock of {sink} has no source")
            seen.add(net)
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net not in self.drivers:
                port = net.split("[")[0]
                if self.netlist.ports.get(port, ("",))[0] == "input":
                    return "port", net
                raise ValueError(f"{self.netlist.name}: net {net} on {sink} has no driver")
            name, pin = self.drivers[net]
            master = self.netlist.instances[name][0]
            if GATE.match(master) and pin == "GCLK":
                return "gate", name
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.netlist.instances[name][1].get("A")
                continue
            return "cell", f"{name} ({master})"

    def reset_nets(self, port, modes):
        # the port and the nets that only pass it on: buffers, flip-flops that pipeline it and
        # cells whose other inputs are mode ports, such as the synchronizer's bypass
        reset = {port}
        cells = []
        for name, (master, pins) in self.netlist.instances.items():
            if master in self.blocks or GATE.match(master):
                continue
            if FLOP.match(master):
                inputs = [pins.get("D")]
            else:
                inputs = [net for pin, net in pins.items() if not is_output(master, pin, self.blocks)]
            outputs = [net for pin, net in pins.items() if net is not None and is_output(master, pin, self.blocks)]
            if inputs and outputs:
                cells.append((inputs, outputs))
        while True:
            grown = {alias for alias, net in self.netlist.aliases.items() if net in reset} - reset
            for inputs, outputs in cells:
                if all(net in reset or net in modes for net in inputs) and any(net in reset for net in inputs):
                    grown.update(net for net in outputs if net not in reset)
            if not grown:
                return reset
            reset |= grown

    def reaches_reset(self, net):
        # whether the net's cone, back to flip-flops, ports and macros, takes in the reset
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.cones and not expanded:
                continue
            if current is None or current in self.reset:
                self.cones[current] = current is not None
                continue
            if current in self.netlist.aliases:
                inputs = [self.netlist.aliases[current]]
            elif current in self.drivers:
                name, _ = self.drivers[current]
                master, pins = self.netlist.instances[name]
                if FLOP.match(master) or GATE.match(master) or not KIT_CELL.match(master):
                    self.cones[current] = False
                    continue
                inputs = [pin_net for pin, pin_net in pins.items() if not is_output(master, pin, self.blocks)]
            else:
                self.cones[current] = False
                continue
            if expanded:
                self.cones[current] = any(self.cones.get(item, False) for item in inputs)
            else:
                self.cones[current] = False
                stack.append((current, True))
                stack.extend((item, False) for item in inputs if item not in self.cones)
        return self.cones[net]

    def path_to(self, net, sink):
        # the port that a net comes from, with its inversions, or the cell that stops the trace
        seen = set()
        inversions = 0
        while net not in seen:
            seen.add(net)
            if re.fullmatch(r"\d*'[bB][01]", net or ""):
                return f"constant {net}"
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net not in self.drivers:
                break
            name, _ = self.drivers[net]
            master, pins = self.netlist.instances[name]
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return f"{name} ({master})"
            net = pins.get("A")
        if net is None or self.netlist.ports.get(net.split("[")[0], ("",))[0] != "input":
            return f"no port for {sink}"
        return f"port {net}" + (" inverted" if inversions % 2 else "")


def read_levels(path, block_paths):
    blocks = {}
    for block_path in block_paths:
        block = Netlist(block_path)
        blocks[block.name] = block
    netlist = Netlist(path)
    expand_buses(netlist, blocks)
    level = Level(netlist, blocks)
    inner = {name: Level(block) for name, block in blocks.items()}

    # the blocks' own clocks must come from the top's clock, not through one of its gates
    instances = sorted(name for name, (master, _) in netlist.instances.items() if master in blocks)
    for name in instances:
        kind, source = level.source(netlist.instances[name][1].get("clk"), name)
        if kind != "port":
            raise ValueError(f"{netlist.name}: the clock of block {name} comes from {source}")
    return level, [(name, inner[netlist.instances[name][0]]) for name in instances]


def scopes(level, instances):
    # (display prefix, bench path, level) of the netlist and of every block instance in it
    yield "", "dut", level
    for name, inner in instances:
        yield f"{name.lstrip(chr(92))}/", f"dut.{reference(name)}", inner


def reference(name):
    # an escaped name ends at white space
    return f"{name} " if name.startswith("\\") else name


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def concatenation(items, indent):
    # index 0 is the lowest bit, so the list goes in from the last
    return "{\n" + ",\n".join(indent + item for item in reversed(items)) + "\n" + indent[:-2] + "}"


def reset_watch(args):
    level, instances = read_levels(args.netlist, args.block)
    gate_names, enables, clocks = [], [], []
    flop_names, flop_gates, flop_d, flop_q = [], [], [], []
    index = {}
    for prefix, path, unit in scopes(level, instances):
        for name in sorted(unit.gates):
            index[prefix + name] = len(gate_names)
            gate_names.append(prefix + name.lstrip("\\"))
            enables.append(f"{path}.{reference(name)}.ENA")
            clocks.append(f"{path}.{reference(name)}.GCLK")
    behind = 0
    for prefix, path, unit in scopes(level, instances):
        behind += len(unit.gated)
        for name in sorted(unit.gated):
            if not unit.reaches_reset(unit.flops[name].get("D")):
                continue
            flop_names.append(prefix + name.lstrip("\\"))
            flop_gates.append(index[prefix + unit.gated[name]])
            flop_d.append(f"{path}.{reference(name)}.D")
            flop_q.append(f"{path}.{reference(name)}.QN")
    if not gate_names:
        raise ValueError(f"{args.netlist} holds no clock gate")

    # a list of one unused entry stands for no flip-flop
    flops = len(flop_names)
    if not flops:
        flop_names, flop_gates, flop_d, flop_q = [""], [0], ["1'b0"], ["1'b0"]
    lines = [
        f"bind {args.bench} reset_x_gates #(",
        f"  .GATES({len(gate_names)}),",
        f"  .BEHIND({behind}),",
        f"  .FLOPS({flops}),",
        "  .GATE_NAME('{" + ",\n    ".join(sv_string(name) for name in gate_names) + "}),",
        "  .FLOP_NAME('{" + ",\n    ".join(sv_string(name) for name in flop_names) + "}),",
        "  .FLOP_GATE('{" + ", ".join(str(gate) for gate in flop_gates) + "})",
        ") u_gates (",
        "  .clk(clk),",
        "  .rst_n(rst_n),",
        "  .active(active),",
        "  .done(done),",
        f"  .enable({concatenation(enables, '    ')}),",
        f"  .gated_clk({concatenation(clocks, '    ')}),",
        f"  .flop_d({concatenation(flop_d, '    ')}),",
        f"  .flop_q({concatenation(flop_q, '    ')})",
        ");",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.netlist}: {len(gate_names)} clock gates, {behind} flip-flops behind them, "
          f"{flops} of them with the reset in the cone of D")
    return 0


def chains(args):
    level, instances = read_levels(args.netlist, args.block)
    failed = False

    # every gate opens on scan_en, straight from the port, and so does every block's
    expected = f"port {args.scan_enable}"
    for name, _ in instances:
        source = level.path_to(level.netlist.instances[name][1].get(args.scan_enable), name)
        if source != expected:
            print(f"clock gates of {name.lstrip(chr(92))}: the block's {args.scan_enable} comes from {source} FAIL")
            failed = True
    for prefix, _, unit in scopes(level, instances):
        sources = {}
        for name, pins in unit.gates.items():
            sources.setdefault(unit.path_to(pins.get("SE"), name), []).append(name)
        where = prefix.rstrip("/") or unit.netlist.name
        for source, names in sorted(sources.items()):
            verdict = "ok" if source == expected else "FAIL"
            print(f"clock gates of {where}: {len(names)} with SE from {source} {verdict}")
            if verdict == "FAIL":
                print(f"clock gates of {where}: {names[0].lstrip(chr(92))} has SE from {source} FAIL")
                failed = True

    gated = {}
    for prefix, _, unit in scopes(level, instances):
        for name, gate in unit.gated.items():
            gated[prefix + name.lstrip("\\")] = prefix + gate.lstrip("\\")
    listed = read_order(args.list)
    chained = set()
    for chain in sorted(listed):
        flops = listed[chain]
        behind = [flop for flop in flops if flop in gated]
        chained.update(behind)
        print(f"scan chain {chain}: {len(flops)} flip-flops, {len(behind)} behind "
              f"{len({gated[flop] for flop in behind})} clock gates")
    total = sum(len(flops) for flops in listed.values())
    on_chains = sum(len([flop for flop in flops if flop in gated]) for flops in listed.values())
    print(f"scan chains: {len(listed)} chains of {total} flip-flops, {on_chains} behind clock gates, "
          f"{len(gated)} gated flip-flops in the netlist")
    off = sorted(set(gated) - chained)
    if off:
        print(f"scan chains: {len(off)} gated flip-flops are on no chain, such as {off[0]} FAIL")
        failed = True
    if args.at_least is not None and on_chains < args.at_least:
        print(f"scan chains: {on_chains} gated flip-flops on the chains, fewer than {args.at_least} FAIL")
        failed = True
    return 1 if failed else 0


def find_cell(text, name, kind):
    # the cell's whole instance statement, as (start, end)
    pattern = re.compile(r"(?<=\s)\\?" + re.escape(name.lstrip("\\")) + r"\s*\(.*?\);", re.S)
    found = [match.span() for match in pattern.finditer(text)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} cells named {name}")
    start, end = found[0]
    if not kind.match(text[text.rfind("\n", 0, start) + 1:start].strip()):
        raise ValueError(f"{name} is not a {'clock gate' if kind is GATE else 'flip-flop'}")
    return start, end


def set_pin(text, span, pin, net):
    start, end = span
    cell, count = re.subn(r"\." + pin + r"\(\s*[^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"{text[start:end].split()[0]} has {count} {pin} pins")
    return text[:start] + cell + text[end:]


def pin_net(text, span, pin):
    found = re.search(r"\." + pin + r"\(\s*([^)\s]+)\s*\)", text[span[0]:span[1]])
    if not found:
        raise ValueError(f"{text[span[0]:span[1]].split()[0]} has no {pin} pin")
    return found.group(1)


def break_gate(args):
    text = Path(args.netlist).read_text()
    gate = find_cell(text, args.gate, GATE)
    if args.fault == "scan-enable":
        text = set_pin(text, gate, "SE", "1'b0")
    elif args.fault == "enable":
        # a flip-flop that takes its own output, so that no reset reaches it
        clock = pin_net(text, gate, "CLK")
        text = set_pin(text, gate, "ENA", BAD_NET)
        line = text.rfind("\n", 0, gate[0]) + 1
        text = (text[:line] + f" wire {BAD_NET};\n DFFHQNx1_ASAP7_75t_L {BAD_FLOP} (.CLK({clock}),\n"
                f"    .D({BAD_NET}),\n    .QN({BAD_NET}));\n" + text[line:])
    else:
        if not args.flop:
            raise ValueError("--fault clock takes --flop")
        clock = pin_net(text, gate, "GCLK")
        text = set_pin(text, find_cell(text, args.flop, FLOP), "CLK", clock)
    Path(args.output).write_text(text)

    # the chains through the gate's flip-flops, which alone must fail in shift
    if args.list:
        level = Level(Netlist(args.output))
        name = next((name for name in level.gates if name.lstrip("\\") == args.gate.lstrip("\\")), None)
        behind = {flop.lstrip("\\") for flop, source in level.gated.items() if source == name}
        listed = read_order(args.list)
        hit = sorted(chain for chain, flops in listed.items() if behind.intersection(flops))
        if not hit:
            raise ValueError(f"no chain of {args.list} passes the flip-flops of {args.gate}")
        Path(args.expect).write_text("".join(f"scan chain {chain}\n" for chain in hit))
        print(f"{args.gate}: {len(behind)} flip-flops on chains {', '.join(map(str, hit))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="clock gates of a netlist and the flip-flops behind them")
    commands = parser.add_subparsers(dest="command", required=True)

    watch = commands.add_parser("reset-watch", help="bind the reset run's gate watch into its bench")
    watch.add_argument("netlist")
    watch.add_argument("--block", action="append", default=[], help="netlist of a block instantiated in it")
    watch.add_argument("--bench", required=True, help="the bench module that holds the design as dut")
    watch.add_argument("--output", required=True)

    listing = commands.add_parser("chains", help="gated flip-flops on each scan chain, and each gate's SE")
    listing.add_argument("netlist")
    listing.add_argument("--block", action="append", default=[])
    listing.add_argument("--list", required=True, help="'chain position instance' lines of scan_chains.py")
    listing.add_argument("--scan-enable", default="scan_en")
    listing.add_argument("--at-least", type=int, help="the fewest gated flip-flops that the chains must hold")

    bad = commands.add_parser("break", help="a copy of the netlist with one gate broken")
    bad.add_argument("netlist")
    bad.add_argument("--gate", required=True)
    bad.add_argument("--fault", required=True, choices=["scan-enable", "enable", "clock"],
                     help="SE tied low, ENA from a flop that no reset reaches, or --flop clocked by the gate")
    bad.add_argument("--flop")
    bad.add_argument("--output", required=True)
    bad.add_argument("--list", help="chain list, to name the chains through the gate's flip-flops")
    bad.add_argument("--expect", help="write those chains here")
    args = parser.parse_args()
    if args.command == "break" and bool(args.list) != bool(args.expect):
        parser.error("--list and --expect go together")

    try:
        return {"reset-watch": reset_watch, "chains": chains, "break": break_gate}[args.command](args)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
