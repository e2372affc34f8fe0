#!/usr/bin/env python3
"""Hold the B0 repair of each routed level to its caps on changed cells and hold buffers.

Usage: check_b0_count.py CHECKS_DIR LEVEL [LEVEL ...] [--flat]

With --flat, the top's hold from the PE inputs at FF is also held to flat timing's.
"""

import argparse
import math
import os
import sys

CHANGED_SHARE_MAX_PCT = 5.0
HOLD_BUFFER_AREA_MAX_PCT = 10.0
CORNERS = ("ss", "ff")
CHANGES = ("added_cells", "removed_cells", "resized_cells", "moved_cells")

# B0's hold uncertainty over A0's (constraints/clock.sdc), and how far the B0 count may
# read the PE inputs from flat timing once that is allowed for
HOLD_UNCERTAINTY_STEP_PS = 5.0
PE_INPUT_HOLD_AGREEMENT_PS = 1.0


def read_figures(path, level, corner):
    figures = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"unparsed line: {line.rstrip()!r}")
            figures[words[0]] = words[1]
    if figures.pop("level", None) != level or figures.pop("corner", None) != corner.upper():
        raise ValueError(f"not the figures of {level} at {corner.upper()}")
    numbers = {key: float(value) for key, value in figures.items()}
    for key, value in numbers.items():
        if not math.isfinite(value):
            raise ValueError(f"{key} is {value}, so nothing was timed or counted")
    return numbers


def get(figures, key):
    if key not in figures:
        raise ValueError(f"no figure {key}")
    return figures[key]


def judge(corners, level):
    failures = []
    for corner, figures in corners.items():
        print(
            f"check_b0_count: {level} {corner} A0 under B0: "
            f"{get(figures, 'hold_violations_a0'):.0f} hold endpoints (worst {get(figures, 'hold_wns_ps_a0'):.1f} ps), "
            f"{get(figures, 'transition_violations_a0'):.0f} pins over the transition limit, "
            f"PE inputs {get(figures, 'hold_pe_inputs_ps_a0'):.1f} ps"
        )

    # both corners start from the same layout
    cells = {get(figures, "cells_a0") for figures in corners.values()}
    area = {get(figures, "cell_area_um2_a0") for figures in corners.values()}
    if len(cells) != 1 or len(area) != 1 or min(cells) <= 0:
        raise ValueError(f"the corners disagree on the A0 layout: cells {cells}, area {area}")
    cells, area = cells.pop(), area.pop()

    # a cell that both repairs touch counts twice, so the sum errs on the safe side
    parts = [sum(get(figures, key) for figures in corners.values()) for key in CHANGES]
    changed = sum(parts)
    share = 100.0 * changed / cells
    verdict = "ok" if share <= CHANGED_SHARE_MAX_PCT else "FAIL"
    print(
        f"check_b0_count: {level} repairs change {changed:.0f} of {cells:.0f} cells "
        f"(added {parts[0]:.0f}, removed {parts[1]:.0f}, resized {parts[2]:.0f}, moved {parts[3]:.0f}), "
        f"{share:.2f} % within {CHANGED_SHARE_MAX_PCT} % {verdict}"
    )
    if verdict != "ok":
        failures.append(f"{level}: {share:.2f} % of the cells changed, over {CHANGED_SHARE_MAX_PCT} %")

    hold_area = get(corners["ss"], "hold_area_um2_a0") + sum(
        get(figures, "hold_area_um2_added") for figures in corners.values()
    )
    area_b0 = area + sum(get(figures, "cell_area_um2_b0") - area for figures in corners.values())
    hold_share = 100.0 * hold_area / area_b0
    added = sum(get(figures, "hold_buffers_added") for figures in corners.values())
    verdict = "ok" if hold_share <= HOLD_BUFFER_AREA_MAX_PCT else "FAIL"
    print(
        f"check_b0_count: {level} hold buffers {hold_share:.2f} % of cell area after the repairs "
        f"({added:.0f} added), within {HOLD_BUFFER_AREA_MAX_PCT} % {verdict}"
    )
    if verdict != "ok":
        failures.append(f"{level}: hold buffers {hold_share:.2f} % of cell area, over {HOLD_BUFFER_AREA_MAX_PCT} %")

    # the caps mean little if a repair leaves B0 unmet or breaks setup
    for corner, figures in corners.items():
        hold = get(figures, "hold_violations_b0")
        transitions = get(figures, "transition_violations_b0")
        setup = get(figures, "setup_wns_ps_b0")
        verdict = "ok" if hold == 0 and transitions == 0 and setup >= 0 else "FAIL"
        print(
            f"check_b0_count: {level} {corner} after the repair: {hold:.0f} hold endpoints "
            f"(worst {get(figures, 'hold_wns_ps_b0'):.1f} ps, PE inputs {get(figures, 'hold_pe_inputs_ps_b0'):.1f} ps), "
            f"{transitions:.0f} pins over the transition limit, "
            f"setup {setup:.1f} ps {verdict}"
        )
        if verdict != "ok":
            failures.append(f"{level} {corner}: the repair leaves B0 unmet or setup broken")
    return failures


def against_flat(checks, figures):
    """The top's PE input hold at FF under B0 against flat timing's under A0."""
    path = os.path.join(checks, "flat_timing_flat_func_ff.txt")
    flat = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "hold_pe_inputs_ps":
                flat = float(words[1])
    if flat is None or not math.isfinite(flat):
        raise ValueError(f"{path} gives no hold from the PE inputs")
    count = get(figures, "hold_pe_inputs_ps_a0") + HOLD_UNCERTAINTY_STEP_PS
    verdict = "ok" if abs(count - flat) <= PE_INPUT_HOLD_AGREEMENT_PS else "FAIL"
    print(
        f"check_b0_count: monza_rb ff PE input hold {count:.1f} ps at A0's uncertainty, "
        f"{flat:.1f} ps flat, within {PE_INPUT_HOLD_AGREEMENT_PS} ps {verdict}"
    )
    if verdict != "ok":
        return [f"monza_rb ff: PE input hold {count - flat:+.1f} ps apart from flat timing"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("checks")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--flat", action="store_true")
    options = parser.parse_args()

    failures = []
    for level in options.levels:
        corners = {}
        for corner in CORNERS:
            path = os.path.join(options.checks, f"b0_count_{level}_{corner}.txt")
            try:
                corners[corner] = read_figures(path, level, corner)
            except (OSError, ValueError) as error:
                failures.append(f"{path}: cannot be read ({error})")
        if len(corners) != len(CORNERS):
            continue
        try:
            failures += judge(corners, level)
            if options.flat and level == "monza_rb":
                failures += against_flat(options.checks, corners["ff"])
        except (OSError, ValueError) as error:
            failures.append(f"{level}: {error}")

    for failure in failures:
        print(f"check_b0_count: FAIL {failure}")
    print(f"check_b0_count: {' '.join(options.levels)} {'fails' if failures else 'passes'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
