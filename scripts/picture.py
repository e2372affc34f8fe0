#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG, each unit in its own colour.

usage: picture.py DEF PNG [--width PIXELS] [--lef FILE ...] [--mark FILE]

--mark takes a list whose first column names instances, such as a metal change's spare
list; each named instance is drawn with a gold ring, 6 um across or 2.5% of the die's
longer side where that is more, so that cells too small for the picture can be found.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit of an instance name, first match wins
UNITS = [
    ("u_slice", "#7f7f7f"),
    ("u_ingress", "#1f77b4"),
    ("u_dispatch", "#ff7f0e"),
    ("u_spine", "#2ca02c"),
    ("u_collect", "#d62728"),
    ("u_reset_sync", "#9467bd"),
    ("u_in", "#8c564b"),
    ("u_fifo", "#1f77b4"),
    ("u_diff", "#ff7f0e"),
    ("u_cutter", "#2ca02c"),
    ("u_seq", "#d62728"),
    ("u_intake", "#9467bd"),
    ("g_bank", "#e377c2"),
    ("u_result", "#17becf"),
]
OTHER = "#c8c8c8"
MACRO = "#404040"
SPARE = "#000000"
MARK = "#ffd700"
MARK_UM = 6.0
MARK_SHARE = 0.025


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    with open(path) as source:
        text = source.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    for statement in (block.group(1).split(";") if block else []):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            x, y, orientation = placed.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mark", help="instances to ring, the first word of each line")
    args = parser.parse_args()
    marks = set()
    if args.mark:
        with open(args.mark) as listing:
            marks = {line.split()[0] for line in listing if line.split() and not line.startswith("#")}

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef + glob.glob(os.path.join(platform, "*.lef"))
    sizes = lef_sizes(lefs)
    die, components = read_def(args.def_file)
    if die is None or not components:
        sys.exit(f"{args.def_file}: no die area or no placed components")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    colours = {}
    layers = {}

    def layer_of(colour):
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        return layers[colour]

    outline = layer_of("#000000")
    if marks:
        # the first layer is drawn on top
        layers = {MARK: layout.layer(len(layers) + 1, 0), **layers}
    frame = db.DBox(die[0], die[1], die[2], die[3])
    edge = max(frame.width(), frame.height()) / 400.0
    for box in (db.DBox(frame.left, frame.bottom, frame.right, frame.bottom + edge),
                db.DBox(frame.left, frame.top - edge, frame.right, frame.top),
                db.DBox(frame.left, frame.bottom, frame.left + edge, frame.top),
                db.DBox(frame.right - edge, frame.bottom, frame.right, frame.top)):
        top.shapes(outline).insert(box)
    missing = set()
    marked = set()
    for name, master, x, y, orientation in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith(("fakeregfile", "rb_slice")):
            colour = MACRO if master.startswith("fakeregfile") else "#7f7f7f"
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif name.startswith("spare_"):
            colour = SPARE
        else:
            colour = next((c for prefix, c in UNITS if re.match(re.escape(prefix) + r"\d*[.\[/]", name)), OTHER)
        colours[colour] = True
        top.shapes(layer_of(colour)).insert(db.DBox(x, y, x + width, y + height))
        if name in marks:
            marked.add(name)
            centre_x, centre_y = x + width / 2, y + height / 2
            size = max(MARK_UM, MARK_SHARE * max(frame.width(), frame.height()))
            ring = db.DBox(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)
            thickness = size / 8
            for box in (db.DBox(ring.left, ring.bottom, ring.right, ring.bottom + thickness),
                        db.DBox(ring.left, ring.top - thickness, ring.right, ring.top),
                        db.DBox(ring.left, ring.bottom, ring.left + thickness, ring.top),
                        db.DBox(ring.right - thickness, ring.bottom, ring.right, ring.top)):
                top.shapes(layer_of(MARK)).insert(box)
    if missing:
        print("no size for: " + " ".join(sorted(missing)[:10]), file=sys.stderr)
    if marks - marked:
        sys.exit(f"{args.def_file}: no placed instance for {len(marks - marked)} marks, such as {sorted(marks - marked)[0]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for colour, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]).enlarged(2.0, 2.0))
    aspect = (die[3] - die[1] + 4.0) / (die[2] - die[0] + 4.0)
    view.save_image(args.png, args.width, max(1, int(args.width * aspect)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
