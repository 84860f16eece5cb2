#!/usr/bin/env python3
"""Tomura-QM floorplan and scan check on a placed DEF."""
import csv
import glob
import os
import re
import sys

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
EDGE_PORTS = re.compile(r"^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\])$")

# Orientations of the plan, in DEF names: R0 is N, R180 is S, MX is FS and MY is FN
ORIENTATIONS = {
    ("fakeram7_2048x39", "0"): "S",
    ("fakeram7_2048x39", "1"): "FS",
    ("fakeram7_2048x39", "2"): "S",
    ("fakeram7_2048x39", "3"): "FS",
    ("fakeram_256x128", "0"): "FN",
    ("fakeram_256x128", "1"): "N",
    ("fakeram_256x128", "2"): "FN",
    ("fakeram_256x128", "3"): "N",
    ("fakeram_256x64", "cache"): "N",
    ("fakeregfile_64x64", "0"): "N",
    ("fakeregfile_64x64", "1"): "N",
}

# Repair buffers and taps may raise utilization above the floorplan's aim
UTILIZATION_TOLERANCE = 0.04


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(platform):
    sizes, blocks = {}, set()
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
    return sizes, blocks


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["die"] = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + 270))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", entry)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "place": (float(place.group(1)), float(place.group(2)), place.group(3)) if place else None,
            "halo": [float(v) for v in halo.groups()] if halo else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2),
            "place": (float(place.group(1)), float(place.group(2))) if place else None,
            "layer": layer.group(1) if layer else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def through_buffers(net, end, loads, outputs, design):
    """Search from a net through repair buffers and inverters for the net that reaches an SI pin or the port."""
    queue, seen = [net], {net}
    while queue:
        current = queue.pop(0)
        if current == end or any(pin == "SI" for _, pin in loads.get(current, [])):
            return current
        for instance, pin in loads.get(current, []):
            if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", design["components"].get(instance, {}).get("master", "")):
                following = outputs.get(instance)
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return net


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok   " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1


def main():
    def_path = sys.argv[1]
    settings = read_settings(os.path.join(FLOW, "settings.tcl"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes, blocks = read_lef_sizes(platform)
    design = read_def(def_path)
    units = design["units"]
    check = Check()
    print(f"check_floorplan: reading {def_path}")

    # Utilization as cell and macro area over the core
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"])]
    macros = {name: c for name, c in design["components"].items() if c["master"] in blocks}
    for name, component in macros.items():
        x, y, _ = component["place"]
        width, height = sizes[component["master"]]
        core[0], core[1] = min(core[0], x), min(core[1], y)
        core[2], core[3] = max(core[2], x + width * units), max(core[3], y + height * units)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())
    utilization = area / core_area
    target = float(settings["target_utilization"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")

    # Halos and rows kept clear around each memory
    halo = float(settings["macro_halo"]) * units
    check.expect(len(macros) == 11, f"{len(macros)} memories placed, 11 planned")
    for name, component in sorted(macros.items()):
        check.expect(component["halo"] is not None and min(component["halo"]) >= halo, f"halo on {name}")
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x - halo + 1, y - halo + 1, x + width * units + halo - 1, y + height * units + halo - 1)
        clear = not any(r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1] for r in design["rows"])
        check.expect(clear, f"no rows within the halo of {name}")

    # Memories inside the die, on the manufacturing grid and apart from each other
    die = design["die"]
    grid = 0.001 * units
    boxes = {}
    for name, component in sorted(macros.items()):
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width * units, y + height * units)
        inside = die[0] <= x and die[1] <= y and boxes[name][2] <= die[2] and boxes[name][3] <= die[3]
        check.expect(inside, f"{name} lies inside the die")
        check.expect(x % grid == 0 and y % grid == 0, f"{name} is on the manufacturing grid")
    names = sorted(boxes)
    for first, a_name in enumerate(names):
        for b_name in names[first + 1:]:
            a_box, b_box = boxes[a_name], boxes[b_name]
            apart = a_box[2] <= b_box[0] or b_box[2] <= a_box[0] or a_box[3] <= b_box[1] or b_box[3] <= a_box[1]
            check.expect(apart, f"{a_name} and {b_name} do not overlap")

    # Orientations of the plan
    for name, component in sorted(macros.items()):
        index = re.search(r"\[(\d)\\?\]", name.replace("\\[", "["))
        key = (component["master"], "cache" if "u_flow_cache" in name else index.group(1) if index else "")
        expected = ORIENTATIONS.get(key)
        check.expect(expected == component["place"][2], f"{name} is {component['place'][2]}, planned {expected}")

    # Wide interfaces on the south edge in file order, only clock, reset and scan elsewhere
    south = [row["pin"] for row in csv.DictReader(open(os.path.join(FLOW, "south_pins.csv")))]
    die_bottom, die_top = design["die"][1], design["die"][3]
    for pin, data in sorted(design["pins"].items()):
        if data["place"] is None:
            check.expect(False, f"port {pin} is placed")
            continue
        on_south = data["place"][1] - die_bottom < 0.5 * units
        if pin in south:
            continue
        check.expect(EDGE_PORTS.match(pin) is not None and not on_south, f"port {pin} is clock, reset or scan, off the south edge")
    placed_south = [pin for pin in south if pin in design["pins"] and design["pins"][pin]["place"]
                    and design["pins"][pin]["place"][1] - die_bottom < 0.5 * units]
    check.expect(len(placed_south) == len(south), f"{len(placed_south)} of {len(south)} interface pins on the south edge")
    xs = [design["pins"][pin]["place"][0] for pin in placed_south]
    check.expect(xs == sorted(xs), "south pins run west to east in the order of south_pins.csv")

    # Scan chains: from each scan_in through SI and QN to its scan_out
    loads = {}
    drivers = {}
    outputs = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
            if pin == "QN":
                drivers[instance] = net
            if pin == "Y":
                outputs[instance] = net
    chains = int(settings["clk_chains"]) + int(settings["ring_chains"])
    for chain in range(chains):
        start = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        end = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        net, length, seen = start, 0, set()
        last = None
        while net is not None and net != end and net not in seen:
            seen.add(net)
            net = through_buffers(net, end, loads, outputs, design)
            nexts = [instance for instance, pin in loads.get(net, []) if pin == "SI"]
            if len(nexts) != 1:
                net = None
                break
            last = nexts[0]
            length += 1
            net = drivers.get(last)
            if net is not None:
                net = through_buffers(net, end, loads, outputs, design)
        stitched = net is not None and net == end and length > 0
        ends_on_scan = last is not None and design["components"][last.replace("\\", "")
                                                                 if last not in design["components"] else last]["master"].startswith("SDFH")
        check.expect(stitched and ends_on_scan, f"chain {chain} runs from scan_in[{chain}] through {length} scan flops to scan_out[{chain}]")

    # Signal layers up to M7, supply above
    top = settings["signal_layers"].split("-")[-1]
    check.expect(top == "M7" and settings["top_signal_layer"] == "M7", f"signal layers end at {top}")
    high = [pin for pin, data in design["pins"].items() if data["layer"] in ("M8", "M9", "Pad")]
    check.expect(not high, "no signal pin above M7")
    for script in ("global_place.tcl", "detail_place.tcl"):
        text = open(os.path.join(FLOW, script)).read()
        check.expect("set_routing_layers -signal $signal_layers" in text, f"{script} sets the signal layers")

    print(f"check_floorplan: {check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
