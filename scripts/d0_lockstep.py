#!/usr/bin/env python3
"""Stepping D0 beside C1 in one simulation: renamed copies of both RTL sets, wrappers that
compare every output at every edge, and the enable-share table of a workload run.

  d0_lockstep.py sources DESIGN.json D0_RTL C1_RTL OUT_DIR
  d0_lockstep.py share LOG --instance PATH -o TABLE
"""
import argparse
import json
import re
import sys
from pathlib import Path

PREFIXES = ("d0", "c1")
LEVELS = ("monza_rb", "rb_slice")
RESET = "rst_n"
CLOCK = "clk"

# edges that reset must be sampled low before the outputs are compared: the slices'
# outputs take their reset values at edge r + 4
RESET_EDGES = 5


def without_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def design_files(design, rtl):
    """The design's files by name from the folder RTL, then any file that the folder adds."""
    names = [Path(path).name for path in json.load(open(design))["files"]]
    rtl = Path(rtl)
    missing = [name for name in names if not (rtl / name).is_file()]
    if missing:
        sys.exit(f"d0_lockstep: {rtl} lacks {', '.join(missing)}")
    extra = sorted(path.name for path in rtl.glob("*.sv") if path.name not in names)
    return [rtl / name for name in names + extra]


def declared(texts):
    names = set()
    for text in texts:
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", without_comments(text), re.M))
    return names


def renamed(text, names, prefix):
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: f"{prefix}_{match.group(1)}", text)


def ports(text, module):
    """(direction, packed range, name) of each port of an ANSI header."""
    text = without_comments(text)
    header = re.search(r"\bmodule\s+" + module + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"d0_lockstep: no header of module {module}")
    result = []
    direction, width = None, ""
    for entry in header.group(1).split(","):
        entry = " ".join(entry.split())
        match = re.fullmatch(r"(?:(input|output)\s+)?(?:(?:logic|wire|bit)\s*)?(?:signed\s*)?(\[[^\]]+\])?\s*(\w+)", entry)
        if not match:
            sys.exit(f"d0_lockstep: {module}: cannot read the port '{entry}'")
        if match.group(1):
            direction, width = match.group(1), match.group(2) or ""
        elif match.group(2):
            width = match.group(2)
        if direction is None:
            sys.exit(f"d0_lockstep: {module}: the port {match.group(3)} has no direction")
        result.append((direction, width, match.group(3)))
    return result


def header_lines(module, port_list):
    lines = [f"module {module} ("]
    for number, (direction, width, name) in enumerate(port_list):
        comma = "," if number < len(port_list) - 1 else ""
        lines.append(f"  {direction:<6} logic {width:<9} {name}{comma}")
    lines.append(");")
    return lines


def instance_lines(module, instance, port_list, output_prefix):
    lines = [f"  {module} {instance} ("]
    for number, (direction, _, name) in enumerate(port_list):
        comma = "," if number < len(port_list) - 1 else ""
        net = f"{output_prefix}{name}" if direction == "output" and output_prefix else name
        lines.append(f"    .{name} ({net}){comma}")
    lines.append("  );")
    return lines


def counter_lines():
    return [
        "  int edge_count = 0;",
        "  int t0 = 0;",
        "  int low_edges = 0;",
        "  int compared = 0;",
        "  bit armed = 1'b0;",
        "",
        "  function automatic string at_edge();",
        "    return $sformatf(\"edge %0d (t0 + %0d)\", edge_count, edge_count - t0);",
        "  endfunction",
    ]


def arming_lines():
    """Edge count, reset release and arming, at the head of the block that compares."""
    return [
        "    edge_count++;",
        f"    if ({RESET} === 1'b1 && low_edges > 0) t0 = edge_count;",
        f"    low_edges = {RESET} === 1'b0 ? low_edges + 1 : 0;",
        f"    if (low_edges >= {RESET_EDGES}) armed = 1'b1;",
        "    if (armed) compared++;",
    ]


