#!/usr/bin/env python3
"""Tomura-QM worst arcs by port group"""
import argparse
import bisect
import re
import sys

GROUPS = ("enq_", "ptr_", "deq_", "cell_", "rel_", "drop_", "qstat_", "ring_in_", "ring_out_", "scan_")
CLOCKS = ("clk", "ring_clk")
RESETS = ("rst_n", "ring_rst_n")
INPUT_ARCS = ("setup_rising", "hold_rising")
OUTPUT_ARCS = ("rising_edge",)
CLOCK_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
DELAY_ARCS = ("rising_edge", "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokenize(text):
    # Drop comments and line continuations, keeping the line count
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        line += text.count("\n", position, match.start(match.lastindex))
        value = match.group(match.lastindex)
        kind = "string" if match.lastindex == 1 else "word" if match.lastindex == 3 else value
        tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    if text[position:].strip():
        raise LibertyError(f"unreadable text at line {line}")
    return tokens


def parse(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def expect(kind):
        nonlocal position
        if position >= len(tokens):
            raise LibertyError(f"file ends where '{kind}' was expected")
        token = tokens[position]
        if token[0] != kind and not (kind == "value" and token[0] in ("word", "string")):
            raise LibertyError(f"line {token[2]}: '{token[1]}' found where '{kind}' was expected")
        position += 1
        return token

    def body(group):
        nonlocal position
        while peek() not in ("}", None):
            name, line = expect("word")[1:]
            if peek() == ":":
                position += 1
                words = []
                while peek() not in (";", None):
                    words.append(tokens[position][1])
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(words)
                continue

            # Read the arguments of a group or complex attribute
            expect("(")
            arguments = []
            while peek() != ")":
                if peek() == ",":
                    position += 1
                    continue
                arguments.append(expect("value")[1])
            expect(")")
            if peek() == "{":
                position += 1
                child = Group(name, arguments, line)
                body(child)
                expect("}")
                group.children.append(child)
            else:
                if peek() == ";":
                    position += 1
                group.complex.setdefault(name, []).append(arguments)

    top = Group("file", [], 0)
    body(top)
    if position != len(tokens):
        raise LibertyError(f"line {tokens[position][2]}: unmatched '{tokens[position][1]}'")
    return top


def numbers(arguments, what):
    try:
        return [[float(value) for value in argument.split(",")] for argument in arguments]
    except ValueError:
        raise LibertyError(f"{what}: values that are not numbers")


class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where} {group.kind}({', '.join(group.names)}), line {group.line}"
        name = group.names[0] if group.names else ""
        if name == "scalar":
            self.variables = []
            indexes = []
        elif name in templates:
            template = templates[name]
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                              if key in template.attributes]
            indexes = [template.complex.get(f"index_{number}") for number in range(1, len(self.variables) + 1)]
        else:
            raise LibertyError(f"{self.where}: no template {name}")

        # Take the table's own indexes ahead of the template's
        self.indexes = []
        for number, index in enumerate(indexes, 1):
            index = group.complex.get(f"index_{number}", index)
            if not index:
                raise LibertyError(f"{self.where}: no index_{number}")
            values = numbers(index[0], self.where)[0]
            if any(low >= high for low, high in zip(values, values[1:])):
                raise LibertyError(f"{self.where}: index_{number} does not rise")
            self.indexes.append(values)
        if len(self.variables) > 2:
            raise LibertyError(f"{self.where}: more than two variables")

        # Check the values against the indexes
        if "values" not in group.complex:
            raise LibertyError(f"{self.where}: no values")
        rows = numbers(group.complex["values"][0], self.where)
        if len(self.indexes) < 2:
            rows = [[value] for row in rows for value in row]
        shape = ([len(index) for index in self.indexes] + [1, 1])[:2]
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            found = f"{len(rows)} x {max(len(row) for row in rows)}" if rows else "no"
            raise LibertyError(f"{self.where}: {found} values for indexes of {shape[0]} x {shape[1]}")
        self.rows = rows

    def at(self, point):
        positions = []
        for variable, index in zip(self.variables, self.indexes):
            if variable not in point:
                raise LibertyError(f"{self.where}: variable {variable} does not belong in this arc")
            positions.append(locate(index, point[variable], f"{self.where}, {variable}"))
        positions += [(0, 0, 0.0)] * (2 - len(positions))
        (low_1, high_1, weight_1), (low_2, high_2, weight_2) = positions
        rows = self.rows
        low = rows[low_1][low_2] + (rows[low_1][high_2] - rows[low_1][low_2]) * weight_2
        high = rows[high_1][low_2] + (rows[high_1][high_2] - rows[high_1][low_2]) * weight_2
        return low + (high - low) * weight_1


def locate(index, value, where):
    if not index[0] <= value <= index[-1]:
        raise LibertyError(f"{where}: {value:g} lies outside {index[0]:g} to {index[-1]:g}")
    if len(index) == 1:
        return 0, 0, 0.0
    high = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    return high - 1, high, (value - index[high - 1]) / (index[high] - index[high - 1])


def port_group(pin):
    base = pin.split("[")[0]
    if base in CLOCKS or base in RESETS:
        return base
    for prefix in GROUPS:
        if base.startswith(prefix):
            return prefix
    return None


def read_pins(cell):
    pins = []
    for child in cell.children:
        if child.kind == "pin":
            pins += [(name, child, child.attributes.get("direction")) for name in child.names]
        elif child.kind == "bus":
            for pin in child.find("pin"):
                direction = pin.attributes.get("direction", child.attributes.get("direction"))
                pins += [(name, pin, direction) for name in pin.names]
    return pins


