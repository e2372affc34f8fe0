import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d*'[sS]?[bBhHdDoO][\w]+|\d+|[.(),;{}=]")
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);")
SCAN_FLOP = re.compile(r"SDF[HL]x")
BUFFER = re.compile(r"(BUFx|HB[1-4]xp67)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"input", "output", "inout", "wire", "module", "endmodule", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        name = re.search(r"\bmodule\s+(\S+?)\s*[(;]", text)
        if not name:
            raise ValueError(f"{path}: no module")
        if len(re.findall(r"\bmodule\s", text)) != 1:
            raise ValueError(f"{path}: one module expected")
        self.name = name.group(1)
        # port: (direction, width), width None for a scalar
        self.ports = {}
        for match in PORT.finditer(text):
            width = None if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
            for port in match.group(4).split(","):
                self.ports[port.strip()] = (match.group(1), width)
        # instance: (master, {pin: net}), and nets joined by an assign
        self.instances = {}
        self.aliases = {}
        statement = []
        for token in TOKEN.findall(text):
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] == "assign":
                if len(statement) != 4 or statement[2] != "=":
                    raise ValueError(f"{path}: unexpected assign {' '.join(statement)}")
                self.aliases[net_name(statement[1])] = net_name(statement[3])
            elif len(statement) >= 3 and statement[0] not in KEYWORDS and statement[2] == "(":
                self.instances[statement[1]] = (statement[0], parse_pins(statement[3:]))
            statement = []


def net_name(token):
    if token.startswith("\\"):
        return token
    name = re.sub(r"\s+", "", token)
    if ":" in name:
        raise ValueError(f"part select {name} is not read")
    return name


def parse_pins(body):
    # a concatenation is split into bits, the first element being the highest
    pins = {}
    index = 0
    while index < len(body):
        if body[index] != ".":
            index += 1
            continue
        pin = body[index + 1]
        if body[index + 2] != "(":
            raise ValueError(f"unexpected pin syntax near .{pin}")
        end = body.index(")", index + 3)
        inside = body[index + 3:end]
        if not inside:
            pins[pin] = None
        elif len(inside) == 1:
            pins[pin] = net_name(inside[0])
        elif inside[0] == "{" and inside[-1] == "}":
            bits = [net_name(token) for token in inside[1:-1] if token != ","]
            if len(bits) != (len(inside) - 1) // 2:
                raise ValueError(f"unexpected concatenation on .{pin}")
            for bit, net in enumerate(reversed(bits)):
                pins[f"{pin}[{bit}]"] = net
        else:
            raise ValueError(f"unexpected connection of .{pin}: {' '.join(inside)}")
        index = end + 1
    return pins


def expand_buses(netlist, blocks):
    # a whole bus on a block's bus pin, such as .scan_in(scan_link)
    for name, (master, pins) in netlist.instances.items():
        if master not in blocks:
            continue
        for pin, net in list(pins.items()):
            width = blocks[master].ports.get(pin, (None, None))[1]
            if width is None or net is None:
                continue
            if "[" in net or net.startswith("\\"):
                raise ValueError(f"{name}: bus pin {pin} on the single net {net}")
            del pins[pin]
            for bit in range(width):
                pins[f"{pin}[{bit}]"] = f"{net}[{bit}]"


def is_output(master, pin, blocks):
    if master in blocks:
        return blocks[master].ports.get(pin.split("[")[0], ("input",))[0] == "output"
    return pin in OUTPUTS or pin.startswith("rdata")


def driver_map(netlist, blocks):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None and is_output(master, pin, blocks):
                drivers[net] = (name, pin)
    return drivers


def trace(netlist, drivers, chain, segments):
    # backwards, since every net has one driver but a buffer may feed many loads
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    crossed = []
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            raise ValueError(f"chain {chain} has no driver for net {net}")
        name, pin = drivers[net]
        master, pins = netlist.instances[name]
        block_pin = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if master in segments and block_pin:
            inner = int(block_pin.group(1))
            inner_flops, inner_inverters = segments[master][inner]
            flops += [f"{name}/{flop}" for flop in reversed(inner_flops)]
            inverters += inner_inverters
            crossed.append((name, inner))
            net = pins.get(f"scan_in[{inner}]")
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inverters += 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A")
        else:
            raise ValueError(f"chain {chain} reaches {master} {name} at net {net}")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no scan input")
    flops.reverse()
    crossed.reverse()
    return flops, inverters, crossed


def chain_count(netlist):
    scan_in = netlist.ports.get("scan_in", (None, None))
    scan_out = netlist.ports.get("scan_out", (None, None))
    if scan_in[0] != "input" or scan_out[0] != "output" or scan_in[1] is None or scan_in[1] != scan_out[1]:
        raise ValueError(f"{netlist.name}: scan_in and scan_out are not buses of one width")
    return scan_in[1]


def trace_all(netlist, blocks, segments):
    # every chain of one netlist, or None after printing its faults
    drivers = driver_map(netlist, blocks)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    block_chains = {(name, chain) for name, (master, _) in netlist.instances.items()
                    if master in blocks for chain in segments[master]}

    failed = False
    results = []
    chained = set()
    crossings = []
    for chain in range(chain_count(netlist)):
        try:
            flops, inverters, crossed = trace(netlist, drivers, chain, segments)
        except ValueError as error:
            print(f"error: {netlist.name}: {error}", file=sys.stderr)
            failed = True
            continue
        if not flops:
            print(f"error: {netlist.name}: chain {chain} holds no scan flip-flop", file=sys.stderr)
            failed = True
        own = [flop for flop in flops if "/" not in flop]
        twice = chained.intersection(own)
        if twice:
            print(f"error: {netlist.name}: chain {chain} shares {len(twice)} flip-flops with another chain",
                  file=sys.stderr)
            failed = True
        chained.update(own)
        crossings += crossed
        results.append((chain, flops, inverters, crossed))

    unchained = scan_flops - chained
    if unchained:
        print(f"error: {netlist.name}: {len(unchained)} of {len(scan_flops)} scan flip-flops are on no chain, "
              f"such as {sorted(unchained)[0]}", file=sys.stderr)
        failed = True
    if len(crossings) != len(set(crossings)) or set(crossings) != block_chains:
        missed = sorted(block_chains - set(crossings))
        print(f"error: {netlist.name}: block chains crossed {len(crossings)} times, {len(set(crossings))} "
              f"of {len(block_chains)} once or more, such as {missed[:1]} missed", file=sys.stderr)
        failed = True
    return None if failed else results


def read_order(path):
    # the layout's list, "chain position instance", with the database's escapes
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: unexpected line {line.strip()}")
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2].replace("\\", "")))
    for chain, rows in chains.items():
        if sorted(position for position, _ in rows) != list(range(len(rows))):
            raise ValueError(f"{path}: chain {chain} has gaps or repeats in its positions")
        chains[chain] = [name for _, name in sorted(rows)]
    return chains


