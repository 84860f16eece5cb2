#!/usr/bin/env python3
"""Tomura-QM scan check on a copy with one chain broken"""
import argparse
import os
import re
import sys

import chains

BROKEN_CHAIN = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("reference_dir", help="the tracer's output for the intact netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    # Pick the flop in the middle of the chain from the intact netlist's listing
    listing = os.path.join(args.reference_dir, "chains.txt")
    if not os.path.isfile(listing):
        print(f"scan-check: FAIL, no chain listing at {listing}")
        return 1
    with open(listing) as lines:
        flops = [line.split(None, 2)[2].strip() for line in lines if line.split()[0] == str(BROKEN_CHAIN)]
    victim = flops[len(flops) // 2]

    # Move its SI pin onto its own D net, as a stitch that took the wrong pin would
    with open(args.netlist) as netlist:
        text = netlist.read()
    start = re.search(rf"\s{re.escape(victim)}\s+\(", text).start()
    end = text.index(";", start)
    statement = text[start:end]
    data_net = re.search(r"\.D\((\\\S+ |[^()\s]+)\)", statement).group(1)
    damaged, count = re.subn(r"\.SI\((\\\S+ |[^()\s]+)\)", lambda match: f".SI({data_net})", statement)
    if count != 1:
        print(f"scan-check: FAIL, could not find the SI pin of {victim}")
        return 1
    os.makedirs(args.out_dir, exist_ok=True)
    broken = os.path.join(args.out_dir, "tomura_qm.v")
    with open(broken, "w") as netlist:
        netlist.write(text[:start] + damaged + text[end:])
    print(f"scan-check: broke chain {BROKEN_CHAIN} at flop {len(flops) // 2} of {len(flops)} ({victim}), SI now on {data_net}")

    # Require the tracer to see the break
    instances, assigns = chains.read_netlist(broken)
    _, problems = chains.trace(instances, assigns)
    for problem in problems:
        print(f"scan-check: broken copy: {problem}")
    if not any(problem.startswith(f"chain {BROKEN_CHAIN}:") for problem in problems):
        print(f"scan-check: FAIL, the tracer did not see the break in chain {BROKEN_CHAIN}")
        return 1

    # Simulate the broken copy against the intact netlist's chains
    with open(os.path.join(args.reference_dir, "files.f")) as reference:
        files = [line for line in reference if line.strip() != os.path.abspath(args.netlist)]
    with open(os.path.join(args.out_dir, "files.f"), "w") as listing_file:
        listing_file.writelines(files)
        listing_file.write(f"{os.path.abspath(broken)}\n+broken_chain={BROKEN_CHAIN}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
