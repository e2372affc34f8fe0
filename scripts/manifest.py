#!/usr/bin/env python3
"""Checksums of a stepping's hand-off files, written as a manifest or checked against one.

Each file is hashed byte for byte but for the fields below, which hold the date of the run
that wrote it. They are zeroed or emptied in a copy before hashing.

    gds   the modification and access times of BGNLIB and of every BGNSTR (12 integers each)
    spef  the value of the *DATE header line
    lib   the value of the library's own date attribute, where the header has one

The DEF, LEF and netlist hold no date and no path, and are taken as they are.
"""

import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

LEVELS = ("rb_slice", "monza_rb")
STEPPINGS = ("a0", "b0", "g1000", "c0", "c1", "d0", "e0", "f0")
ECO_STEPPINGS = ("b0", "c1")

GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04
GDS_DATES = 24


def stepping_files(stepping):
    folder = "" if stepping == "a0" else stepping + "/"
    files = []
    for level in LEVELS:
        # The layout's own SPEF is taken where the finishing flow wrote it, because the
        # report step replaces the copy beside the database with an extraction of its own
        # whenever no checksum key stands with it. The ecos write theirs in the level's folder.
        if stepping in ECO_STEPPINGS:
            spef = "6_final.spef"
        else:
            spef = f"route/results/asap7/{level}/base/6_final.spef"
        for name in ("final.def", "final.gds", f"{level}.lef", f"{level}_ss.lib", f"{level}_tt.lib",
                     f"{level}_ff.lib", "6_final.v", spef):
            files.append(f"{folder}{level}/{name}")
    return files


def rule(path):
    suffix = Path(path).suffix
    return {".gds": "gds", ".spef": "spef", ".lib": "lib"}.get(suffix, "bytes")


def gds_without_dates(data):
    stream = bytearray(data)
    offset = 0
    while offset < len(stream):
        if offset + 4 > len(stream):
            raise ValueError(f"record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", stream, offset)
        if length < 4 or length % 2 or offset + length > len(stream):
            raise ValueError(f"record of {length} bytes at byte {offset}")
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 4 + GDS_DATES:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            stream[offset + 4:offset + length] = bytes(GDS_DATES)
        offset += length
        if kind == GDS_ENDLIB:
            # the padding after ENDLIB is compared as it is
            return bytes(stream)
    raise ValueError("no ENDLIB record")


SPEF_DATE = re.compile(rb'^\*DATE\s+"[^"\n]*"', re.MULTILINE)
LIB_DATE = re.compile(rb'^(\s*date\s*:\s*)"[^"\n]*"', re.MULTILINE)


def spef_without_date(data):
    header = data[:4096]
    found = SPEF_DATE.search(header)
    if not found:
        raise ValueError("no *DATE line in the SPEF header")
    return data[:found.start()] + b'*DATE ""' + data[found.end():]


def lib_without_date(data):
    # the library's own attributes stand before its first group
    first_group = data.find(b"{", data.find(b"{") + 1)
    header = data[:first_group] if first_group > 0 else data
    found = LIB_DATE.search(header)
    if not found:
        return data
    return data[:found.start()] + found.group(1) + b'""' + data[found.end():]


def checksum(path):
    data = Path(path).read_bytes()
    kind = rule(path)
    if kind == "gds":
        data = gds_without_dates(data)
    elif kind == "spef":
        data = spef_without_date(data)
    elif kind == "lib":
        data = lib_without_date(data)
    return hashlib.sha256(data).hexdigest()


def write(args):
    lines = [f"# written by scripts/manifest.py write {args.stepping}"]
    for name in stepping_files(args.stepping):
        path = Path(args.build_dir) / name
        if not path.is_file():
            sys.exit(f"manifest {args.stepping}: {path} is missing")
        try:
            lines.append(f"{checksum(path)}  {rule(name)}  {name}")
        except ValueError as error:
            sys.exit(f"manifest {args.stepping}: {path}: {error}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"manifest {args.stepping}: {len(lines) - 1} files written to {args.output}")


def read_manifest(path, expected):
    entries = {}
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]) or fields[2] not in expected
                or fields[1] != rule(fields[2]) or fields[2] in entries):
            errors.append(f"FAIL {path} line {number}: cannot parse '{line}'")
            continue
        entries[fields[2]] = fields[0]
    return entries, errors


def check(args):
    expected = stepping_files(args.stepping)
    if not Path(args.manifest).is_file():
        print(f"FAIL {args.manifest}: missing")
        print(f"manifest {args.stepping} fails")
        return 1
    entries, errors = read_manifest(args.manifest, expected)
    for line in errors:
        print(line)
    failed = len(errors)
    for name in expected:
        path = Path(args.build_dir) / name
        recorded = entries.get(name)
        if recorded is None:
            print(f"FAIL {name}: not in {args.manifest}")
            failed += 1
            continue
        if not path.is_file():
            print(f"FAIL {name}: missing, manifest {recorded}")
            failed += 1
            continue
        try:
            built = checksum(path)
        except ValueError as error:
            print(f"FAIL {name}: {error}, manifest {recorded}")
            failed += 1
            continue
        verdict = "PASS" if built == recorded else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name}: manifest {recorded}, build {built}")
    if failed:
        print(f"manifest {args.stepping} fails: {failed} failure{'' if failed == 1 else 's'} in {args.build_dir}")
        return 1
    print(f"manifest {args.stepping}: all {len(expected)} files match in {args.build_dir}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("stepping", choices=STEPPINGS)
    writer.add_argument("build_dir")
    writer.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("stepping", choices=STEPPINGS)
    checker.add_argument("build_dir")
    checker.add_argument("manifest")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
