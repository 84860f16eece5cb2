#!/usr/bin/env python3
"""Tomura-QM stepping round report"""
import argparse
import csv
import json
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
KINDS = ("added", "resized", "threshold", "moved", "rewired", "removed")


def fail(message):
    raise SystemExit(f"eco_report: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the round's layout session")
    parser.add_argument("changes", help="changes.csv of the round")
    parser.add_argument("--round", default="1")
    parser.add_argument("--signoff", help="report.json of the stepping's sign-off run")
    parser.add_argument("--run", default="", help="name of the sign-off run, for the heading")
    parser.add_argument("--max-share", type=float, default=3.0, help="added and moved cells, percent of placed")
    options = parser.parse_args()

    # Read the round's figures from its log
    log = open(options.log).read()
    before = re.search(r"^Before: setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps, (\d+) cells$", log, re.M)
    after = re.search(r"^After: setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps$", log, re.M)
    share = re.search(r"^ECO round \d+: (\d+) cells added or moved, ([\d.]+)% of (\d+)$", log, re.M)
    if not (before and after and share):
        fail("no Before, After or share line in the round's log")
    placed = int(before.group(4))

    # Sort the touched instances by change
    rows = list(csv.DictReader(open(options.changes)))
    if rows and set(rows[0]) != {"instance", "change", "before", "after"}:
        fail("unexpected columns in the list of changes")
    counts = {kind: 0 for kind in KINDS}
    for row in rows:
        if row["change"] not in counts:
            fail(f"unknown change {row['change']} for {row['instance']}")
        counts[row["change"]] += 1

    # Hold the round to its rules
    problems = []
    flops = [row["instance"] for row in rows if row["change"] == "added" and FLOP.match(row["after"])]
    if flops:
        problems.append(f"{len(flops)} registers added ({', '.join(flops[:3])})")
    macros = [row["instance"] for row in rows if row["before"].startswith("fake") or row["after"].startswith("fake")]
    if macros:
        problems.append(f"macros touched ({', '.join(macros[:3])})")
    if counts["removed"]:
        problems.append(f"{counts['removed']} cells removed")
    touched = counts["added"] + counts["moved"]
    if touched != int(share.group(1)):
        problems.append(f"the log counts {share.group(1)} cells added or moved, the list {touched}")
    if 100.0 * touched / placed > options.max_share:
        problems.append(f"{touched} cells added or moved, over {options.max_share}% of {placed}")

    # Take the sign-off figures at the stepping's period, when given
    signoff = None
    if options.signoff:
        report = json.load(open(options.signoff))
        figures = report.get("figures", {})
        try:
            signoff = (1000 * figures["setup_slack_ns"], 1000 * figures["hold_slack_ns"], report["verdict"])
        except KeyError as missing:
            fail(f"no {missing} in the sign-off report")

    # Write the report
    print(f"Stepping round {options.round}, on the routed base database, at 1,111 ps")
    print()
    print(f"{'':32}{'setup WNS':>12}{'setup TNS':>12}{'hold WNS':>12}")
    print(f"{'before, layout extraction':32}{float(before.group(1)):>9.1f} ps{float(before.group(2)):>9.1f} ps"
          f"{float(before.group(3)):>9.1f} ps")
    print(f"{'after, layout extraction':32}{float(after.group(1)):>9.1f} ps{float(after.group(2)):>9.1f} ps"
          f"{float(after.group(3)):>9.1f} ps")
    if signoff:
        print(f"{'after, sign-off ' + options.run:32}{signoff[0]:>9.1f} ps{'':>12}{signoff[1]:>9.1f} ps")
        print(f"Sign-off verdict: {signoff[2]}")
    print("Setup is the worst over SS and FF (the slow corner binds), hold the worst over both corners.")
    print()
    print("Changes: " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS))
    print(f"Added or moved: {touched} of {placed} placed cells ({100.0 * touched / placed:.2f}%)")
    print()
    print(f"{'instance':60} {'change':10} {'before':28} after")
    for row in sorted(rows, key=lambda row: (row["change"], row["instance"])):
        print(f"{row['instance']:60} {row['change']:10} {row['before']:28} {row['after']}")
    for problem in problems:
        print(f"eco_report: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
