#!/usr/bin/env python3
"""Tomura-QM targets that sign-off does not measure"""
import argparse
import re
import sys

# Targets of the specification
UTILIZATION_PCT = 52.0
SLVT_MAX_PCT = 28.0

SIZING_LINE = (r"^Sized utilization: ([\d.]+)% \(cells [\d.]+ um2, macros [\d.]+ um2, "
               r"core ([\d.]+) x [\d.]+ um, site ([\d.]+) um\)$")


def read_pending(path):
    rows = {}
    try:
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    except FileNotFoundError:
        pass
    return rows


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"check_targets: FAIL, no {what} line in the report")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="placement report of scripts/report_place.tcl")
    parser.add_argument("--sizing", required=True, help="sizing record of flow/floorplan.tcl")
    parser.add_argument("--clock-report", help="report of scripts/clock_report.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    text = open(options.report).read()
    pending = read_pending(options.pending)
    utilization = find(r"^Utilization: ([\d.]+)%", text, "utilization")
    slvt = find(r"^SLVT share: ([\d.]+)%", text, "SLVT share")

    # The core width is rounded up to whole sites, so the sized figure lies below the target by less than one column
    sizing = re.search(SIZING_LINE, open(options.sizing).read(), re.M)
    if not sizing:
        raise SystemExit("check_targets: FAIL, no sized utilization line in the sizing record")
    sized, core_width, site_width = (float(value) for value in sizing.groups())
    column = UTILIZATION_PCT * site_width / core_width
    sized_met = UTILIZATION_PCT - column - 1e-4 <= sized <= UTILIZATION_PCT + 1e-4

    # Compare each figure with its target
    results = [
        ("utilization", sized_met,
         f"sized utilization {sized:.3f}% (target {UTILIZATION_PCT:.0f}%, at most {column:.3f} points below "
         f"for one site column)"),
        ("slvt_share", slvt <= SLVT_MAX_PCT, f"SLVT share {slvt:.1f}% (at most {SLVT_MAX_PCT:.0f}%)"),
    ]
    print(f"check_targets: layout utilization {utilization:.1f}%, {utilization - sized:+.1f} points over the "
          f"sized figure from placement, clock trees and repair")
    failures = 0
    for key, met, message in results:
        if met:
            print(f"check_targets: ok    {message}")
        elif key in pending:
            print(f"check_targets: open  {message}; pending: {pending[key]}")
        else:
            print(f"check_targets: FAIL  {message}")
            failures += 1

    # Print the clock figures at the port registers
    if options.clock_report:
        clock_text = open(options.clock_report).read()
        rows = re.findall(r"^(\S+)\s+(SS|TT|FF)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$",
                          clock_text, re.M)
        if not rows:
            print("check_targets: FAIL  no clock rows in the clock report")
            failures += 1
        for clock, corner, count, low, mean, high, skew, off in rows:
            print(f"check_targets: clock {clock} at {corner}: insertion {low} to {high} ps over {count} port "
                  f"registers, skew {skew} ps, latest {off} ps off the mean")

    print(f"check_targets: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
