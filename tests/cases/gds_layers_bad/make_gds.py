#!/usr/bin/env python3
"""Writes the bad input of scripts/gds_layers.py: two small GDS files of one cell placed
twice, whose second moves a GATE shape (7/0) and adds an M2 wire (20/0), so that the check
must fail on GATE alone and show M2 as differing.

  make_gds.py FOLDER
"""
import os
import sys

import klayout.db as db


def write(path, gate_x, extra_wire):
    layout = db.Layout()
    layout.dbu = 0.001
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(7, 0)).insert(db.Box(gate_x, 0, gate_x + 20, 200))
    leaf.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 18))
    top = layout.create_cell("top")
    for x in (0, 1000):
        top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(x, 0)))
    m2 = layout.layer(20, 0)
    top.shapes(m2).insert(db.Box(0, 300, 1100, 318))
    if extra_wire:
        top.shapes(m2).insert(db.Box(0, 400, 1100, 418))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "before.gds"), 40, False)
    write(os.path.join(folder, "after.gds"), 44, True)


if __name__ == "__main__":
    main()
