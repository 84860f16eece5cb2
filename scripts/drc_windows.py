#!/usr/bin/env python3
"""Tomura-QM: which of the die's DRC windows the deck's draws reached, from the windows each run cut.

Sign-off's deck cuts the die into 32 by 19 windows (608) and checks a draw of them, each as a GDS
of its own (drc/windowN.gds in the run's folder). A window's place is the grid cell that holds
most of the small shapes (vias and short wires) of its GDS, since the cut keeps every shape near
the window whole. Prints each run's windows and the union, and fails on a run folder without
windows, on a window whose place can't be read, and on two windows of one run in one grid cell.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

COLUMNS, ROWS = 32, 19
SMALL_UM = 1.0
# Layers of the platform's GDS map, vias first: V3, V4, V2, V5, V1, M3, M2, M1
PREFERRED = [35, 45, 30, 55, 21, 25, 20, 19]


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    raise SystemExit(1)


def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    pitch_x, pitch_y = die.width() / COLUMNS, die.height() / ROWS
    # Shapes near the window are written whole, so long wires reach past it; small shapes (vias,
    # short wires) lie inside it but for a narrow margin. The grid cell that holds most of them
    # is the window. Layers are tried from the via layers down until one has small shapes.
    indexes = sorted(layout.layer_indexes(), key=lambda index: PREFERRED.index(layout.get_info(index).layer)
                     if layout.get_info(index).layer in PREFERRED else len(PREFERRED))
    for index in indexes:
        counts = {}
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                cell = (int(box.center().y / pitch_y), int(box.center().x / pitch_x))
                counts[cell] = counts.get(cell, 0) + 1
            shapes.next()
        if counts:
            row, column = max(counts, key=counts.get)
            if not (0 <= column < COLUMNS and 0 <= row < ROWS):
                fail(f"{path}: window lies off the die")
            return row * COLUMNS + column
    fail(f"{path}: no small shape to place the window by")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run that ran drc")
    options = parser.parse_args()
    union = set()
    for run in options.runs:
        name, _, folder = run.partition("=")
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not files:
            fail(f"{name}: no windows in {folder}/drc")
        cells = [window_cell(path) for path in files]
        if len(set(cells)) != len(cells):
            fail(f"{name}: two windows fall in one grid cell")
        new = len(set(cells) - union)
        union |= set(cells)
        print(f"{name}: {len(cells)} windows, {new} not reached by the draws listed before it")
    print(f"Together: {len(union)} of {COLUMNS * ROWS} windows reached, {COLUMNS * ROWS - len(union)} never checked")


if __name__ == "__main__":
    main()
