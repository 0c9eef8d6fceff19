#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Share of the die that sign-off's DRC windows covered
# ============================================================================
"""Reads the window layouts that sign-off's DRC runs wrote, places each in a
grid of the die, and prints which grid cells were drawn at least once.

Each window holds the cells and wires that touch it, unclipped, so a window
is placed by the median centre of its small shapes, which lies inside it.
A window that a black-box macro fills has its shapes at one edge and can
land in the next cell, so the count is a lower bound.
"""

import argparse
import glob
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)

# Straps and long wires run far outside their window and are passed over.
SMALL_UM = 2.0


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--grid", required=True, help="columns x rows of the die's windows, e.g. 7x14")
parser.add_argument("--verbose", action="store_true", help="print where each window lies")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
options = parser.parse_args()

columns, rows = (int(value) for value in options.grid.split("x"))
drawn = {}
die = None
for folder in options.runs:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        fail(f"no window layouts in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boundary = layout.find_layer(*BOUNDARY)
        if boundary is None or top.dbbox_per_layer(boundary).empty():
            fail(f"{path} has no die boundary")
        box = top.dbbox_per_layer(boundary)
        if die is None:
            die = box
        elif box != die:
            fail(f"{path} has another die than the first window")
        xs, ys = [], []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == BOUNDARY:
                continue
            for shape in top.shapes(index).each():
                extent = shape.dbbox()
                if extent.width() < SMALL_UM and extent.height() < SMALL_UM:
                    xs.append(extent.center().x)
                    ys.append(extent.center().y)
        if not xs:
            fail(f"{path} holds no shape")
        xs.sort()
        ys.sort()
        centre = db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
        column = min(columns - 1, int((centre.x - die.left) / die.width() * columns))
        row = min(rows - 1, int((centre.y - die.bottom) / die.height() * rows))
        drawn.setdefault((column, row), []).append(path)
        if options.verbose:
            print(f"{path}: centre {centre.x:.2f} {centre.y:.2f}, column {column}, row {row}")

total = columns * rows
print(f"drc_windows: {len(options.runs)} runs, {sum(len(v) for v in drawn.values())} windows, "
      f"at least {len(drawn)} of {total} grid cells drawn ({100.0 * len(drawn) / total:.1f}%)")
missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in drawn]
for column, row in missing:
    print(f"not drawn: column {column}, row {row}")
print(f"FIGURE drc_window_share_pct {100.0 * len(drawn) / total:.1f}")