def lockstep_wrapper(level, port_list):
    outputs = [(width, name) for direction, width, name in port_list if direction == "output"]
    lines = header_lines(level, port_list) + [""]
    for prefix in PREFIXES:
        for width, name in outputs:
            lines.append(f"  logic {width:<9} {prefix}_{name};")
    lines.append("")
    for prefix in PREFIXES:
        lines += instance_lines(f"{prefix}_{level}", f"u_{prefix}", port_list, f"{prefix}_") + [""]
    for _, name in outputs:
        lines.append(f"  assign {name} = d0_{name};")
    lines += [""] + counter_lines() + ["", f"  bit [{len(outputs) - 1}:0] differs = '0;", ""]

    # sampled at the edge, so each value is the one of the cycle that the edge ends
    lines.append(f"  always @(posedge {CLOCK}) begin")
    lines += arming_lines()
    lines.append("    if (armed) begin")
    for number, (_, name) in enumerate(outputs):
        lines += [
            f"      if (d0_{name} !== c1_{name} && !differs[{number}]) begin",
            f"        differs[{number}] = 1'b1;",
            f"        $error(\"lockstep: {name} differs at %s: d0 %h, c1 %h\", at_edge(), d0_{name}, c1_{name});",
            "      end",
        ]
    lines += ["    end", "  end", ""]
    lines += [
        "  final begin",
        f"    $display(\"lockstep: {level}, {len(outputs)} outputs compared at %0d edges, %0d differ\",",
        "             compared, $countones(differs));",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def trace_wrapper(level, port_list, prefix):
    """One design under the level's name, at the same instance path in both steppings, so
    that a two-state start draws the same value for every register of the same name. The
    run records its outputs with +record=FILE, or compares them with +replay=FILE."""
    outputs = [(width, name) for direction, width, name in port_list if direction == "output"]
    lines = header_lines(level, port_list) + [""]
    lines += instance_lines(f"{prefix}_{level}", "u_design", port_list, "") + [""]
    lines += counter_lines() + [""]
    lines += [
        "  int trace = 0;",
        "  bit replay = 1'b0;",
        "  string path;",
        f"  bit [{len(outputs) - 1}:0] differs = '0;",
        "  int recorded_edge;",
    ]
    for width, name in outputs:
        lines.append(f"  logic {width:<9} recorded_{name};")
    lines += [
        "",
        "  initial begin",
        "    if ($value$plusargs(\"record=%s\", path)) begin",
        "      trace = $fopen(path, \"w\");",
        "    end else if ($value$plusargs(\"replay=%s\", path)) begin",
        "      trace = $fopen(path, \"r\");",
        "      replay = 1'b1;",
        "    end",
        "    if (trace == 0) $fatal(1, \"lockstep: no trace to record or replay (+record=FILE or +replay=FILE)\");",
        "  end",
        "",
    ]
    formats = " ".join(["%0d"] + ["%h"] * len(outputs))
    values = ", ".join(name for _, name in outputs)
    recorded = ", ".join(f"recorded_{name}" for _, name in outputs)
    read_format = " ".join(["%d"] + ["%h"] * len(outputs))
    lines += [
        f"  always @(posedge {CLOCK}) begin",
        *arming_lines(),
        "    if (armed && !replay) begin",
        f"      $fwrite(trace, \"{formats}\\n\", edge_count, {values});",
        "    end else if (armed) begin",
        f"      if ($fscanf(trace, \"{read_format}\\n\", recorded_edge, {recorded}) != {len(outputs) + 1}"
        " || recorded_edge != edge_count) begin",
        "        $error(\"lockstep: the trace %s has no line for %s\", path, at_edge());",
        "        $finish;",
        "      end",
    ]
    for number, (_, name) in enumerate(outputs):
        lines += [
            f"      if ({name} !== recorded_{name} && !differs[{number}]) begin",
            f"        differs[{number}] = 1'b1;",
            f"        $error(\"lockstep: {name} differs at %s: {prefix} %h, trace %h\", at_edge(), {name}, recorded_{name});",
            "      end",
        ]
    lines += [
        "    end",
        "  end",
        "",
        "  final begin",
        "    if (replay) begin",
        "      if (!$feof(trace) && $fgetc(trace) != -1) $error(\"lockstep: the trace %s goes on after %s\", path, at_edge());",
        f"      $display(\"lockstep: {level}, {len(outputs)} outputs compared with the trace at %0d edges, %0d differ\",",
        "               compared, $countones(differs));",
        "    end else begin",
        f"      $display(\"lockstep: {level}, {len(outputs)} outputs recorded at %0d edges\", compared);",
        "    end",
        "    $fclose(trace);",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def sources(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    headers = {}
    for prefix, rtl in zip(PREFIXES, (args.d0, args.c1)):
        files = design_files(args.design, rtl)
        texts = [path.read_text() for path in files]
        names = declared(texts)
        missing = [level for level in LEVELS if level not in names]
        if missing:
            sys.exit(f"d0_lockstep: {rtl} declares no {', '.join(missing)}")
        folder = out / prefix
        folder.mkdir(exist_ok=True)
        listed = []
        for path, text in zip(files, texts):
            target = folder / f"{prefix}_{path.name}"
            target.write_text(renamed(text, names, prefix))
            listed.append(str(target))
        (out / f"{prefix}.f").write_text("\n".join(listed) + "\n")
        headers[prefix] = {level: ports(text, level) for level in LEVELS
                           for text in texts if re.search(r"\bmodule\s+" + level + r"\b", text)}
        print(f"d0_lockstep: {len(files)} files of {rtl} as {prefix}_*, {len(names)} modules and packages renamed")
    for level in LEVELS:
        if headers["d0"][level] != headers["c1"][level]:
            sys.exit(f"d0_lockstep: the ports of {level} differ between d0 and c1")
        (out / f"{level}_lockstep.sv").write_text(lockstep_wrapper(level, headers["c1"][level]))
    for prefix in PREFIXES:
        (out / f"rb_slice_trace_{prefix}.sv").write_text(trace_wrapper("rb_slice", headers[prefix]["rb_slice"], prefix))
    outputs = {level: sum(direction == "output" for direction, _, _ in headers["c1"][level]) for level in LEVELS}
    print(f"d0_lockstep: wrappers of monza_rb ({outputs['monza_rb']} outputs) and rb_slice ({outputs['rb_slice']} outputs)")


SHARE = re.compile(r"^enable share: (\S+) (\d+) of (\d+) edges$")


def share(args):
    rows = []
    for line in open(args.log):
        match = SHARE.match(line.strip())
        if not match:
            continue
        path, high, edges = match.group(1), int(match.group(2)), int(match.group(3))
        path = path.rsplit(".", 1)[0]
        marker = f".{args.instance}."
        if marker in path:
            rows.append((path.split(marker, 1)[1], high, edges))
    if not rows:
        sys.exit(f"d0_lockstep: {args.log} has no enable share of an instance under {args.instance}")
    if any(edges == 0 for _, _, edges in rows):
        sys.exit(f"d0_lockstep: {args.log} counts no edge for some clock gate")
    rows.sort(key=lambda row: natural(row[0]))
    width = max(len("instance"), max(len(path) for path, _, _ in rows))
    lines = [f"{'instance':<{width}}  enable share  edges high  edges"]
    for path, high, edges in rows:
        lines.append(f"{path:<{width}}  {100.0 * high / edges:11.1f}%  {high:10d}  {edges:5d}")

    # the same gates by group, with every index read as *
    groups = {}
    for path, high, edges in rows:
        groups.setdefault(re.sub(r"\[\d+\]", "[*]", path), []).append(high / edges)
    width = max(len("group"), max(len(group) for group in groups))
    lines += ["", f"{'group':<{width}}  gates  mean share  lowest  highest"]
    for group, shares in groups.items():
        lines.append(f"{group:<{width}}  {len(shares):5d}  {100.0 * sum(shares) / len(shares):9.1f}%"
                     f"  {100.0 * min(shares):5.1f}%  {100.0 * max(shares):6.1f}%")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"d0_lockstep: {len(rows)} clock gates under {args.instance} in {len(groups)} groups, table in {args.output}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sources")
    command.add_argument("design")
    command.add_argument("d0")
    command.add_argument("c1")
    command.add_argument("out")
    command.set_defaults(run=sources)
    command = commands.add_parser("share")
    command.add_argument("log")
    command.add_argument("--instance", required=True)
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=share)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
