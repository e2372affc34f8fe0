#!/usr/bin/env python3
"""Splices the wiring of the rerouted nets into the patched DEF, so that every other net
keeps its wires as they stand, and holds each of those nets to its text in the c0 DEF.

  splice_def.py PATCHED.def ROUTED.def CHANGED_NETS.txt C0.def -o OUT.def
"""
import argparse
import re
import sys


def sections(lines):
    """Start and end line of each top-level section, by name."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s+\d+\s*;", line)
        if match:
            start = (match.group(1), number)
        elif start and line.startswith("END " + start[0]):
            found[start[0]] = (start[1], number)
            start = None
    return found


def entries(lines, span):
    """Each entry of a section: its name, unescaped, and its lines."""
    result = {}
    order = []
    name = None
    for line in lines[span[0] + 1:span[1]]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            order.append(name)
            result[name] = []
        result[name].append(line)
    return order, result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("c0")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    c0 = open(args.c0).read().splitlines(keepends=True)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    patched_sections = sections(patched)
    routed_sections = sections(routed)

    net_order, patched_nets = entries(patched, patched_sections["NETS"])
    _, routed_nets = entries(routed, routed_sections["NETS"])
    missing = sorted(changed - set(routed_nets))
    if missing:
        sys.exit(f"splice_def: the routed DEF lacks {', '.join(missing)}")
    unknown = sorted(changed - set(patched_nets))
    if unknown:
        sys.exit(f"splice_def: the patched DEF lacks {', '.join(unknown)}")

    # vias that the router made for the new wires
    via_order, patched_vias = entries(patched, patched_sections["VIAS"])
    routed_via_order, routed_vias = entries(routed, routed_sections["VIAS"])
    new_vias = [name for name in routed_via_order if name not in patched_vias]
    for name in routed_via_order:
        if name in patched_vias and routed_vias[name] != patched_vias[name]:
            sys.exit(f"splice_def: via {name} differs between the patched and the routed DEF")

    # every net the router did not take must stand as in c0
    _, c0_nets = entries(c0, sections(c0)["NETS"])
    moved = [name for name in net_order if name not in changed and patched_nets[name] != c0_nets.get(name)]
    if moved:
        sys.exit(f"splice_def: {len(moved)} nets outside the change differ from c0, such as {moved[0]}")

    body = []
    for name in net_order:
        body.extend(routed_nets[name] if name in changed else patched_nets[name])
    output = []
    via_start, via_end = patched_sections["VIAS"]
    net_start, net_end = patched_sections["NETS"]
    output.extend(patched[:via_start])
    output.append(f"VIAS {len(via_order) + len(new_vias)} ;\n")
    output.extend(patched[via_start + 1:via_end])
    for name in new_vias:
        output.extend(routed_vias[name])
    output.extend(patched[via_end:net_start + 1])
    output.extend(body)
    output.extend(patched[net_end:])
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice_def: {len(changed)} nets rerouted, {len(net_order) - len(changed)} held as in c0, "
          f"{len(new_vias)} vias added")


if __name__ == "__main__":
    main()
