#!/usr/bin/env python3
"""Tomura-QM timing rounds: added and moved cells of all rounds together, counted from the base layout.

Counts as sign-off's frozen check does: every component of the DEF but fillers, taps and macros is a
placed cell; a cell is added if the base has no instance of its name, and moved if the base has it
at another place or orientation. The share is (added + moved) over the placed cells of the layout
that is judged. Exits 1 when the share reaches the stop share, when a base cell is gone, or when a
DEF can't be read in full.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*)$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED = re.compile(r"\+\s+UNPLACED")


def fail(message):
    print(f"eco_share: FAIL, {message}")
    raise SystemExit(1)


def counted(master):
    """A cell that sign-off counts as placed: not a filler, a tap or a macro"""
    if "_ASAP7_75t_" not in master:
        return False
    return not (master.startswith("FILLER") or master.startswith("TAPCELL"))


def read_components(path):
    """Return {name: (master, x, y, orient)} of the DEF's COMPONENTS section"""
    components = {}
    declared = None
    inside = False
    statement = ""
    try:
        source = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    with source:
        for line in source:
            stripped = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                inside = False
                break
            statement = f"{statement} {stripped}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{path}: unreadable component line '{statement[:80]}'")
            name, master, rest = match.groups()
            place = PLACED.search(rest)
            if place:
                components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
            elif UNPLACED.search(rest) or not rest.strip(" ;"):
                components[name] = (master, None, None, None)
            else:
                fail(f"{path}: unreadable placement of {name}: '{rest[:60]}'")
            statement = ""
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if inside:
        fail(f"{path}: COMPONENTS section has no end")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, the section declares {declared}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("layout", help="DEF of the layout to count")
    parser.add_argument("--stop", type=float, default=0.03, help="share at which the count fails")
    parser.add_argument("--list", help="file that gets every added and moved cell")
    options = parser.parse_args()

    base = read_components(options.base)
    layout = read_components(options.layout)
    base_cells = {name: value for name, value in base.items() if counted(value[0])}
    cells = {name: value for name, value in layout.items() if counted(value[0])}
    if not base_cells or not cells:
        fail("no placed cells in a layout")

    added = sorted(name for name in cells if name not in base)
    moved = sorted(name for name, value in cells.items()
                   if name in base_cells and value[1:] != base_cells[name][1:])
    removed = sorted(name for name in base_cells if name not in cells)
    unplaced = sorted(name for name, value in cells.items() if value[1] is None)
    share = (len(added) + len(moved)) / len(cells)

    if options.list:
        with open(options.list, "w") as out:
            out.write("instance,change,master\n")
            for name in added:
                out.write(f"{name},added,{cells[name][0]}\n")
            for name in moved:
                out.write(f"{name},moved,{cells[name][0]}\n")

    print(f"Cumulative: {len(added)} cells added, {len(moved)} moved, {len(removed)} removed from the base layout; "
          f"share {100 * share:.2f}% of {len(cells)} placed cells (base {len(base_cells)}); stop at {100 * options.stop:.2f}%")
    problems = []
    if removed:
        problems.append(f"{len(removed)} base cells removed ({', '.join(removed[:3])})")
    if unplaced:
        problems.append(f"{len(unplaced)} cells unplaced ({', '.join(unplaced[:3])})")
    if share >= options.stop:
        problems.append(f"share {100 * share:.2f}% reaches the stop at {100 * options.stop:.2f}%")
    if problems:
        fail("; ".join(problems))
    print("eco_share: PASS")


if __name__ == "__main__":
    main()
