#!/usr/bin/env python3
"""Bounded proof that D0's narrowed registers are read only after they have loaded: for each
unit of the slice that holds some, C1's and D0's copies side by side from reset on the same
free inputs, with every output required equal at every step up to the depth.

  d0_bounded.py write NARROWED.txt LOCKSTEP_SOURCES SETTINGS.txt OUT_DIR --models FILE --depth CYCLES
  d0_bounded.py verdict OUT_DIR

A unit is the instance of rb_slice that a register's path leads into first. An output that
the slice reads only under a valid is compared only then, and a module that the patch leaves
alone may be abstracted, as SETTINGS.txt lists.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from d0_lockstep import ports, without_comments  # noqa: E402

CLOCK = "clk"
RESET = "rst_n"
HELD_LOW = {"test_enable"}
RESET_CYCLES = 1


def instances(text):
    """Instance name to module name, for the instances of a module's text."""
    found = {}
    pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\("
    for module, instance in re.findall(pattern, without_comments(text), re.M):
        found[instance] = module
    return found


def units(narrowed, slice_text):
    """Module of the slice's first instance on each line's path, and the lines under it."""
    children = instances(slice_text)
    found = {}
    for number, line in enumerate(open(narrowed), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        path = text.split()[0]
        step = next((re.sub(r"\[.*", "", part) for part in path.split(".")
                     if re.sub(r"\[.*", "", part) in children), None)
        if step is None:
            sys.exit(f"d0_bounded: {narrowed} line {number}: {path} leads into no instance of rb_slice")
        module = re.sub(r"^d0_", "", children[step])
        found.setdefault(module, []).append(path)
    if not found:
        sys.exit(f"d0_bounded: {narrowed} lists no register")
    return found


def settings(path):
    qualified, abstracted, narrow, depth = {}, [], {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "qualify" and len(fields) == 4:
            qualified.setdefault(fields[1], {})[fields[2]] = fields[3]
        elif fields[0] == "abstract" and len(fields) == 2:
            abstracted.append(fields[1])
        elif fields[0] == "depth" and len(fields) == 3 and fields[2].isdigit():
            depth[fields[1]] = int(fields[2])
        elif fields[0] == "narrow" and len(fields) == 4 and fields[3].isdigit():
            narrow.setdefault(fields[1], {})[fields[2]] = int(fields[3])
        else:
            sys.exit(f"d0_bounded: {path} line {number}: not 'qualify MODULE OUTPUT VALID', 'abstract MODULE'"
                     ", 'narrow MODULE INPUT BITS' or 'depth MODULE CYCLES'")
    return qualified, abstracted, narrow, depth


def bits(width, module):
    if not width:
        return 1
    match = re.fullmatch(r"\[(\d+):(\d+)\]", width)
    if not match:
        sys.exit(f"d0_bounded: {module}: cannot size the port range {width}")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def abstract(module, port_list):
    """Registers of every input but the clock, and each output their sum at its width."""
    inputs = [(width, name) for direction, width, name in port_list if direction == "input" and name != CLOCK]
    outputs = [(width, name) for direction, width, name in port_list if direction == "output"]
    lines = [f"module {module} ("]
    lines += [f"  {direction} logic {width} {name}," for direction, width, name in port_list]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    lines += [f"  logic {width} held_{name};" for width, name in inputs]
    lines += ["", f"  always_ff @(posedge {CLOCK}) begin"]
    lines += [f"    held_{name} <= {name};" for _, name in inputs]
    lines += ["  end", ""]
    for width, name in outputs:
        size = bits(width, module)
        lines.append(f"  assign {name} = {size}'(" + " + ".join(f"{size}'(held_{source})" for _, source in inputs) + ");")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def miter(module, port_list, qualified, narrow):
    inputs = [(width, name) for direction, width, name in port_list if direction == "input" and name != CLOCK]
    outputs = [(width, name) for direction, width, name in port_list if direction == "output"]
    names = {name for _, name in outputs}
    for output, valid in qualified.items():
        if output not in names or valid not in names:
            sys.exit(f"d0_bounded: {module} has no outputs {output} and {valid} to qualify")
    widths = {name: bits(width, module) for width, name in inputs}
    for name, size in narrow.items():
        if name not in widths or size >= widths[name]:
            sys.exit(f"d0_bounded: {module} has no input {name} wider than {size} bits")
    free = [(width, name) for width, name in inputs if name not in HELD_LOW and name != RESET]
    lines = [f"module bounded_{module} ("]
    lines += [f"  input logic {width:<9} free_{name}," for width, name in free]
    lines += ["  input logic           free_reset", ");", ""]
    lines += [
        f"  logic {CLOCK} = 1'b0;",
        "  logic [3:0] cycle = '0;",
        "",
        "  always @($global_clock) begin",
        f"    {CLOCK} <= !{CLOCK};",
        "  end",
        "",
        f"  always @(posedge {CLOCK}) begin",
        "    if (cycle != 4'hF) cycle <= cycle + 4'd1;",
        "  end",
        "",
        "  // inputs move at the falling edge, as from registers of the slice",
    ]
    lines += [f"  logic {width:<9} {name} = '0;" for width, name in free]
    lines += [f"  logic {RESET} = 1'b0;", ""]
    lines.append(f"  always @(negedge {CLOCK}) begin")
    lines += [f"    {name} <= {widths[name]}'(free_{name}[{narrow[name] - 1}:0]);" if name in narrow
              else f"    {name} <= free_{name};" for _, name in free]
    lines.append(f"    {RESET} <= cycle >= 4'd{RESET_CYCLES} ? free_reset : 1'b0;")
    lines += ["  end", ""]
    for prefix in ("c1", "d0"):
        for width, name in outputs:
            lines.append(f"  logic {width:<9} {prefix}_{name};")
    lines.append("")
    for prefix in ("c1", "d0"):
        lines.append(f"  {prefix}_{module} u_{prefix} (")
        connections = []
        for direction, _, name in port_list:
            if direction == "output":
                connections.append(f"    .{name} ({prefix}_{name})")
            elif name in HELD_LOW:
                connections.append(f"    .{name} (1'b0)")
            else:
                connections.append(f"    .{name} ({name})")
        lines += [",\n".join(connections), "  );", ""]
    lines.append("  always @($global_clock) begin")
    lines.append(f"    if (cycle > 4'd{RESET_CYCLES}) begin")
    for _, name in outputs:
        if name in qualified:
            lines.append(f"      if (c1_{qualified[name]}) assert (d0_{name} == c1_{name});")
        else:
            lines.append(f"      assert (d0_{name} == c1_{name});")
    lines += ["    end", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def write(args):
    sources = Path(args.sources).resolve()
    slice_text = (sources / "d0" / "d0_rb_slice.sv").read_text()
    found = units(args.narrowed, slice_text)
    qualified, abstracted, narrow, depth = settings(args.settings)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # an abstracted module must read alike in both steppings once the prefixes are left off
    models = []
    for module in abstracted:
        texts = {prefix: (sources / prefix / f"{prefix}_{module}.sv").read_text() for prefix in ("d0", "c1")}
        if re.sub(r"\bd0_", "", texts["d0"]) != re.sub(r"\bc1_", "", texts["c1"]):
            sys.exit(f"d0_bounded: {module} differs between d0 and c1, so it cannot be abstracted")
        for prefix in ("d0", "c1"):
            models.append(abstract(f"{prefix}_{module}", ports(texts[prefix], f"{prefix}_{module}")))
        print(f"d0_bounded: {module} abstracted, the same in both steppings")
    (out / "abstract.sv").write_text("\n".join(models))
    skipped = {f"{prefix}_{module}.sv" for module in abstracted for prefix in ("d0", "c1")}
    files = sorted(str(path) for prefix in ("d0", "c1") for path in (sources / prefix).glob("*.sv")
                   if path.name not in skipped)
    files.append(str((out / "abstract.sv").resolve()))
    package = [path for path in files if path.endswith("_rb_pkg.sv")]
    files = package + [path for path in files if path not in package] + [str(Path(args.models).resolve())]
    for module, paths in sorted(found.items()):
        headers = {}
        for prefix in ("d0", "c1"):
            text = (sources / prefix / f"{prefix}_{module}.sv").read_text()
            headers[prefix] = ports(text, f"{prefix}_{module}")
        if headers["d0"] != headers["c1"]:
            sys.exit(f"d0_bounded: the ports of {module} differ between d0 and c1")
        folder = out / module
        folder.mkdir(exist_ok=True)
        cycles = depth.get(module, args.depth)
        (folder / f"bounded_{module}.sv").write_text(miter(module, headers["c1"], qualified.get(module, {}), narrow.get(module, {})))
        (folder / "paths.txt").write_text("".join(path + "\n" for path in paths))
        listed = " ".join(files)
        miter_file = (folder / f"bounded_{module}.sv").resolve()
        (folder / f"{module}.sby").write_text(
            "[options]\n"
            "mode bmc\n"
            f"depth {2 * cycles}\n"
            "multiclock on\n"
            "\n[engines]\n"
            "abc bmc3\n"
            "\n[script]\n"
            f"read_slang -D SYNTHESIS --top d0_{module} --top c1_{module} {listed}\n"
            f"read_verilog -formal -sv {miter_file}\n"
            f"prep -top bounded_{module}\n"
            "memory_map\n"
            "setundef -zero -init\n"
        )
        (folder / "depth.txt").write_text(f"{cycles}\n")
        print(f"d0_bounded: {module}: {len(paths)} lines of the list, {cycles} cycles")


def verdict(args):
    failed = []
    for folder in sorted(path for path in Path(args.out).iterdir() if path.is_dir() and (path / "paths.txt").exists()):
        status = folder / folder.name / "status"
        result = status.read_text().split()[0] if status.exists() else "MISSING"
        lines = len((folder / "paths.txt").read_text().splitlines())
        cycles = (folder / "depth.txt").read_text().strip()
        print(f"d0_bounded: {folder.name}: {result} to {cycles} cycles after reset ({lines} lines of the list)")
        if result != "PASS":
            failed.append(folder.name)
    if failed:
        sys.exit(f"d0_bounded: no bounded proof for {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("narrowed")
    command.add_argument("sources")
    command.add_argument("settings")
    command.add_argument("out")
    command.add_argument("--models", required=True)
    command.add_argument("--depth", type=int, required=True)
    command.set_defaults(run=write)
    command = commands.add_parser("verdict")
    command.add_argument("out")
    command.set_defaults(run=verdict)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
