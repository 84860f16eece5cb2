#!/usr/bin/env python3
"""Tomura-QM functional ECO 1 report"""
import argparse
import csv
import os
import re
import sys

KINDS = ("added", "resized", "threshold", "moved", "rewired", "removed")
NEW_FLOPS = 33
CHAIN_GROWTH = 32
RING_CHAIN = 8


def fail(message):
    print(f"eco1_report: FAIL, {message}")
    raise SystemExit(1)


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no {what} line in the stage's log")
    return match


def read_csv(path, columns):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rows = [row for row in csv.DictReader(line for line in open(path) if not line.startswith("#"))]
    if rows and set(rows[0]) != set(columns):
        fail(f"unexpected columns in {path}")
    return rows


def role(name):
    if name.startswith("spare_g"):
        return "spare"
    if name.startswith("eco1_") or name.startswith(("u_config.starved_cells", "u_enqueue.ptr_starved")):
        return "change"
    return "repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the ECO stage")
    parser.add_argument("layout", help="the stage's folder: changes.csv, rerouted.txt, spares.csv, clock_arrival.csv")
    parser.add_argument("share", help="output of eco_share.py for the ECO's layout against the stepping's")
    options = parser.parse_args()

    # Read the stage's figures
    print("eco1_report: reading the stage's log")
    log = open(options.log).read()
    before = find(r"^Before: .*$", log, "Before").group(0)
    after = find(r"^After: .*$", log, "After").group(0)
    paths = {}
    for mode in ("func", "shift"):
        match = find(rf"^New paths \({mode}\): setup (-?[\d.]+) ps, hold (-?[\d.]+) ps at their (\d+) ends$", log,
                     f"new paths ({mode})")
        paths[mode] = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
    chains_before = [int(n) for n in find(r"^Chains before: ([\d ]+)$", log, "chains before").group(1).split()]
    chains_after = [int(n) for n in find(r"^Chains after: ([\d ]+) \(", log, "chains after").group(1).split()]
    spares_line = find(r"^Spares: (\d+) groups of (\d+) cells and a tie cell, (\d+) cells$", log, "spares")
    share_text = open(options.share).read()
    share = re.search(r"^Cumulative: (\d+) cells added, (\d+) moved, (\d+) removed .*share ([\d.]+)% of (\d+) placed cells",
                      share_text, re.M)
    if not share:
        fail("no Cumulative line in the share count")

    # Sort the touched instances by change and role
    print("eco1_report: reading the lists of changes, nets, spares and clock arrivals")
    rows = read_csv(os.path.join(options.layout, "changes.csv"), ("instance", "change", "before", "after"))
    counts = {kind: 0 for kind in KINDS}
    roles = {}
    for row in rows:
        if row["change"] not in counts:
            fail(f"unknown change {row['change']} for {row['instance']}")
        counts[row["change"]] += 1
        if row["change"] == "added":
            roles[role(row["instance"])] = roles.get(role(row["instance"]), 0) + 1
    rerouted_path = os.path.join(options.layout, "rerouted.txt")
    if not os.path.exists(rerouted_path):
        fail(f"{rerouted_path} is missing")
    rerouted = [line.strip() for line in open(rerouted_path) if line.strip()]
    spares = read_csv(os.path.join(options.layout, "spares.csv"), ("instance", "cell", "x_um", "y_um", "orientation"))
    arrivals = read_csv(os.path.join(options.layout, "clock_arrival.csv"),
                        ("flop", "leaf", "corner", "arrival_ps", "launch_ps", "capture_ps"))

    # Hold the change to its rules
    problems = []
    if counts["removed"] or int(share.group(3)):
        problems.append(f"{counts['removed']} start cells removed")
    if counts["moved"] or int(share.group(2)):
        problems.append(f"{max(counts['moved'], int(share.group(2)))} start cells moved")
    if counts["resized"]:
        problems.append(f"{counts['resized']} start cells resized")
    flops = [row for row in rows if row["change"] == "added" and row["after"].startswith("SDFH")]
    if len(flops) != NEW_FLOPS:
        problems.append(f"{len(flops)} scan flops added, {NEW_FLOPS} expected")
    for mode, (setup, hold, ends) in paths.items():
        if setup <= 0 or hold <= 0:
            problems.append(f"new paths in mode {mode}: setup {setup} ps, hold {hold} ps")
    if len(chains_before) != len(chains_after):
        problems.append("chain counts differ before and after")
    elif max(chains_after) - max(chains_before) > CHAIN_GROWTH:
        problems.append(f"the longest chain grows by {max(chains_after) - max(chains_before)} flops")
    elif chains_after[RING_CHAIN] != chains_before[RING_CHAIN]:
        problems.append("the ring clock's chain changed")
    if float(share.group(4)) >= 3.0:
        problems.append(f"share {share.group(4)}% reaches 3%")
    if len(spares) != int(spares_line.group(3)):
        problems.append(f"{len(spares)} spares listed, the stage placed {spares_line.group(3)}")
    if not rerouted:
        problems.append("no rerouted net listed")
    if len(arrivals) != 2 * NEW_FLOPS:
        problems.append(f"{len(arrivals)} clock arrivals listed, {2 * NEW_FLOPS} expected")

    # Write the report
    print("Functional ECO 1 on the stepping's routed layout")
    print(before)
    print(after)
    for mode, (setup, hold, ends) in paths.items():
        print(f"New paths ({mode}): setup {setup:.1f} ps, hold {hold:.1f} ps at their {ends} ends")
    print("Changes from the start: " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS))
    print("Added cells: " + ", ".join(f"{roles.get(name, 0)} {name}" for name in ("change", "repair", "spare")))
    print(f"Spares: {spares_line.group(1)} groups, {len(spares)} cells with their tie cells")
    print(f"Share: {share.group(1)} added and {share.group(2)} moved of {share.group(5)} placed cells, "
          f"{share.group(4)}% (limit 3%)")
    print("Chains: " + " ".join(f"{a}" + (f" (+{a - b})" if a != b else "") for a, b in zip(chains_after, chains_before)))
    print(f"Rerouted nets: {len(rerouted)}")
    offsets = []
    for row in arrivals:
        for key in ("launch_ps", "capture_ps"):
            if row[key]:
                offsets.append(float(row["arrival_ps"]) - float(row[key]))
    if offsets:
        print(f"Clock arrival of the new flops against their launch and capture flops: {min(offsets):.1f} to "
              f"{max(offsets):.1f} ps")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
    else:
        print("eco1_report: PASS")
    print()
    print("Instances")
    print("instance,change,before,after")
    for row in sorted(rows, key=lambda row: (KINDS.index(row["change"]), row["instance"])):
        print(f"{row['instance']},{row['change']},{row['before']},{row['after']}")
    print()
    print("Clock arrivals of the new flops (ps)")
    print("flop,leaf,corner,arrival,launch,capture")
    for row in arrivals:
        print(",".join(row[key] for key in ("flop", "leaf", "corner", "arrival_ps", "launch_ps", "capture_ps")))
    print()
    print("Rerouted nets")
    for net in sorted(rerouted):
        print(net)
    if problems:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
