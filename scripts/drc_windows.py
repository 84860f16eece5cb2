#!/usr/bin/env python3
"""Tomura-QM: which of the die's DRC windows the deck's draws reached, from the windows each run cut.

Sign-off's deck cuts the die into 32 by 19 windows (608) and checks a draw of them, each as a GDS
of its own (drc/windowN.gds in the run's folder). A window's place is the grid cell that holds
most of the small shapes (vias and short wires) of its GDS, since the cut keeps every shape near
the window whole. Prints each run's windows and the union, and fails on a run folder without
windows, on a window whose place can't be read, and on two windows of one run in one grid cell.
With --layout, --cells and --nets it also finds the windows that hold one of the listed cells or a
wire of one of the listed nets in the layout's DEF, and fails when a draw reached none of them.
With --not-reached-before, a file that lists (row,column) the changed windows that earlier draws
left unchecked (their own count's "Not reached" line, when their folders are no longer at hand),
every other changed window counts as reached by those draws; the script fails on a file without
such a list, on a line it can't read, and on a listed window that the layout didn't change.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

COLUMNS, ROWS = 32, 19
SMALL_UM = 1.0
# Layers of the platform's GDS map: V4, V5, V3, V2, V1, M3, M2, M1. Cells near a
# window come whole with their lower layers, so the upper vias mark the window best.
PREFERRED = [45, 55, 35, 30, 21, 25, 20, 19]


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


def windows_of_box(die, x0, y0, x1, y1):
    """Grid cells that a box in um touches"""
    pitch_x, pitch_y = die[0] / COLUMNS, die[1] / ROWS
    first_column, last_column = int(max(0.0, x0) / pitch_x), int(min(die[0] - 1e-6, x1) / pitch_x)
    first_row, last_row = int(max(0.0, y0) / pitch_y), int(min(die[1] - 1e-6, y1) / pitch_y)
    return {row * COLUMNS + column for row in range(first_row, last_row + 1)
            for column in range(first_column, last_column + 1)}


def required_windows(def_path, cells, nets):
    """Windows that hold a listed cell's origin or a routed wire or via of a listed net"""
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        fail(f"{def_path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = (int(area.group(3)) / scale, int(area.group(4)) / scale)
    found = set()
    placed = set()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components.group(1), re.M):
        if name in cells:
            x, y = int(x) / scale, int(y) / scale
            found |= windows_of_box(die, x, y, x + 0.5, y + 0.27)
            placed.add(name)
    if placed != cells:
        fail(f"{def_path}: {len(cells - placed)} listed cells not placed, such as {sorted(cells - placed)[:3]}")
    routed = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match or match.group(1) not in nets:
            continue
        routed.add(match.group(1))
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            for start, end in zip(points, points[1:] or points):
                found |= windows_of_box(die, min(start[0], end[0]), min(start[1], end[1]),
                                        max(start[0], end[0]), max(start[1], end[1]))
    if routed != nets:
        fail(f"{def_path}: {len(nets - routed)} listed nets not in the layout, such as {sorted(nets - routed)[:3]}")
    return found


def earlier_missed(path):
    """Windows in a list of (row,column) pairs, one or more a line"""
    found = set()
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        text = re.sub(r"^Not reached \(row, column\):", "", text)
        pairs = re.findall(r"\((\d+),(\d+)\)", text)
        if not pairs or re.sub(r"\(\d+,\d+\)", "", text).strip():
            fail(f"{path}:{number}: can't read the line {text[:60]!r}")
        for row, column in pairs:
            row, column = int(row), int(column)
            if not (0 <= row < ROWS and 0 <= column < COLUMNS):
                fail(f"{path}:{number}: window ({row},{column}) lies off the die")
            found.add(row * COLUMNS + column)
    if not found:
        fail(f"{path}: lists no window")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run that ran drc")
    parser.add_argument("--layout", help="DEF of the layout whose changed windows must be reached")
    parser.add_argument("--cells", help="CSV whose rows with change 'added' name the new cells")
    parser.add_argument("--nets", help="file with one rerouted net a line")
    parser.add_argument("--not-reached-before", help="file listing, as (row,column), the changed windows "
                        "that earlier draws reached none of; '#' starts a comment line")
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
    if options.layout:
        if not (options.cells and options.nets):
            fail("--layout needs --cells and --nets")
        cells = {line.split(",")[0] for line in open(options.cells).read().splitlines()[1:] if ",added," in line}
        nets = {line.strip() for line in open(options.nets) if line.strip()}
        if not cells or not nets:
            fail("no new cells or no rerouted nets listed")
        required = required_windows(options.layout, cells, nets)
        earlier = set()
        if options.not_reached_before:
            before = earlier_missed(options.not_reached_before)
            if before - required:
                fail(f"{options.not_reached_before}: {len(before - required)} listed windows hold no change, "
                     f"such as {sorted(before - required)[0]}")
            earlier = required - before
            print(f"Earlier draws ({options.not_reached_before}): {len(earlier)} of the changed windows reached, "
                  f"{len(before)} not reached")
        missed = sorted(required - union - earlier)
        print(f"Changed windows: {len(required)} hold one of {len(cells)} new cells or a wire of one of {len(nets)} "
              f"rerouted nets; {len(required) - len(missed)} reached, {len(missed)} not reached")
        if missed:
            print("Not reached (row, column): " + " ".join(f"({w // COLUMNS},{w % COLUMNS})" for w in missed))
            fail(f"{len(missed)} changed windows were reached by no draw")


if __name__ == "__main__":
    main()
