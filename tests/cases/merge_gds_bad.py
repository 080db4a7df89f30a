#!/usr/bin/env python3
"""Inputs for the GDS merge: a good pair and a pair whose shared cell differs.

Writes, into the folder given, a level's layout BASE.gds (a top cell with
an empty macro cell MACRO), and two macro files: good.gds, whose LEAF
matches the LEAF of shared.gds, and bad.gds, whose LEAF has one more
shape. Merging shared.gds then good.gds must pass and shared.gds then
bad.gds must fail.

usage: merge_gds_bad.py FOLDER
"""

import os
import sys

import klayout.db as db


def macro(path, name, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(8, 0)
    leaf = layout.create_cell("LEAF")
    leaf.shapes(metal).insert(db.Box(0, 0, 1000, 200))
    if extra:
        leaf.shapes(metal).insert(db.Box(0, 400, 1000, 600))
    top = layout.create_cell(name)
    top.shapes(metal).insert(db.Box(0, 0, 5000, 5000))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(1000, 1000)))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("BASE")
    first = layout.create_cell("MACRO_A")
    second = layout.create_cell("MACRO_B")
    top.insert(db.CellInstArray(first.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(second.cell_index(), db.Trans(10000, 0)))
    layout.write(os.path.join(folder, "base.gds"))
    macro(os.path.join(folder, "shared.gds"), "MACRO_A", False)
    macro(os.path.join(folder, "good.gds"), "MACRO_B", False)
    macro(os.path.join(folder, "bad.gds"), "MACRO_B", True)


if __name__ == "__main__":
    main()
