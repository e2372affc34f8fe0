import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[sS]?[bBhHdDoO][\w]+|\d+|[.(),;{}]")
SCAN_FLOP = re.compile(r"SDF[HL]x")
BUFFER = re.compile(r"(BUFx|HBx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}


def net_name(token):
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def read_instances(path):
    # instance: (master, {pin: net})
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    instances = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if len(statement) >= 3 and statement[0] not in KEYWORDS and statement[2] == "(":
            master, name = statement[0], statement[1]
            body = statement[3:]
            instances[name] = (master, parse_pins(body))
        statement = []
    return instances


def parse_pins(body):
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == "." and index + 1 < len(body):
            pin = body[index + 1]
            if body[index + 2] != "(":
                raise ValueError(f"unexpected pin syntax near .{pin}")
            if body[index + 3] == ")":
                pins[pin] = None
                index += 4
            else:
                pins[pin] = net_name(body[index + 3])
                index += 5
        else:
            index += 1
    return pins


def driver_map(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUTS or pin.startswith("rdata"):
                drivers[net] = (name, pin)
    return drivers


def trace(instances, drivers, chain):
    # backwards, since every net has one driver but a buffer may feed many loads
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise ValueError(f"chain {chain} has no driver for net {net}")
        name, pin = drivers[net]
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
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
    return flops, inverters


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--plusargs", help="write +lengthN and +invertN lines here")
    parser.add_argument("--list", help="write 'chain position instance' lines here")
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    drivers = driver_map(instances)
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}

    failed = False
    chained = set()
    lines = []
    rows = []
    for chain in range(args.chains):
        try:
            flops, inverters = trace(instances, drivers, chain)
        except ValueError as error:
            print(f"error: {error}", file=sys.stderr)
            failed = True
            continue
        if not flops:
            print(f"error: chain {chain} holds no scan flip-flop", file=sys.stderr)
            failed = True
        twice = chained.intersection(flops)
        if twice:
            print(f"error: chain {chain} shares {len(twice)} flip-flops with another chain", file=sys.stderr)
            failed = True
        chained.update(flops)
        print(f"chain {chain}: {len(flops)} flip-flops, {inverters} inversions")
        lines += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverters % 2}"]
        rows += [f"{chain} {position} {name}" for position, name in enumerate(flops)]

    unchained = scan_flops - chained
    if unchained:
        print(f"error: {len(unchained)} of {len(scan_flops)} scan flip-flops are on no chain, "
              f"such as {sorted(unchained)[0]}", file=sys.stderr)
        failed = True
    if failed:
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
