#!/usr/bin/env python3
"""Tomura-QM faster speed grade: report of one timing round at 1,000 ps"""
import argparse
import csv
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
KINDS = ("added", "resized", "threshold", "moved", "rewired", "removed")
FIGURES = (r"setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps at SS; hold WNS (-?[\d.]+) ps func, (-?[\d.]+) ps shift at FF; "
           r"memory pins' hold (-?[\d.]+) ps at FF")
STAGES = ("Before", "After setup repair", "After hold repair", "After")
CUMULATIVE = (r"^Cumulative: (\d+) cells added, (\d+) moved, (\d+) removed from the base layout; "
              r"share ([\d.]+)% of (\d+) placed cells \(base (\d+)\); stop at ([\d.]+)%$")
SUPPLY = r"^Supply wiring \(after round \d+\): (\d+) shapes below the frozen layers, equal to the base layout$"
CAUSES = r"^Causes \((before|after) round \d+\): failing setup ends at SS\n.*\n((?:  \S+ .*\n)+)"


def fail(message):
    raise SystemExit(f"grade_report: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the round's layout session")
    parser.add_argument("changes", help="changes.csv of the round")
    parser.add_argument("--round", required=True)
    parser.add_argument("--slvt", help="placement report of the round's result, for the SLVT share")
    parser.add_argument("--budget", type=float, default=3.0, help="added and moved cells of all rounds, percent")
    options = parser.parse_args()

    log = open(options.log).read()
    figures = {}
    for stage in STAGES:
        match = re.search(rf"^{stage}: {FIGURES}$", log, re.M)
        if not match:
            fail(f"no '{stage}:' line in the round's log")
        figures[stage] = [float(value) for value in match.groups()]
    cumulative = re.search(CUMULATIVE, log, re.M)
    if not cumulative:
        fail("no Cumulative line in the round's log")
    supply = re.search(SUPPLY, log, re.M)
    if not supply:
        fail("no supply wiring line after the round in its log")
    causes = {when: text for when, text in re.findall(CAUSES, log, re.M)}
    if set(causes) != {"before", "after"}:
        fail("no cause table before and after the round in its log")
    slvt = None
    if options.slvt:
        match = re.search(r"^SLVT share: ([\d.]+)% \((\d+) of (\d+) cells", open(options.slvt).read(), re.M)
        if not match:
            fail("no SLVT share line in the placement report")
        slvt = match.groups()

    rows = list(csv.DictReader(open(options.changes)))
    if rows and set(rows[0]) != {"instance", "change", "before", "after"}:
        fail("unexpected columns in the list of changes")
    counts = {kind: 0 for kind in KINDS}
    for row in rows:
        if row["change"] not in counts:
            fail(f"unknown change {row['change']} for {row['instance']}")
        counts[row["change"]] += 1

    problems = []
    flops = [row["instance"] for row in rows if row["change"] == "added" and FLOP.match(row["after"])]
    if flops:
        problems.append(f"{len(flops)} registers added ({', '.join(flops[:3])})")
    macros = [row["instance"] for row in rows if row["before"].startswith("fake") or row["after"].startswith("fake")]
    if macros:
        problems.append(f"macros touched ({', '.join(macros[:3])})")
    if counts["removed"] or int(cumulative.group(3)):
        problems.append("cells removed")
    share = float(cumulative.group(4))
    if share >= options.budget:
        problems.append(f"cumulative share {share:.2f}% reaches the budget of {options.budget}%")
    if slvt and float(slvt[0]) > 28.0:
        problems.append(f"SLVT share {slvt[0]}% over 28%")

    print(f"Speed grade round {options.round}, at 1,000 ps (layout extraction; setup at SS, hold at FF)")
    print()
    print(f"{'':22}{'setup WNS':>11}{'setup TNS':>12}{'hold func':>11}{'hold shift':>12}{'memory hold':>13}")
    for stage in STAGES:
        wns, tns, hold, shift, memory = figures[stage]
        print(f"{stage.lower():22}{wns:>8.1f} ps{tns:>9.1f} ps{hold:>8.1f} ps{shift:>9.1f} ps{memory:>10.1f} ps")
    print()
    print("Changes in this round: " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS))
    print(f"All rounds from the base layout: {cumulative.group(1)} added, {cumulative.group(2)} moved, "
          f"{share:.2f}% of {cumulative.group(5)} placed cells (budget {options.budget:.0f}%, rounds stop at "
          f"{cumulative.group(7)}%)")
    print(f"Supply wiring below M8: {supply.group(1)} shapes, equal to the base layout")
    if slvt:
        print(f"SLVT share after the round: {slvt[0]}% ({slvt[1]} of {slvt[2]} cells, taps aside; at most 28%)")
    for when in ("before", "after"):
        print()
        print(f"Failing setup ends by cause, {when} the round:")
        print(causes[when].rstrip())
    print()
    print("Every instance that the round touched: instance, change, cell before, cell after")
    for row in sorted(rows, key=lambda row: (row["change"], row["instance"])):
        print(f"{row['instance']} {row['change']} {row['before'] or '-'} {row['after'] or '-'}")
    for problem in problems:
        print(f"grade_report: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
