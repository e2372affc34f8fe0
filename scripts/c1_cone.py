#!/usr/bin/env python3
"""Register cones of the c1 change: netlists made comparable register by register, and the
list of points whose next state differs between c0 and c1.

  c1_cone.py prepare GOLDEN.v CANDIDATE.v OUT_DIR [--pair SPARE=REGISTER].. [--pair-added]
  c1_cone.py cut WORK POINTS.txt
  c1_cone.py list GOLDEN.v CANDIDATE.v POINTS.txt
"""
import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(S?DFF\w+|SDFH\w+)\s+(\\\S+|\S+)\s*\(", re.M)
SPARE_FLOP = re.compile(r"\n (SDFH\w+) (spare_(\d+)_flop) \((.*?)\);", re.S)


def registers(text):
    return {name.lstrip("\\") for _, name in FLOP.findall(text)}


def without_scan_out(text):
    # the layout drives scan_out and synthesis ties it, so neither is compared
    head, sep, rest = text.partition(");")
    head = re.sub(r"\bscan_out\s*,\s*", "", head, count=1)
    rest = re.sub(r"output (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", rest, count=1)
    return head + sep + rest


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def pair_and_tie(text, pairs):
    """Renames each paired spare flop to its register, and ties every other spare flop's
    output low. An unused spare holds a constant that only its scan chain reads."""
    def replace(match):
        master, name, _, body = match.groups()
        if name in pairs:
            return f"\n {master} {escaped(pairs[name])} ({body});"
        output = re.search(r"\.QN\(([^()]*)\)", body).group(1)
        return f"\n TIELOx1_ASAP7_75t_L {name} (.L({output}));"
    return SPARE_FLOP.sub(replace, text)


def prepare(args):
    golden = without_scan_out(Path(args.golden).read_text())
    candidate = without_scan_out(Path(args.candidate).read_text())
    pairs = dict(pair.split("=", 1) for pair in args.pair)
    if args.pair_added:
        added = sorted(registers(candidate) - registers(golden))
        spares = sorted((int(island), name) for _, name, island, _ in SPARE_FLOP.findall(golden)
                        if name not in pairs)
        if len(spares) < len(added):
            sys.exit(f"c1_cone: {len(added)} registers added and {len(spares)} spare flip-flops free")
        for register, (_, spare) in zip(added, spares):
            pairs[spare] = register
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "golden.v").write_text(pair_and_tie(golden, pairs))
    (out / "candidate.v").write_text(pair_and_tie(candidate, pairs))
    for spare, register in sorted(pairs.items()):
        print(f"c1_cone: {spare} compared as {register}")


def point_pin(point):
    """The cell and pin of a compare point: a register's D, a clock gate's enable, or a
    macro's pin, named as the instance and the pin after its last dot."""
    if point.endswith(":input"):
        return point[:-len(":input")], "ENA"
    if ":" in point:
        return point.split(":")[0], "D"
    if FLOP_NAME.search(point):
        return point, "D"
    return point.rsplit(".", 1)


FLOP_NAME = re.compile(r"\$_S?DFFE?_\w+$")


def cut_pins(text, points):
    """Each point's pin driven by an input of its own, so that a comparison leaves it out."""
    ports = []
    for number, point in enumerate(points):
        cell, pin = point_pin(point)
        port = f"c1_cut_{number}"
        head = re.search(r"\n\s*\S+\s+\\?" + re.escape(cell) + r"\s*\(", text)
        if not head:
            sys.exit(f"c1_cone: no cell {cell} for the point {point}")
        end = text.index(");", head.end())
        body = text[head.end():end]
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({port})", body, count=1)
        if count != 1:
            sys.exit(f"c1_cone: {cell} has no pin {pin} for the point {point}")
        text = text[:head.end()] + body + text[end:]
        ports.append(port)
    if ports:
        header = re.search(r"module\s+\S+\s*\(", text)
        text = text[:header.end()] + "".join(p + ", " for p in ports) + text[header.end():]
        declarations = text.index(");", header.end()) + 2
        text = text[:declarations] + "".join(f"\n  input {p};" for p in ports) + text[declarations:]
    return text


def cut(args):
    work = Path(args.work)
    points = [line.split()[0] for line in open(args.points) if line.strip()]
    out = work / "cut"
    out.mkdir(exist_ok=True)
    for name in ("golden.v", "candidate.v"):
        (out / name).write_text(cut_pins((work / name).read_text(), points))


def changed_list(args):
    golden = registers(Path(args.golden).read_text())
    candidate = registers(Path(args.candidate).read_text())
    points = sorted({line.strip() for line in open(args.points) if line.strip()})
    for point in points:
        print(point, "added" if point in candidate and point not in golden else "changed")
    missing = sorted(candidate - golden - set(points))
    if missing:
        sys.exit(f"c1_cone: registers added but not compared: {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("out")
    command.add_argument("--pair", action="append", default=[])
    command.add_argument("--pair-added", action="store_true")
    command.set_defaults(run=prepare)
    command = commands.add_parser("cut")
    command.add_argument("work")
    command.add_argument("points")
    command.set_defaults(run=cut)
    command = commands.add_parser("list")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("points")
    command.set_defaults(run=changed_list)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
