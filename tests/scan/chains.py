#!/usr/bin/env python3
"""Tomura-QM scan chain tracer"""
import argparse
import os
import re
import sys

CHAINS = 9
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
OUTPUTS = {"QN", "Y", "GCLK", "H", "L"}


def read_netlist(path):
    """Return the instances as name -> (cell, pins) and the assigns as target -> source"""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins + " ")})
    return instances, assigns


def trace(instances, assigns):
    """Walk every chain back from its scan_out port to its scan_in port"""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, cell)

    chains = []
    problems = []
    seen = {}
    for chain in range(CHAINS):
        net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        flops = []
        inverters = 0
        while net != f"scan_in[{chain}]":
            if net not in drivers:
                problems.append(f"chain {chain}: net {net} has no driver and is not scan_in[{chain}]")
                break
            name, cell = drivers[net]
            pins = instances[name][1]
            if SCAN_FLOP.match(cell):
                if name in seen:
                    problems.append(f"chain {chain}: {name} is already on chain {seen[name]}")
                    break
                seen[name] = chain
                flops.append(name)
                net = pins.get("SI", "")
            elif BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                inverters += 1
                net = pins.get("A", "")
            else:
                problems.append(f"chain {chain}: net {net} is driven by {cell} {name}, not by a scan flop or buffer")
                break
        flops.reverse()
        chains.append((flops, (len(flops) + inverters) % 2))

    # Every scan flop must sit on exactly one chain
    off_chain = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell) and name not in seen)
    for name in off_chain[:5]:
        problems.append(f"scan flop {name} is on no chain")
    if len(off_chain) > 5:
        problems.append(f"{len(off_chain) - 5} more scan flops are on no chain")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--file", action="append", default=[], help="model file for the simulation file list")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"scan-check: FAIL, no netlist at {args.netlist}")
        return 1
    print(f"scan-check: reading {args.netlist}")
    instances, assigns = read_netlist(args.netlist)
    chains, problems = trace(instances, assigns)

    # Write the expected lengths and polarities for the testbench
    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "chains.svh"), "w") as header:
        lengths = ", ".join(str(len(flops)) for flops, _ in chains)
        inversions = ", ".join(str(inverted) for _, inverted in chains)
        header.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inversions}}};\n")
    with open(os.path.join(args.out_dir, "chains.txt"), "w") as listing:
        for chain, (flops, _) in enumerate(chains):
            listing.writelines(f"{chain} {position} {name}\n" for position, name in enumerate(flops))
    with open(os.path.join(args.out_dir, "files.f"), "w") as files:
        files.write(f"+incdir+{os.path.abspath(args.out_dir)}\n")
        files.writelines(f"{os.path.abspath(path)}\n" for path in args.file + [args.netlist])

    for chain, (flops, inverted) in enumerate(chains):
        print(f"scan-check: chain {chain} holds {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")
    for problem in problems:
        print(f"scan-check: {problem}")
    if problems:
        print(f"scan-check: FAIL, {len(problems)} problems in the chains' connections")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
