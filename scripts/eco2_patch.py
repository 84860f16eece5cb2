#!/usr/bin/env python3
"""Functional ECO 2 patch netlist.

Compares ECO 2's synthesized netlist with ECO 1's layout netlist register by register and writes a
Tcl file that the ECO stage sources: every register whose next state changed gets its data cone
from ECO 2's netlist, and every new register is built with its cone. Cells that only ECO 1's logic
read are left in place without loads.
"""

import argparse
import random
import re
import sys

import eco1_patch as common


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind of flop."""
    return name.split("$")[0]


# Tie cells are constants, and a register keeps its random values when synthesis changes the
# suffix of its name
common.OUTPUT_PINS.update({"H", "L"})
cell_leaf_of = common.leaf_of


def leaf_of(net, instances, inputs, drivers):
    if net in drivers and drivers[net][1] in ("H", "L"):
        return ("const", "1" if drivers[net][1] == "H" else "0")
    leaf = cell_leaf_of(net, instances, inputs, drivers)
    if leaf is not None and leaf[0] == "cell":
        return ("cell", base_name(leaf[1]), leaf[2])
    return leaf


common.leaf_of = leaf_of


def is_output(pin):
    return pin.split("[")[0] in common.OUTPUT_PINS


def driver_map(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = (name, pin)
    return drivers


common.driver_map = driver_map


def parse_netlist(path):
    """The netlist's instances and inputs, with each bit of a bus pin as a pin of its own."""
    instances, inputs = common.parse_netlist(path)
    for name, (master, pins) in instances.items():
        for pin, net in list(pins.items()):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                del pins[pin]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
    return instances, inputs


def read_logic_names(instances):
    """Take every cell as logic that is not a register, a macro or a cell that the RTL names.

    The layout's buffers, hold cells and ECO 1's gates carry names of their own, and the RTL's
    explicit cells (synchronizers, reset bypasses, clock gates) keep their names in both netlists.
    """
    named = {name for name in instances if not cell_generated_name(name)}
    common.generated_name = lambda name: name not in named and not name.startswith("spare_g")


cell_generated_name = common.generated_name

# Leaves up to which two wide cones are compared for the same support
WIDE_LEAVES = 4096


