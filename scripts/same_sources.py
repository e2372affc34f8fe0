#!/usr/bin/env python3
"""Holds a copy of a source folder to its original, file by file and byte by byte."""
import argparse
import filecmp
import sys
from pathlib import Path


def files(folder):
    return {path.relative_to(folder) for path in folder.rglob("*") if path.is_file()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("original", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    for folder in (args.original, args.copy):
        if not folder.is_dir():
            sys.exit(f"same sources: {folder} is no folder")
    original = files(args.original)
    copy = files(args.copy)
    if not original:
        sys.exit(f"same sources: {args.original} holds no file")

    failures = [f"FAIL {name}: in {args.original} alone" for name in sorted(original - copy)]
    failures += [f"FAIL {name}: in {args.copy} alone" for name in sorted(copy - original)]
    for name in sorted(original & copy):
        if not filecmp.cmp(args.original / name, args.copy / name, shallow=False):
            failures.append(f"FAIL {name}: differs")
    for line in failures:
        print(line)
    if failures:
        sys.exit(f"same sources: {args.copy} differs from {args.original} in {len(failures)} files")
    print(f"same sources: {len(original)} files of {args.copy} equal {args.original}")


if __name__ == "__main__":
    main()
