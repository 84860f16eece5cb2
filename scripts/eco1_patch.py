#!/usr/bin/env python3
"""Functional ECO 1 patch netlist.

Reads the synthesized netlists of the released and the patched RTL and writes a Tcl file that
the ECO stage sources: the patched netlist's new registers with the cones that drive them, and
the select of the ring read data on 0x021A at the response registers' inputs.
"""

import argparse
import glob
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "rdata_out"}
STARVED_ADDRESS = 0x021A
DATA_BITS = 32
# Random patterns for finding released nets that may equal a patched one
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
# A released net stands in for a patched one only when both read the same leaves, at most this
# many, and agree on every combination of them
PROOF_LEAVES = 24


def cell_functions(lib_dir):
    """Map each combinational cell's base name and output pin to a Python expression of its inputs."""
    functions = {}
    for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            for pin, function in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(function_of(cell), pin)] = expression
    if not functions:
        sys.exit(f"eco1_patch: FAIL, no cell functions read from {lib_dir}")
    return functions


def parse_netlist(path):
    """Return (instances, input ports): instances map name to (master, {pin: net})."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco1_patch: FAIL, no module in {path}")
    body = module.group(2)
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net
        instances[name.lstrip("\\")] = (master, connections)
    if not instances:
        sys.exit(f"eco1_patch: FAIL, no instances read from {path}")
    return instances, inputs


def is_register(master):
    return re.match(r"(DFF|SDF|ASYNC|DHL|DLL|fake)", master) is not None


def is_repeater(master):
    return re.match(r"(BUFx|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INVx|CKINV)", master) is not None


def generated_name(name):
    return re.fullmatch(r"_\d+_", name) is not None


def function_of(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$", "", master)


def driver_map(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def leaf_of(net, instances, inputs, drivers):
    """Key of a net that logic reads as is (a constant, a port, a register or named cell), else None."""
    if re.fullmatch(r"1'b[01]", net):
        return ("const", net[-1])
    if net in inputs or net not in drivers:
        return ("port", net)
    name, pin = drivers[net]
    master, _ = instances[name]
    if not generated_name(name) or is_register(master):
        return ("cell", name, pin)
    return None


def evaluate(nets, instances, inputs, drivers, functions, leaf_value, mask, values=None):
    """Values of the given nets, each an integer of parallel patterns under mask."""
    values = {} if values is None else values
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = leaf_of(current, instances, inputs, drivers)
            if leaf is not None:
                if leaf[0] == "const":
                    values[current] = mask if leaf[1] == "1" else 0
                else:
                    values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = instances[name]
            waiting = [pins[p] for p in pins if p not in OUTPUT_PINS and pins[p] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            expression = functions.get((function_of(master), pin))
            if expression is None:
                sys.exit(f"eco1_patch: FAIL, no function for {master} pin {pin}")
            operands = {p: values[pins[p]] for p in pins if p not in OUTPUT_PINS}
            values[current] = eval(expression, {}, operands) & mask
            stack.pop()
    return values


def support(net, instances, inputs, drivers, limit):
    """The leaves that a net's logic reads, or None when there are more than limit."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = leaf_of(current, instances, inputs, drivers)
        if leaf is not None:
            if leaf[0] != "const":
                leaves.add(leaf)
                if len(leaves) > limit:
                    return None
            continue
        name, _ = drivers[current]
        _, pins = instances[name]
        stack.extend(pins[p] for p in pins if p not in OUTPUT_PINS)
    return leaves


def truth_tables(count):
    """The patterns of count variables over all their 2**count combinations."""
    width = 1 << count
    tables = []
    for index in range(count):
        run = 1 << index
        pattern = ((1 << run) - 1) << run
        length = 2 * run
        while length < width:
            pattern |= pattern << length
            length *= 2
        tables.append(pattern)
    return tables, (1 << width) - 1


