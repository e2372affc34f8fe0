#!/usr/bin/env python3
"""Hold a routed level's report figures and slice channels to the targets."""

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_report(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
        figures[words[0]] = words[1]
    return figures


def slice_channels(def_path, lef_path):
    height = float(re.search(r"MACRO rb_slice.*?SIZE \S+ BY (\S+)", open(lef_path).read(), re.S).group(1))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = sorted(
        int(y) / units
        for y in re.findall(r"- \S+ rb_slice .*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", text)
    )
    if len(places) != 8:
        raise ValueError(f"{def_path}: {len(places)} slices placed, not 8")
    return [upper - (lower + height) for lower, upper in zip(places, places[1:])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("build")
    parser.add_argument("--targets", default=os.path.join(ROOT, "flow", "targets.toml"))
    parser.add_argument("--stage", default="6_final")
    options = parser.parse_args()

    targets = tomllib.load(open(options.targets, "rb"))[options.level]["figures"]
    reports = {}
    failures = []
    for name, bound in targets.items():
        corner = bound.get("corner", "ss")
        try:
            if name == "channel_um":
                channels = slice_channels(
                    os.path.join(options.build, options.level, f"{options.stage}.def"),
                    os.path.join(options.build, "rb_slice", "rb_slice.lef"),
                )
                value = max(channels)
                if min(channels) < 0:
                    failures.append(f"slices overlap: channels {channels}")
            else:
                suffix = "" if corner == "ss" else f"_{corner}"
                path = os.path.join(options.build, options.level, f"{options.stage}_report{suffix}.txt")
                if path not in reports:
                    reports[path] = read_report(path)
                if name not in reports[path]:
                    raise ValueError(f"{path}: no figure {name}")
                value = float(reports[path][name])
        except (OSError, ValueError, AttributeError) as error:
            failures.append(f"{name}: cannot be read ({error})")
            continue
        low = bound.get("min", float("-inf"))
        high = bound.get("max", float("inf"))
        verdict = "ok" if low <= value <= high else "FAIL"
        print(f"check_figures: {options.level} {name} {value:.2f} ({corner}) within [{low}, {high}] {verdict}")
        if verdict != "ok":
            failures.append(f"{name} {value:.2f} outside [{low}, {high}]")

    for failure in failures:
        print(f"check_figures: FAIL {failure}")
    print(f"check_figures: {options.level} {'fails' if failures else 'passes'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
