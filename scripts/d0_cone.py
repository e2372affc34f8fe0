#!/usr/bin/env python3
"""Netlists of C1 and D0 made comparable register by register, with the registers whose
load condition D0 narrows cut off both and their outputs driven by shared free inputs.

  d0_cone.py prepare GOLDEN.v CANDIDATE.v OUT_DIR [--narrowed NARROWED.txt]

A line of NARROWED.txt names a register of D0, the same register in C1 and D0's load
condition. A bracket holding one capital letter stands for an index, which takes the same
value on both sides, and a bracket of C1's name may compute its index from them
(side_lanes[3*E+I]).
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from c1_cone import escaped, without_scan_out  # noqa: E402

FLOP = re.compile(r"\n(\s*)(DFF\w+|SDF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
SUFFIX = re.compile(r"\$_\w+_$")
BRACKET = re.compile(r"\[([^\]]*)\]")
CUT_CELL = "BUFx2_ASAP7_75t_L"


def bare(name):
    return SUFFIX.sub("", name.lstrip("\\"))


def flops(text):
    names = [bare(name) for _, _, name, _ in FLOP.findall(text)]
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        sys.exit(f"d0_cone: registers named twice once their kind is left off: {', '.join(doubled[:5])}")
    return set(names)


def d0_pattern(name):
    """A regular expression of D0's name, with a group for each index letter."""
    parts, seen, end = [], set(), 0
    for match in BRACKET.finditer(name):
        parts.append(re.escape(name[end:match.start()]))
        index = match.group(1)
        if re.fullmatch(r"[A-Z]", index):
            parts.append(rf"\[(?P={index})\]" if index in seen else rf"\[(?P<{index}>\d+)\]")
            seen.add(index)
        else:
            parts.append(re.escape(match.group(0)))
        end = match.end()
    parts.append(re.escape(name[end:]))
    return re.compile("".join(parts)), seen


def c1_name(name, values, where):
    def index(match):
        expression = match.group(1)
        if not re.search(r"[A-Z]", expression):
            return match.group(0)
        if not re.fullmatch(r"[A-Z0-9+*\- ]+", expression) or set(re.findall(r"[A-Z]", expression)) - set(values):
            sys.exit(f"d0_cone: {where}: cannot read the index [{expression}]")
        return "[" + str(eval(expression, {}, values)) + "]"
    return BRACKET.sub(index, name)


def c1_pattern(name):
    parts, end = [], 0
    for match in BRACKET.finditer(name):
        parts.append(re.escape(name[end:match.start()]))
        parts.append(r"\[\d+\]" if re.search(r"[A-Z]", match.group(1)) else re.escape(match.group(0)))
        end = match.end()
    parts.append(re.escape(name[end:]))
    return re.compile("".join(parts))


def narrowed_pairs(path, golden_flops, candidate_flops):
    """(c1 register, d0 register) of every flip-flop that a line names."""
    pairs = {}
    lines = 0
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) < 3:
            sys.exit(f"d0_cone: {path} line {number}: not 'D0_NAME C1_NAME LOAD_CONDITION'")
        where = f"{path} line {number}"
        lines += 1
        pattern, letters = d0_pattern(fields[0])
        found = 0
        for name in sorted(candidate_flops):
            match = pattern.fullmatch(name)
            if not match:
                continue
            values = {letter: int(value) for letter, value in match.groupdict().items()}
            other = c1_name(fields[1], values, where)
            if other not in golden_flops:
                sys.exit(f"d0_cone: {where}: d0's {name} stands for c1's {other}, which c1 lacks")
            if other in pairs and pairs[other] != name:
                sys.exit(f"d0_cone: {where}: c1's {other} stands for both {pairs[other]} and {name}")
            pairs[other] = name
            found += 1
        if not found:
            sys.exit(f"d0_cone: {where}: {fields[0]} names no flip-flop of d0")
        other_pattern = c1_pattern(fields[1])
        covered = sum(1 for name in golden_flops if other_pattern.fullmatch(name))
        if covered != found:
            sys.exit(f"d0_cone: {where}: {found} flip-flops of d0 against {covered} of c1 named {fields[1]}")
        print(f"d0_cone: {fields[0]} = {fields[1]}: {found} flip-flops, loaded on {' '.join(fields[2:])}")
    if not lines:
        sys.exit(f"d0_cone: {path} lists no register")
    return pairs


def cut(text, cut_names):
    """Every flip-flop under its register's bare name, and each cut one a buffer from its own input."""
    def replace(match):
        space, master, name, body = match.groups()
        register = bare(name)
        if register in cut_names:
            output = re.search(r"\.QN\(([^()]*)\)", body)
            if not output:
                sys.exit(f"d0_cone: {name} has no QN")
            return f"\n{space}{CUT_CELL} {escaped(register)}(.A({cut_names[register]}), .Y({output.group(1)}));"
        return f"\n{space}{master} {escaped(register)}({body});"

    text = FLOP.sub(replace, text)
    ports = sorted(set(cut_names.values()), key=lambda port: int(port.rsplit("_", 1)[1]))
    if ports:
        header = re.search(r"module\s+\S+\s*\(", text)
        text = text[:header.end()] + "".join(port + ", " for port in ports) + text[header.end():]
        declarations = text.index(");", header.end()) + 2
        text = text[:declarations] + "".join(f"\n  input {port};" for port in ports) + text[declarations:]
    return text


def prepare(args):
    golden = without_scan_out(Path(args.golden).read_text())
    candidate = without_scan_out(Path(args.candidate).read_text())
    golden_flops, candidate_flops = flops(golden), flops(candidate)
    pairs = narrowed_pairs(args.narrowed, golden_flops, candidate_flops) if args.narrowed else {}

    rest_golden = golden_flops - set(pairs)
    rest_candidate = candidate_flops - set(pairs.values())
    for label, names in (("c1 alone", rest_golden - rest_candidate), ("d0 alone", rest_candidate - rest_golden)):
        if names:
            listed = ", ".join(sorted(names)[:8])
            sys.exit(f"d0_cone: {len(names)} registers outside the list in {label}, so they cannot be paired: {listed}")

    ports = {c1: f"d0_cut_{number}" for number, c1 in enumerate(sorted(pairs))}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "golden.v").write_text(cut(golden, ports))
    (out / "candidate.v").write_text(cut(candidate, {pairs[c1]: port for c1, port in ports.items()}))
    (out / "points.txt").write_text("".join(f"{pairs[c1]} {c1}\n" for c1 in sorted(pairs)))
    print(f"d0_cone: {len(pairs)} flip-flops cut off both, {len(rest_golden)} paired by name")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("golden")
    command.add_argument("candidate")
    command.add_argument("out")
    command.add_argument("--narrowed")
    command.set_defaults(run=prepare)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
