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


def read_layers(path):
    layout = db.Layout()
    layout.read(path)
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return layout, indexes


def layer_shapes(layout, indexes, key, store):
    """The layer's shapes as a hierarchical region, and its labels flattened, or empty ones."""
    if key not in indexes:
        return db.Region(), []
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(indexes[key]), store)
    texts = sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(indexes[key])).each())
    return region, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()
    names = layer_names(args.lyt)
    # One layer at a time, each held hierarchically in a deep shape store, so that a top
    # with its slices placed eight times is not flattened whole into memory.
    before_layout, before = read_layers(args.before)
    after_layout, after = read_layers(args.after)
    dbu = before_layout.dbu

    print(f"{'layer':<10} {'gds':>7} {'shapes before':>14} {'shapes after':>13} {'xor um2':>10}  result")
    failures = []
    for key in sorted(set(before) | set(after)):
        name = names.get(key, "?")
        store = db.DeepShapeStore()
        # shapes kept whole, so that the counts are the GDS's own
        store.max_vertex_count = 0
        store.max_area_ratio = 0
        old, old_texts = layer_shapes(before_layout, before, key, store)
        new, new_texts = layer_shapes(after_layout, after, key, store)
        xor_area = (old ^ new).area() * dbu * dbu
        same_texts = old_texts == new_texts
        differs = xor_area > 0 or not same_texts
        print(f"{name:<10} {key[0]:>3}/{key[1]:<3} {old.count():>14} {new.count():>13} {xor_area:>10.4f}  "
              f"{'differs' if differs else 'same'}{'' if same_texts else ' (labels)'}", flush=True)
        if differs and not re.fullmatch(r"[MV]\d", name):
            failures.append(name)
        del old, new, store
    if failures:
        sys.exit(f"gds_layers: layers other than metal and via differ: {', '.join(failures)}")


if __name__ == "__main__":
    main()