class Patch:
    def __init__(self, instances, inputs, released, released_inputs, functions):
        self.instances = instances
        self.inputs = inputs
        self.released = released
        self.drivers = driver_map(instances)
        seeds = {}

        def seed_of(leaf):
            if leaf not in seeds:
                seeds[leaf] = random.Random(repr(leaf)).getrandbits(PATTERNS)
            return seeds[leaf]

        self.functions = functions
        self.values = evaluate(list(self.drivers) + sorted(inputs), instances, inputs, self.drivers, functions, seed_of, MASK)
        released_drivers = driver_map(released)
        self.released_inputs = released_inputs
        self.released_drivers = released_drivers
        released_values = evaluate(list(released_drivers) + sorted(released_inputs), released, released_inputs,
                                   released_drivers, functions, seed_of, MASK)
        # a released gate's output net with the same values, or the complement, stands in for a
        # patched net; only nets whose values are neither rare nor common are matched
        self.released_nets = {}
        for net, value in released_values.items():
            if net in released_drivers and generated_name(released_drivers[net][0]) and self.balanced(value):
                self.released_nets.setdefault(value, (net, 0))
                self.released_nets.setdefault(value ^ MASK, (net, 1))
        self.matched = 0
        self.inverted = {}
        self.boundary = {}
        self.tokens = {}
        self.gates = []
        self.net_count = 0

    @staticmethod
    def balanced(value):
        ones = bin(value).count("1")
        return PATTERNS // 32 <= ones <= PATTERNS - PATTERNS // 32

    def proved_equal(self, net, released_net, parity):
        """Whether a patched net equals a released one, or its complement, over every value of the
        registers, ports and named cells that both read; tried only where they read the same few"""
        leaves = support(net, self.instances, self.inputs, self.drivers, PROOF_LEAVES)
        released_leaves = support(released_net, self.released, self.released_inputs, self.released_drivers, PROOF_LEAVES)
        if leaves is None or leaves != released_leaves:
            return False
        tables, mask = truth_tables(len(leaves))
        table_of = dict(zip(sorted(leaves), tables))
        value = evaluate([net], self.instances, self.inputs, self.drivers, self.functions, table_of.get, mask)[net]
        released_value = evaluate([released_net], self.released, self.released_inputs, self.released_drivers,
                                  self.functions, table_of.get, mask)[released_net]
        return value == (released_value ^ mask if parity else released_value)

    def new_net(self):
        self.net_count += 1
        return f"n{self.net_count}"

    def boundary_token(self, kind, name, pin, parity):
        """Token of a released signal, through a new inverter where its complement is needed."""
        if parity:
            key = (kind, name, pin)
            if key not in self.inverted:
                self.inverted[key] = self.gate("INVx1_ASAP7_75t_R", A=self.boundary_token(kind, name, pin, 0))
            return self.inverted[key]
        key = (kind, name, pin)
        if key not in self.boundary:
            self.boundary[key] = f"b{len(self.boundary)}"
        return self.boundary[key]

    def trace(self, net, parity=0):
        """Follow buffers and inverters back to a named cell, a port or a constant."""
        while True:
            if re.fullmatch(r"1'b[01]", net):
                return ("const", net[-1], "", parity)
            if net in self.inputs:
                return ("port", net, "", parity)
            if net not in self.drivers:
                sys.exit(f"eco1_patch: FAIL, net {net} has no driver")
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if not generated_name(name):
                if name not in self.released and not name.startswith(("u_config.starved_cells", "u_enqueue.ptr_starved")):
                    sys.exit(f"eco1_patch: FAIL, {name} is neither released nor one of the new registers")
                return ("cell", name, pin, parity)
            if is_repeater(master):
                net = pins["A"]
            elif is_inverter(master):
                net = pins["A"]
                parity ^= 1
            else:
                return None

    def source(self, net):
        """Token of the ECO net that carries net's value, copying its driving gate if needed."""
        if net in self.tokens:
            return self.tokens[net]
        traced = self.trace(net)
        if traced is not None:
            token = self.boundary_token(*traced)
            self.tokens[net] = token
            return token
        value = self.values[net]
        if self.balanced(value) and value in self.released_nets:
            released_net, parity = self.released_nets[value]
            if self.proved_equal(net, released_net, parity):
                token = self.boundary_token("net", released_net, "", parity)
                self.tokens[net] = token
                self.matched += 1
                return token
        name, pin = self.drivers[net]
        master, pins = self.instances[name]
        token = self.new_net()
        self.tokens[net] = token
        connections = {}
        for gate_pin, gate_net in pins.items():
            connections[gate_pin] = token if gate_pin == pin else self.source(gate_net)
        self.gates.append((f"eco1_g{len(self.gates)}", master, connections))
        return token

    def gate(self, master, name=None, **connections):
        output = self.new_net()
        connections["Y"] = output
        self.gates.append((name or f"eco1_g{len(self.gates)}", master, connections))
        return output

    def gate_tree(self, master_by_width, terms):
        """Combine terms with the widest gate of master_by_width, level by level."""
        width = max(master_by_width)
        while len(terms) > 1:
            level = []
            for start in range(0, len(terms), width):
                group = terms[start:start + width]
                if len(group) == 1:
                    level.append(group[0])
                    continue
                master = master_by_width[len(group)]
                pins = dict(zip("ABCDE", group))
                level.append(self.gate(master, **pins))
            terms = level
        return terms[0]