def report(path, options):
    print(f"liberty_ports: reading {path}")
    try:
        top = parse(open(path).read())
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(str(error))
    libraries = top.find("library")
    cells = [cell for library in libraries for cell in library.find("cell")]
    if len(libraries) != 1 or len(cells) != 1:
        raise LibertyError(f"one library with one cell expected, found {len(libraries)} libraries "
                           f"and {len(cells)} cells")
    library, cell = libraries[0], cells[0]
    if library.attributes.get("time_unit") != '1ps' or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise LibertyError(f"time unit {library.attributes.get('time_unit')} and load unit "
                           f"{library.complex.get('capacitive_load_unit')}, 1ps and 1 fF expected")

    # Check the template variables
    templates = {template.names[0]: template for template in library.find("lu_table_template")}
    constraint = {"related_pin_transition": options.clock_slew, "constrained_pin_transition": options.input_slew}
    delay = {"input_net_transition": options.clock_slew, "total_output_net_capacitance": options.load}
    problems = []
    for name, template in templates.items():
        for key, variable in sorted(template.attributes.items()):
            if key.startswith("variable_") and variable not in constraint and variable not in delay:
                problems.append(f"template {name}, line {template.line}: unknown variable {variable}")

    # Evaluate every arc of every pin
    rows = {}
    clock_lines = []
    for name, pin, direction in read_pins(cell):
        group = port_group(name)
        if group is None:
            problems.append(f"pin {name} belongs to no port group")
            continue
        if direction not in ("input", "output"):
            problems.append(f"pin {name} has direction {direction}")
            continue
        special = group in CLOCKS or group in RESETS
        allowed = INPUT_ARCS if direction == "input" else OUTPUT_ARCS
        if special:
            allowed = INPUT_ARCS + CLOCK_ARCS
        found = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "").strip('"') or name
            if kind not in allowed:
                problems.append(f"pin {name}: timing type {kind} is not handled")
                continue
            for table in timing.children:
                try:
                    lookup = Table(table, templates, f"pin {name} {kind}")
                    if table.kind not in TABLES:
                        continue
                    value = lookup.at(delay if kind in DELAY_ARCS else constraint)
                except LibertyError as error:
                    problems.append(str(error))
                    value = None
                found.setdefault((kind, clock), []).append((value, table.kind))

        # Hold each pin to the arcs its role needs
        if special:
            if found:
                for (kind, clock), values in sorted(found.items()):
                    figures = ", ".join(f"{table} " + ("FAIL" if value is None else f"{value:.2f}")
                                        for value, table in values)
                    clock_lines.append(f"{name:12} {clock:10} {kind:20} {figures}")
            else:
                clock_lines.append(f"{name:12} {'':10} {'no arcs':20}")
            continue
        clocks = sorted({clock for _, clock in found})
        if not clocks and name in options.constant:
            clock_lines.append(f"{name:12} {'':10} {'none, held constant':20}")
            continue
        if not clocks:
            problems.append(f"{direction} {name} has no {' or '.join(allowed)} arcs")
            rows.setdefault((direction, group, "none"), {"pins": 0})["pins"] += 1
            continue
        for clock in clocks:
            row = rows.setdefault((direction, group, clock), {"pins": 0})
            row["pins"] += 1
            for kind in allowed:
                values = [value for value, _ in found.get((kind, clock), [])]
                if not values:
                    problems.append(f"{direction} {name} has no {kind} arc to {clock}")
                if not values or None in values:
                    row[kind] = "FAIL"
                elif row.get(kind) != "FAIL" and (kind not in row or max(values) > row[kind][0]):
                    row[kind] = (max(values), name)

    # Print the tables
    print(f"{path}: cell {cell.names[0]}, times in ps at input slew {options.input_slew:g} ps, "
          f"clock slew {options.clock_slew:g} ps, load {options.load:g} fF")
    print()

    def cell_text(row, kind):
        if kind not in row:
            return f"{'no arcs':>10}  {'':24}"
        if row[kind] == "FAIL":
            return f"{'FAIL':>10}  {'':24}"
        return f"{row[kind][0]:>10.2f}  {row[kind][1]:24}"

    print(f"{'Inputs':10} {'clock':10} {'pins':>5} {'setup':>10}  {'worst pin':24}{'hold':>10}  worst pin")
    for (direction, group, clock), row in sorted(rows.items()):
        if direction == "input":
            print(f"{group:10} {clock:10} {row['pins']:>5} {cell_text(row, 'setup_rising')}"
                  f"{cell_text(row, 'hold_rising').rstrip()}")
    print()
    print(f"{'Outputs':10} {'clock':10} {'pins':>5} {'clk-to-out':>10}  worst pin")
    for (direction, group, clock), row in sorted(rows.items()):
        if direction == "output":
            print(f"{group:10} {clock:10} {row['pins']:>5} {cell_text(row, 'rising_edge').rstrip()}")
    print()
    print(f"{'Clock, reset, constant':12} {'related':10} {'arc':20} values")
    for line in clock_lines:
        print(line.rstrip())
    print()
    for problem in problems:
        print(f"liberty_ports: FAIL, {path}: {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+", help="Liberty view of the block")
    parser.add_argument("--input-slew", type=float, default=10.0, help="data pin transition, ps")
    parser.add_argument("--clock-slew", type=float, default=10.0, help="clock pin transition, ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    parser.add_argument("--constant", nargs="*", default=[], help="inputs that the view's mode holds constant")
    options = parser.parse_args()

    failed = []
    for path in options.liberty:
        try:
            problems = report(path, options)
        except LibertyError as error:
            problems = [error]
            print(f"liberty_ports: FAIL, {path}: {error}")
        if problems:
            failed.append(path)
    if failed:
        print(f"liberty_ports: FAIL, {len(failed)} of {len(options.liberty)} files")
        return 1
    print(f"liberty_ports: PASS, {len(options.liberty)} of {len(options.liberty)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
