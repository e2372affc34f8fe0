#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one level, flattened: the shapes of each
layer and the area of their XOR. Any layer that differs and is not a metal or a via fails.

  gds_layers.py BEFORE.gds AFTER.gds [--lyt TECH.lyt]
"""
import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(lyt):
    names = {}
    text = open(lyt).read()
    for mapping in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
            names[(int(layer), int(datatype))] = name
    return names


def flat_layers(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    texts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        regions[key] = db.Region(top.begin_shapes_rec(index))
        texts[key] = sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return layout, regions, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()
    names = layer_names(args.lyt)
    # each layout is kept while its regions are in use, since a region reads from it
    before_layout, before, before_texts = flat_layers(args.before)
    after_layout, after, after_texts = flat_layers(args.after)
    dbu = before_layout.dbu

    print(f"{'layer':<10} {'gds':>7} {'shapes before':>14} {'shapes after':>13} {'xor um2':>10}  result")
    failures = []
    for key in sorted(set(before) | set(after)):
        name = names.get(key, "?")
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        xor_area = (old ^ new).area() * dbu * dbu
        same_texts = before_texts.get(key, []) == after_texts.get(key, [])
        differs = xor_area > 0 or not same_texts
        print(f"{name:<10} {key[0]:>3}/{key[1]:<3} {old.count():>14} {new.count():>13} {xor_area:>10.4f}  "
              f"{'differs' if differs else 'same'}{'' if same_texts else ' (labels)'}")
        if differs and not re.fullmatch(r"[MV]\d", name):
            failures.append(name)
    if failures:
        sys.exit(f"gds_layers: layers other than metal and via differ: {', '.join(failures)}")


if __name__ == "__main__":
    main()