class Structure:
    """Structural keys of nets: equal keys mean the same gates on the same leaves, buffers left out."""

    def __init__(self):
        self.ids = {}

    def key(self, net, instances, inputs, drivers, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_of(current, instances, inputs, drivers)
            if leaf is not None:
                memo[current] = self.ids.setdefault(("leaf",) + leaf, len(self.ids))
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = instances[name]
            operands = [pins[p] for p in sorted(pins) if not is_output(p)]
            waiting = [operand for operand in operands if operand not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if common.is_repeater(master):
                memo[current] = memo[pins["A"]]
            else:
                signature = (common.function_of(master), pin) + tuple(
                    (p, memo[pins[p]]) for p in sorted(pins) if not is_output(p))
                memo[current] = self.ids.setdefault(signature, len(self.ids))
            stack.pop()
        return memo[net]


class Patch(common.Patch):
    """ECO 1's cone copier, with registers matched by base name and nets taken only from the layout."""

    def __init__(self, instances, inputs, released, released_inputs, functions):
        self.instances = instances
        self.inputs = inputs
        self.released = released
        self.drivers = driver_map(instances)
        self.functions = functions
        seeds = {}

        # A quarter of the patterns hold each leaf at 1 with a chance of 31 in 32, and a quarter at 0
        # with that chance, so that long carries and wide compares are reached too
        quarter = common.PATTERNS // 4
        high_part = ((1 << quarter) - 1) << (2 * quarter)
        low_part = ((1 << quarter) - 1) << (3 * quarter)

        def seed_of(leaf):
            if leaf not in seeds:
                stream = random.Random(repr(leaf))
                words = [stream.getrandbits(common.PATTERNS) for _ in range(6)]
                ones = words[1] | words[2] | words[3] | words[4] | words[5]
                zeros = words[1] & words[2] & words[3] & words[4] & words[5]
                seeds[leaf] = (words[0] & ~(high_part | low_part)) | (ones & high_part) | (zeros & low_part)
            return seeds[leaf]

        self.values = common.evaluate(list(self.drivers) + sorted(inputs), instances, inputs, self.drivers,
                                      functions, seed_of, common.MASK)
        self.released_inputs = released_inputs
        self.released_drivers = driver_map(released)
        self.released_values = common.evaluate(list(self.released_drivers) + sorted(released_inputs), released,
                                               released_inputs, self.released_drivers, functions, seed_of,
                                               common.MASK)
        self.released_nets = {}
        for net, value in self.released_values.items():
            if net not in self.released_drivers:
                continue
            if common.generated_name(self.released_drivers[net][0]) and self.balanced(value):
                self.released_nets.setdefault(value, (net, 0))
                self.released_nets.setdefault(value ^ common.MASK, (net, 1))
        # structural keys of the layout's nets from ECO 1's netlist
        self.structure = Structure()
        self.released_memo = {}
        self.patched_memo = {}
        self.released_structure = {}
        for net in sorted(self.released_drivers):
            if common.generated_name(self.released_drivers[net][0]):
                key = self.structure.key(net, released, released_inputs, self.released_drivers, self.released_memo)
                self.released_structure.setdefault(key, net)
        self.structural = 0
        self.unproved = 0
        self.released_by_base = {base_name(name): name for name, (master, _) in released.items()
                                 if common.is_register(master)}
        self.new_registers = {name for name, (master, _) in instances.items()
                              if common.is_register(master) and base_name(name) not in self.released_by_base}
        self.matched = 0
        self.inverted = {}
        self.boundary = {}
        self.tokens = {}
        self.gates = []
        self.net_count = 0

    def source(self, net):
        """Token of the ECO net that carries net's value: a layout net of the same structure first."""
        if net not in self.tokens and self.trace(net) is None:
            key = self.structure.key(net, self.instances, self.inputs, self.drivers, self.patched_memo)
            if key in self.released_structure:
                token = self.boundary_token("net", self.released_structure[key], "", 0)
                self.tokens[net] = token
                self.structural += 1
                return token
        return super().source(net)

    def proved_equal(self, net, released_net, parity):
        """Equal over every value of the leaves where both read the same few; where either reads
        more, equal on the random patterns alone, which the equivalence check of the result proves"""
        leaves = common.support(net, self.instances, self.inputs, self.drivers, common.PROOF_LEAVES)
        released_leaves = common.support(released_net, self.released, self.released_inputs, self.released_drivers,
                                         common.PROOF_LEAVES)
        if leaves is None or released_leaves is None:
            # both must at least read the same leaves
            wide = common.support(net, self.instances, self.inputs, self.drivers, WIDE_LEAVES)
            released_wide = common.support(released_net, self.released, self.released_inputs, self.released_drivers,
                                           WIDE_LEAVES)
            if wide is None or wide != released_wide:
                return False
            self.unproved += 1
            return True
        return super().proved_equal(net, released_net, parity)

    def trace(self, net, parity=0):
        """Follow buffers and inverters back to a register, a named cell, a port or a constant."""
        while True:
            if re.fullmatch(r"1'b[01]", net):
                return ("const", net[-1], "", parity)
            if net in self.inputs:
                return ("port", net, "", parity)
            if net not in self.drivers:
                sys.exit(f"eco2_patch: FAIL, net {net} has no driver")
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if pin in ("H", "L"):
                return ("const", "1" if pin == "H" else "0", "", parity)
            if not common.generated_name(name):
                if common.is_register(master):
                    if name in self.new_registers:
                        return ("cell", name, pin, parity)
                    return ("cell", self.released_by_base[base_name(name)], pin, parity)
                if name not in self.released:
                    sys.exit(f"eco2_patch: FAIL, {name} is neither released nor a register")
                return ("cell", name, pin, parity)
            if common.is_repeater(master):
                net = pins["A"]
            elif common.is_inverter(master):
                net = pins["A"]
                parity ^= 1
            else:
                return None


def sink_values(instances, inputs, values, outputs):
    """Values at every input pin of a named cell other than a register, and at the output ports."""
    sinks = {}
    for name, (master, pins) in instances.items():
        if common.generated_name(name) or common.is_register(master):
            continue
        for pin, net in pins.items():
            if not is_output(pin) and net in values:
                sinks[(name, pin)] = values[net]
    for port in outputs:
        # the scan outputs are tied low in the RTL and end the chains in the layout
        if port in values and not port.startswith("scan_out"):
            sinks[("port", port)] = values[port]
    return sinks


def output_ports(path):
    text = open(path).read()
    ports = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="ECO 2's synthesized netlist")
    parser.add_argument("released", help="ECO 1's layout netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the netlists and simulate both synthesized ones on the same patterns
    print(f"eco2_patch: reading {args.patched} and {args.released}")
    instances, inputs = parse_netlist(args.patched)
    released, released_inputs = parse_netlist(args.released)
    read_logic_names(instances)
    functions = common.cell_functions(args.lib_dir)
    print(f"eco2_patch: {len(functions)} cell functions; simulating both netlists on {common.PATTERNS} random patterns")
    patch = Patch(instances, inputs, released, released_inputs, functions)

    # Registers: new, gone and changed
    gone = sorted(name for base, name in patch.released_by_base.items()
                  if base not in {base_name(n) for n in instances} and not name.startswith("spare_g"))
    changed = []
    for name, (master, pins) in sorted(instances.items()):
        if not common.is_register(master) or name in patch.new_registers:
            continue
        target = patch.released_by_base[base_name(name)]
        released_pins = released[target][1]
        differ = sorted(pin for pin, net in pins.items()
                        if not is_output(pin) and pin != "CLK"
                        and patch.values.get(net) != patch.released_values.get(released_pins.get(pin)))
        if differ == ["D"] and re.fullmatch(r"DFFHQNx\d_ASAP7_75t_\w+", master):
            changed.append((name, target))
        elif differ:
            sys.exit(f"eco2_patch: FAIL, pins {differ} of {name} ({master}) changed")
    # Random patterns seldom reach the carries of a wide count, so every bit of a vector with one
    # changed bit takes its new cone; the equivalence check proves the result
    vectors = {re.sub(r"\[\d+\]$", "", base_name(name)) for name, _ in changed}
    seen = len(changed)
    for name, (master, pins) in sorted(instances.items()):
        if (common.is_register(master) and name not in patch.new_registers
                and re.sub(r"\[\d+\]$", "", base_name(name)) in vectors and name not in dict(changed)):
            changed.append((name, patch.released_by_base[base_name(name)]))
    changed.sort()
    print(f"eco2_patch: {seen} registers differ on the patterns, {len(changed) - seen} more bits of their vectors")
    print(f"eco2_patch: {len(patch.new_registers)} new registers, {len(changed)} registers with a new next state, "
          f"{len(gone)} registers left without loads")
    for name in sorted(patch.new_registers):
        print(f"eco2_patch: new {name}")
    for name, target in changed:
        print(f"eco2_patch: changed {target}")
    for name in gone:
        print(f"eco2_patch: unloaded {name}")

    # Stop on any change that does not end at a register: memory and clock gate pins, output ports
    outputs = output_ports(args.patched)
    patched_sinks = sink_values(instances, inputs, patch.values, outputs)
    released_sinks = sink_values(released, released_inputs, patch.released_values, outputs)
    moved = sorted(key for key in patched_sinks if key in released_sinks and patched_sinks[key] != released_sinks[key])
    missing = sorted(set(patched_sinks) - set(released_sinks))
    if moved or missing:
        sys.exit(f"eco2_patch: FAIL, sinks other than registers changed: {(moved + missing)[:8]}")

    # Copy the cones of the new and the changed registers
    flops = []
    for name in sorted(patch.new_registers):
        master, pins = instances[name]
        if not re.fullmatch(r"DFFHQNx\d_ASAP7_75t_\w+", master):
            sys.exit(f"eco2_patch: FAIL, new register {name} is a {master}")
        flops.append((name, master, patch.source(pins["D"])))
    rewire = [(target, patch.source(instances[name][1]["D"])) for name, target in changed]
    gates = [(name.replace("eco1_g", "eco2_g", 1), master, pins) for name, master, pins in patch.gates]
    print(f"eco2_patch: {len(gates)} gates in the cones, {patch.structural} nets taken from the layout's logic by "
          f"structure and {patch.matched} by value ({patch.unproved} of them on wide cones, left to the equivalence check), "
          f"{len(patch.boundary)} boundary signals")

    # Write the patch for the ECO stage
    with open(args.output, "w") as file:
        file.write("# Generated by scripts/eco2_patch.py from ECO 2's synthesized netlist and ECO 1's layout netlist\n")
        file.write("set eco2_boundary {\n")
        for (kind, name, pin), token in sorted(patch.boundary.items(), key=lambda item: int(item[1][1:])):
            file.write(f"    {{{token} {kind} {{{name}}} {{{pin}}}}}\n")
        file.write("}\nset eco2_flops {\n")
        for name, master, data in flops:
            file.write(f"    {{{{{name}}} {master} {data}}}\n")
        file.write("}\nset eco2_gates {\n")
        for name, master, pins in gates:
            file.write(f"    {{{name} {master} {{{' '.join(f'{pin} {net}' for pin, net in pins.items())}}}}}\n")
        file.write("}\nset eco2_rewire {\n")
        for target, net in rewire:
            file.write(f"    {{{{{target}}} {net}}}\n")
        file.write("}\nset eco2_unloaded {\n")
        for name in gone:
            file.write(f"    {{{name}}}\n")
        file.write("}\n")
    print(f"eco2_patch: wrote {args.output}: {len(flops)} flops, {len(gates)} gates, {len(rewire)} registers rewired")


if __name__ == "__main__":
    main()