def check_order(name, results, path):
    # the netlist's own flops on each chain, in order, against the layout's list
    try:
        listed = read_order(path)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return False
    failed = False
    for chain, flops, _, _ in results:
        own = [flop.lstrip("\\") for flop in flops if "/" not in flop]
        if chain not in listed:
            if own:
                print(f"error: {name}: chain {chain} holds {len(own)} flip-flops of its own but is not in {path}",
                      file=sys.stderr)
                failed = True
            continue
        expected = listed.pop(chain)
        if own != expected:
            at = next((i for i, (a, b) in enumerate(zip(own, expected)) if a != b), min(len(own), len(expected)))
            print(f"error: {name}: chain {chain} has {len(own)} flip-flops of its own and {path} lists "
                  f"{len(expected)}, first apart at position {at}", file=sys.stderr)
            failed = True
    if listed:
        print(f"error: {name}: {path} lists chains {sorted(listed)} that the netlist does not have", file=sys.stderr)
        failed = True
    return not failed


def check_instances(name, results, instances, per_instance):
    # chain k * per_instance + j crosses chain j of the k-th instance and nothing else
    failed = False
    for chain, _, _, crossed in results:
        index, inner = divmod(chain, per_instance)
        expected = [(instances[index], inner)] if index < len(instances) else []
        if crossed != expected:
            print(f"error: {name}: chain {chain} crosses {crossed or 'no block'}, expected {expected or 'no block'}",
                  file=sys.stderr)
            failed = True
    return not failed


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, help="the number of chains that the netlist must have")
    parser.add_argument("--order", help="the layout's chain list of the netlist's own flip-flops")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block whose chains the netlist's own pass through")
    parser.add_argument("--block-order", action="append", default=[],
                        help="the layout's chain list of each --block, in the same order")
    parser.add_argument("--instances", nargs="+", default=[],
                        help="block instances whose chains take the netlist's chains in turn")
    parser.add_argument("--plusargs", help="write +lengthN and +invertN lines here")
    parser.add_argument("--list", help="write 'chain position instance' lines here")
    args = parser.parse_args()
    if args.block_order and len(args.block_order) != len(args.block):
        parser.error("--block-order is given once for every --block")

    try:
        blocks = {}
        block_orders = {}
        for index, path in enumerate(args.block):
            block = Netlist(path)
            chain_count(block)
            blocks[block.name] = block
            if args.block_order:
                block_orders[block.name] = args.block_order[index]
        netlist = Netlist(args.netlist)
        expand_buses(netlist, blocks)
        chains = chain_count(netlist)
    except ValueError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if args.chains is not None and chains != args.chains:
        print(f"error: {netlist.name} has {chains} scan chains, expected {args.chains}", file=sys.stderr)
        return 1

    # each block's own chains, scan_in[k] to scan_out[k]
    segments = {}
    for name, block in blocks.items():
        if not any(master == name for master, _ in netlist.instances.values()):
            print(f"error: {args.netlist} holds no instance of {name}", file=sys.stderr)
            return 1
        results = trace_all(block, {}, {})
        if results is None:
            return 1
        if name in block_orders and not check_order(name, results, block_orders[name]):
            return 1
        segments[name] = {chain: (flops, inverters) for chain, flops, inverters, _ in results}
        for chain, flops, inverters, _ in results:
            print(f"{name} chain {chain}: {len(flops)} flip-flops, {inverters} inversions")

    results = trace_all(netlist, blocks, segments)
    if results is None:
        return 1
    if args.order and not check_order(netlist.name, results, args.order):
        return 1
    if args.instances:
        masters = {netlist.instances.get(name, (None,))[0] for name in args.instances}
        if len(masters) != 1 or None in masters or masters.pop() not in segments:
            print(f"error: {netlist.name}: --instances are not all instances of one block", file=sys.stderr)
            return 1
        per_instance = len(segments[netlist.instances[args.instances[0]][0]])
        if not check_instances(netlist.name, results, args.instances, per_instance):
            return 1

    lines = []
    rows = []
    for chain, flops, inverters, crossed in results:
        through = ""
        if len(crossed) == 1:
            through = f", through {crossed[0][0]} chain {crossed[0][1]}"
        elif crossed:
            through = f", through {len(crossed)} blocks"
        print(f"chain {chain}: {len(flops)} flip-flops, {inverters} inversions{through}")
        lines += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverters % 2}"]
        rows += [f"{chain} {position} {name}" for position, name in enumerate(flops)]
    lines.append(f"+chains={chains}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
