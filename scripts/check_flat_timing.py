#!/usr/bin/env python3
"""Hold the flat timing of the top and its slices to setup at SS and hold at SS and FF,
and the slice's timing views to the flat timing on the paths across the slice's pins.

Usage: check_flat_timing.py CHECKS_DIR [--modes func shift]
"""

import argparse
import math
import os
import re
import statistics
import sys

SLICES = 8
JUDGED = {"ss": ("setup_wns_ps", "hold_wns_ps"), "ff": ("hold_wns_ps",)}
INSIDE = {"setup_wns_ps": "setup_inside_ps", "hold_wns_ps": "hold_inside_ps"}
VIEWS = ("flat", "monza_rb", "rb_slice")
WORDS = ("view", "mode", "corner", "reference_pin")
TIMED_MAX_PS = 1e6

# The views may read a path across a slice pin at most this much better than flat timing,
# judged on the pins of each class that come within the window of the class's worst flat
# slack. A slice pin far from its input buffer reads several ps better on the views, because
# Liberty holds the slice's wire as a capacitance alone, which matters only near the worst.
MODEL_ERROR_MAX_PS = 4.0
MODEL_ERROR_WINDOW_PS = 50.0
# the top on the slice's views, as sign-off times it, against flat timing on the PE inputs
PE_INPUT_HOLD_AGREEMENT_PS = 1.0

# slice pins by the paths that cross them
CLASSES = (
    ("spine_in", r"(rst_n|sp_valid|sp_data\[\d+\]|sp_header|sp_end|sp_lanes\[\d+\]|res_credit)"),
    ("collector_out", r"(sp_credit|res_valid|res_data\[\d+\]|status_idle|status_stray)"),
    ("pe_in", r"(pe_desc_credit|pe_part_data\[\d+\]|pe_part_keep\[\d+\]|pe_part_valid)"),
    ("pe_out", r"(pe_desc_data\[\d+\]|pe_desc_valid|pe_part_ready)"),
    ("scan", r"(scan_en|scan_in\[\d+\]|scan_out\[\d+\])"),
)
BOUNDARY = {"ss": (("setup", 1), ("hold", 2)), "ff": (("hold", 2),)}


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
    numbers = {key: value for key, value in figures.items() if key in WORDS}
    for key, value in figures.items():
        if key not in WORDS:
            numbers[key] = float(value)
            # a slack of infinity or 1e30 ps means that no path was timed
            if not math.isfinite(numbers[key]) or (key.endswith("_ps") and abs(numbers[key]) > TIMED_MAX_PS):
                raise ValueError(f"{key} is {value}, so no path was timed")
    return numbers


def figure(figures, key, path):
    if key not in figures:
        raise ValueError(f"{path}: no figure {key}")
    return figures[key]


def pin_class(pin):
    port = pin.split("/", 1)[-1]
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, port):
            return name
    raise ValueError(f"slice pin {pin} is in no class")


def read_boundary(path):
    """{pin: (direction, setup_ps, hold_ps)}, infinite where no path crosses the pin."""
    pins = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 4 or words[1] not in ("input", "output"):
                raise ValueError(f"{path}: unparsed line: {line.rstrip()!r}")
            pins[words[0]] = (words[1], float(words[2]), float(words[3]))
    if not pins:
        raise ValueError(f"{path}: no slice pin")
    return pins


def model_error(checks, mode, corner):
    """Per class and check, the view's slack minus the flat slack on each slice pin."""
    paths = {view: os.path.join(checks, f"flat_timing_{view}_{mode}_{corner}_boundary.txt") for view in ("monza_rb", "flat")}
    views = read_boundary(paths["monza_rb"])
    flat = read_boundary(paths["flat"])
    if views.keys() != flat.keys():
        raise ValueError(f"{mode} {corner}: the views and flat timing list different slice pins")
    errors = {}
    for pin, timed in views.items():
        for check, column in BOUNDARY[corner]:
            view_slack, flat_slack = timed[column], flat[pin][column]
            if math.isinf(view_slack) and math.isinf(flat_slack):
                continue
            if math.isinf(view_slack) or math.isinf(flat_slack):
                raise ValueError(f"{mode} {corner}: {check} through {pin} is timed in one view only")
            errors.setdefault((pin_class(pin), check), []).append((view_slack - flat_slack, pin, flat_slack))
    return errors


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

                # both views count the port budgets from the register that the top picks
                reference = figure(top, "reference_pin", paths["monza_rb"])
                if figure(flat, "reference_pin", paths["flat"]) != reference:
                    failures.append(f"{mode} {corner}: flat timing counts the port budgets from another register than the top")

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

                # hold from the PE inputs, flat and as sign-off reads it on the views
                pe_flat = figure(flat, "hold_pe_inputs_ps", paths["flat"])
                pe_view = figure(top, "hold_pe_inputs_ps", paths["monza_rb"])
                verdict = "ok" if abs(pe_view - pe_flat) <= PE_INPUT_HOLD_AGREEMENT_PS else "FAIL"
                print(
                    f"check_flat_timing: {mode} {corner} PE input hold {pe_flat:.1f} flat, {pe_view:.1f} on the "
                    f"slice views, within {PE_INPUT_HOLD_AGREEMENT_PS} ps {verdict}"
                )
                if verdict != "ok":
                    failures.append(f"{mode} {corner}: PE input hold {pe_view - pe_flat:+.1f} ps apart on the views")

                # the views against flat timing on every path across a slice pin
                for (name, check), errors in sorted(model_error(options.checks, mode, corner).items()):
                    worst = max(errors)
                    typical = statistics.median(error for error, _, _ in errors)
                    flat_worst = min(slack for _, _, slack in errors)
                    judged = max(item for item in errors if item[2] <= flat_worst + MODEL_ERROR_WINDOW_PS)
                    verdict = "ok" if judged[0] <= MODEL_ERROR_MAX_PS else "FAIL"
                    print(
                        f"check_flat_timing: {mode} {corner} {check} {name} views minus flat over {len(errors)} "
                        f"pin{'' if len(errors) == 1 else 's'}: worst {worst[0]:+.1f} ps ({worst[1]}), typical {typical:+.1f} ps; "
                        f"within {MODEL_ERROR_WINDOW_PS:.0f} ps of the worst flat slack {flat_worst:.1f} ps, "
                        f"worst {judged[0]:+.1f} ps ({judged[1]}), within {MODEL_ERROR_MAX_PS} ps {verdict}"
                    )
                    if verdict != "ok":
                        failures.append(f"{mode} {corner} {check} {name}: the views read {judged[0]:+.1f} ps better than flat")
            except (OSError, ValueError) as error:
                failures.append(str(error))

    for failure in failures:
        print(f"check_flat_timing: FAIL {failure}")
    print(f"check_flat_timing: monza_rb flat {'fails' if failures else 'passes'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
