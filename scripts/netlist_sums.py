#!/usr/bin/env python3
"""Writes the checksums of a stepping's synthesized netlists, or holds copies to them."""
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_sums(path):
    sums = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"netlist sums: {path} line {number}: not 'sha256 file'")
        sums[fields[1]] = fields[0]
    if not sums:
        sys.exit(f"netlist sums: {path} holds no sum")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("sums", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if args.action == "write":
        lines = [f"# written by scripts/netlist_sums.py write from {args.folder.name}'s synthesis"]
        for name in args.files:
            lines.append(f"{digest(args.folder / name)}  {name}")
        args.sums.write_text("\n".join(lines) + "\n")
        print(f"netlist sums: {len(args.files)} files written to {args.sums}")
        return

    sums = read_sums(args.sums)
    failures = []
    for name in args.files:
        path = args.folder / name
        if name not in sums:
            failures.append(f"FAIL {name}: no sum in {args.sums}")
        elif not path.is_file():
            failures.append(f"FAIL {name}: missing in {args.folder}")
        elif digest(path) != sums[name]:
            failures.append(f"FAIL {name}: {digest(path)[:8]} against the sum {sums[name][:8]}")
    for line in failures:
        print(line)
    if failures:
        sys.exit(f"netlist sums: {len(failures)} of {len(args.files)} files in {args.folder} differ")
    print(f"netlist sums: {len(args.files)} files in {args.folder} match {args.sums}")


if __name__ == "__main__":
    main()