def register_named(instances, pattern):
    found = [name for name in instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"eco1_patch: FAIL, {len(found)} registers match {pattern}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("released")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read both netlists
    print(f"eco1_patch: reading {args.patched}")
    instances, inputs = parse_netlist(args.patched)
    print(f"eco1_patch: reading {args.released}")
    released, released_inputs = parse_netlist(args.released)
    functions = cell_functions(args.lib_dir)
    print(f"eco1_patch: {len(functions)} cell functions; simulating both netlists on {PATTERNS} random patterns")
    patch = Patch(instances, inputs, released, released_inputs, functions)

    # Find the registers that only the patched netlist has
    new_registers = sorted(name for name, (master, _) in instances.items()
                           if is_register(master) and name not in released)
    gone = [name for name, (master, _) in released.items() if is_register(master) and name not in instances]
    if gone:
        sys.exit(f"eco1_patch: FAIL, registers of the released netlist missing from the patched one: {gone[:5]}")
    print(f"eco1_patch: {len(new_registers)} new registers")

    # Copy the cones that drive them, as far as released cells, ports and constants
    flops = []
    for name in new_registers:
        master, pins = instances[name]
        if not re.fullmatch(r"DFFHQNx\d_ASAP7_75t_\w+", master):
            sys.exit(f"eco1_patch: FAIL, new register {name} is a {master}")
        flops.append((name, master, patch.source(pins["D"])))
    cone_gates = len(patch.gates)
    print(f"eco1_patch: {cone_gates} gates in the new registers' cones, {patch.matched} nets taken from the released logic")

    # Select the count on a read of 0x021A at the response registers' inputs. Both designs give the
    # released response registers the same next state except on that read, where the released
    # logic loads data 0 and the address error, so the patch ORs the count into the data and turns
    # the status from the address error (2) to data (1).
    def output(pattern):
        return ("cell", register_named(instances, pattern), "QN", 0)

    def true_of(pattern):
        return patch.boundary_token(*output(pattern)[:3], 1)

    def complement_of(pattern):
        return patch.boundary_token(*output(pattern)[:3], 0)

    config = r"u_config\."
    high = []
    low = []
    for bit in range(16):
        pattern = config + rf"req_addr\[{bit}\]\$\S+"
        if STARVED_ADDRESS >> bit & 1:
            low.append(complement_of(pattern))
        else:
            high.append(complement_of(pattern))
    low.append(complement_of(config + r"req_valid\$\S+"))
    high.append(complement_of(config + r"req_write\$\S+"))
    high.append(complement_of(config + r"wait_queue\$\S+"))
    high.append(patch.gate("OR2x2_ASAP7_75t_R", A=complement_of(config + r"wait_counter\$\S+"),
                           B=complement_of(r"u_counters\.count_read_done\$\S+")))
    # the ring's active state, which lets a request load the response
    high.append(patch.boundary_token("cell", "u_ring_cdc.u_ring_reset_sync.g_bit[0].u_second", "QN", 0))
    for bit in range(3):
        high.append(complement_of(r"u_ring_cdc\.core_settle" + rf"\[{bit}\]\$\S+"))
    nors = {2: "NOR2x1_ASAP7_75t_R", 3: "NOR3x1_ASAP7_75t_R"}
    for start in range(0, len(low), 3):
        high.append(patch.gate(nors[len(low[start:start + 3])], **dict(zip("ABC", low[start:start + 3]))))
    early = patch.gate_tree({2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R",
                             5: "AND5x1_ASAP7_75t_R"}, high)
    # The core reset arrives late, so it joins the select last, and the select reaches the 34
    # response registers through four inverters
    select = patch.gate("AND2x2_ASAP7_75t_R", name="eco1_select", A=early, B=patch.boundary_token("cell", "u_core_reset.u_bypass", "Y", 0))
    select_n = [patch.gate("INVx2_ASAP7_75t_R", A=select) for _ in range(4)]

    rewire = []
    for bit in range(DATA_BITS):
        target = register_named(released, config + rf"core_rsp_data\[{bit}\]\$\S+")
        counted = patch.gate("NOR2x1_ASAP7_75t_R", A=select_n[bit * len(select_n) // DATA_BITS],
                             B=patch.boundary_token("cell", register_named(instances, config + rf"starved_cells\[{bit}\]\$\S+"), "QN", 0))
        loaded = patch.gate("OR2x2_ASAP7_75t_R", A=patch.boundary_token("dpin", target, "D", 0), B=counted)
        rewire.append((target, loaded))
    status_data = register_named(released, config + r"core_rsp_status\[0\]\$\S+")
    status_error = register_named(released, config + r"core_rsp_status\[1\]\$\S+")
    rewire.append((status_data, patch.gate("OR2x2_ASAP7_75t_R", A=patch.boundary_token("dpin", status_data, "D", 0), B=select)))
    rewire.append((status_error, patch.gate("AND2x2_ASAP7_75t_R", A=patch.boundary_token("dpin", status_error, "D", 0), B=select_n[-1])))
    print(f"eco1_patch: {len(patch.gates) - cone_gates} gates in the read-data select, {len(rewire)} response registers rewired")
    print(f"eco1_patch: {len(patch.boundary)} boundary signals")

    # Write the patch for the ECO stage
    with open(args.output, "w") as file:
        file.write(f"# Generated by scripts/eco1_patch.py from the patched and the released synthesized netlists\n")
        file.write("set eco1_boundary {\n")
        for (kind, name, pin), token in sorted(patch.boundary.items(), key=lambda item: int(item[1][1:])):
            file.write(f"    {{{token} {kind} {{{name}}} {{{pin}}}}}\n")
        file.write("}\nset eco1_flops {\n")
        for name, master, data in flops:
            file.write(f"    {{{{{name}}} {master} {data}}}\n")
        file.write("}\nset eco1_gates {\n")
        for name, master, pins in patch.gates:
            file.write(f"    {{{name} {master} {{{' '.join(f'{pin} {net}' for pin, net in pins.items())}}}}}\n")
        file.write("}\nset eco1_rewire {\n")
        for target, net in rewire:
            file.write(f"    {{{{{target}}} {net}}}\n")
        file.write("}\n")
    print(f"eco1_patch: wrote {args.output}: {len(flops)} flops, {len(patch.gates)} gates")


if __name__ == "__main__":
    main()
