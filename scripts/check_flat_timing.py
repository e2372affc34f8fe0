#!/usr/bin/env python3
"""Hold the flat timing of the top and its slices to setup at SS and hold at SS and FF.

Usage: check_flat_timing.py CHECKS_DIR [--modes func shift]
"""

import argparse
import math
import os
import sys

SLICES = 8
JUDGED = {"ss": ("setup_wns_ps", "hold_wns_ps"), "ff": ("hold_wns_ps",)}
INSIDE = {"setup_wns_ps": "setup_inside_ps", "hold_wns_ps": "hold_inside_ps"}
VIEWS = ("flat", "monza_rb", "rb_slice")
TIMED_MAX_PS = 1e6


def read_figures(path, view, mode, corner):
    figures = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"unparsed line: {line.rstrip()!r}")
            figures[words[0]] = words[1]
    expected = {"view": view, "mode": mode, "corner": corner.upper()}
    for key, value in expected.items():
        if figures.get(key) != value:
            raise ValueError(f"{key} is {figures.get(key)!r}, not {value!r}")
    numbers = {}
    for key, value in figures.items():
        if key not in expected:
            numbers[key] = float(value)
            # a slack of infinity or 1e30 ps means that no path was timed
            if not math.isfinite(numbers[key]) or (key.endswith("_ps") and abs(numbers[key]) > TIMED_MAX_PS):
                raise ValueError(f"{key} is {value}, so no path was timed")
    return numbers


def figure(figures, key, path):
    if key not in figures:
        raise ValueError(f"{path}: no figure {key}")
    return figures[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("checks")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    options = parser.parse_args()

    failures = []
    for mode in options.modes:
        for corner, keys in JUDGED.items():
            views = {}
            paths = {}
            for view in VIEWS:
                paths[view] = os.path.join(options.checks, f"flat_timing_{view}_{mode}_{corner}.txt")
                try:
                    views[view] = read_figures(paths[view], view, mode, corner)
                except (OSError, ValueError) as error:
                    failures.append(f"{paths[view]}: cannot be read ({error})")
            if len(views) != len(VIEWS):
                continue
            flat, top, alone = views["flat"], views["monza_rb"], views["rb_slice"]
            try:
                slices = figure(flat, "slices", paths["flat"])
                if slices != SLICES:
                    failures.append(f"{mode} {corner}: {slices:.0f} slices linked, not {SLICES}")

                # every net that either level annotates on its own is annotated flat
                unannotated = figure(flat, "unannotated_drivers", paths["flat"])
                allowed = figure(top, "unannotated_drivers", paths["monza_rb"]) + SLICES * figure(
                    alone, "unannotated_drivers", paths["rb_slice"]
                )
                if unannotated > allowed:
                    failures.append(
                        f"{mode} {corner}: {unannotated:.0f} drivers without parasitics flat, "
                        f"against {allowed:.0f} in the levels' own views"
                    )

                for key in keys:
                    slack = figure(flat, key, paths["flat"])
                    own = figure(top, key, paths["monza_rb"])
                    inside = figure(flat, INSIDE[key], paths["flat"])
                    slice_alone = figure(alone, key, paths["rb_slice"])
                    verdict = "ok" if slack >= 0 else "FAIL"
                    print(
                        f"check_flat_timing: {mode} {corner} {key} {slack:.1f} flat, "
                        f"{own:.1f} top on slice views ({slack - own:+.1f}), "
                        f"{inside:.1f} inside the slices against {slice_alone:.1f} alone "
                        f"({inside - slice_alone:+.1f}) {verdict}"
                    )
                    if verdict != "ok":
                        failures.append(f"{mode} {corner} {key} {slack:.1f} ps flat, under 0")
            except ValueError as error:
                failures.append(str(error))

    for failure in failures:
        print(f"check_flat_timing: FAIL {failure}")
    print(f"check_flat_timing: monza_rb flat {'fails' if failures else 'passes'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
