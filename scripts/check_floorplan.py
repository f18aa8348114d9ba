#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.005
REPAIR_ALLOWANCE = 0.08
ASPECT_TOLERANCE = 0.05
TOP_LAYER = 6
SUPPLY_LAYER = "M6"
CHAINS = 8
BUFFER_DEPTH = 24

# pin sides of each level, by port name pattern
SIDES = {
    "dfe_tile": {
        "west": [r"carry_in", r"nbr_in\[\d+\]"],
        "east": [r"carry_out", r"nbr_out\[\d+\]"],
        "south": [r"smp_data\[\d+\]", r"smp_valid", r"coef_(ffe|c|amp)\[\d+\]", r"rel_shift\[\d+\]",
                  r"corr_(ffe|c|amp)\[\d+\]", r"corr_valid", r"dec_data\[\d+\]", r"dec_valid",
                  r"clk_dsp", r"rst_n", r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
        "north": [r"cap_data\[\d+\]", r"cap_valid"],
    },
}
FACING = {"dfe_tile": [("carry_in", "carry_out"), ("nbr_in", "nbr_out")]}
# the 1.0 GHz grade's tile has the tile's ports and sides
SIDES["dfe_tile_1ghz"] = SIDES["dfe_tile"]
FACING["dfe_tile_1ghz"] = FACING["dfe_tile"]
PASSING = ("BUF", "INV", "HB")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", match.group(2)))
            if not size:
                raise InputError(f"{path}: cell {match.group(1)} has no size")
            width, height = float(size.group(1)), float(size.group(2))
            cells[match.group(1)] = (width * height, pins, width, height)
    if not cells:
        raise InputError("no cells in the LEF files")
    return cells


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise InputError(f"the DEF has no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not die or not rows:
        raise InputError(f"{path} is no placed DEF (units, die area or rows missing)")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "scale": scale}

    components = {}
    for words in section(text, "COMPONENTS"):
        if words[0] != "-":
            raise InputError(f"{path}: unreadable component {' '.join(words[:4])}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        components[unescape(words[1])] = {"master": words[2], "place": place}
    design["components"] = components

    row_boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        width = int(count_x) * max(int(step_x), 1) / scale
        row_boxes.append((x, y, x + width, y))
    design["rows"] = row_boxes

    pins = {}
    for words in section(text, "PINS"):
        name = unescape(words[1])
        ports = [{"shapes": [], "place": None}]
        for index, word in enumerate(words):
            if word == "PORT" and (ports[-1]["shapes"] or ports[-1]["place"]):
                ports.append({"shapes": [], "place": None})
            elif word == "LAYER":
                ports[-1]["shapes"].append((words[index + 1], [int(words[index + k]) / scale for k in (3, 4, 7, 8)]))
            elif word in ("PLACED", "FIXED"):
                ports[-1]["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        shapes = []
        for port in ports:
            if port["place"] is None or not port["shapes"]:
                raise InputError(f"{path}: pin {name} is not placed")
            px, py = port["place"]
            shapes += [(layer, (px + box[0], py + box[1], px + box[2], py + box[3])) for layer, box in port["shapes"]]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        way = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        pins[name] = {"use": use, "direction": way, "shapes": shapes}
    design["pins"] = pins

    nets = {}
    for words in section(text, "NETS"):
        if words[0] != "-":
            raise InputError(f"{path}: unreadable net {' '.join(words[:4])}")
        name = unescape(words[1])
        members = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = members
    design["nets"] = nets
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+) ", text))
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise InputError(f"unknown layer {layer}")
    return int(match.group(1))


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check_outline(checks, design):
    xl, yl, xh, yh = design["die"]
    aspect = (yh - yl) / (xh - xl)
    checks.expect(abs(aspect - 1) <= ASPECT_TOLERANCE, "outline",
                  f"die {xh - xl:.2f} x {yh - yl:.2f} um, height over width {aspect:.3f}")

    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"])]
    row_height = (core[3] - core[1]) / max(len(design["rows"]) - 1, 1)
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core, core_area


def check_utilization(checks, design, record, cells, core_area):
    checks.expect(abs(record["utilization_target"] - UTILIZATION) < 1e-6, "utilization setting",
                  f"the floorplan aims at {100 * record['utilization_target']:.1f}%")
    sized = (record["netlist_area_um2"] + record["scan_area_um2"]) / record["core_area_um2"]
    checks.expect(abs(sized - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at sizing",
                  f"netlist with scan flops {100 * sized:.2f}% of the core")
    checks.expect(abs(core_area - record["core_area_um2"]) < 0.01 * core_area, "core",
                  f"rows cover {core_area:.1f} um2, the floorplan recorded {record['core_area_um2']:.1f}")
    area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in cells:
            raise InputError(f"cell {component['master']} of {name} is in no LEF")
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += cells[component["master"]][0]
    placed = area / core_area
    checks.expect(UTILIZATION <= placed <= UTILIZATION + REPAIR_ALLOWANCE, "utilization placed",
                  f"cells and taps {100 * placed:.2f}% of the core")


def check_keepouts(checks, design, record, cells, core):
    margin = record["core_margin_um"]
    xl, yl, xh, yh = design["die"]
    site = 0.06
    ok = (core[0] - xl >= margin - site and core[1] - yl >= margin - site
          and xh - core[2] >= margin - site and yh - core[3] >= margin - site)
    checks.expect(ok, "core margin", f"rows keep {margin:.2f} um from every die edge")
    outside = []
    unplaced = []
    for name, component in design["components"].items():
        if component["place"] is None:
            unplaced.append(name)
            continue
        x, y = component["place"]
        width, height = cells[component["master"]][2:]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside.append(name)
    checks.expect(not unplaced, "placed", f"{len(unplaced)} cells unplaced {unplaced[:3]}")
    checks.expect(not outside, "keep-out", f"{len(outside)} cells outside the core {outside[:3]}")


def pin_box(pin):
    boxes = [box for _, box in pin["shapes"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def edge_of(box, die):
    xl, yl, xh, yh = die
    near = 1e-3
    if abs(box[0] - xl) < near:
        return "west"
    if abs(box[2] - xh) < near:
        return "east"
    if abs(box[1] - yl) < near:
        return "south"
    if abs(box[3] - yh) < near:
        return "north"
    return "inside"


def check_pins(checks, design, level):
    sides = SIDES.get(level)
    if sides is None:
        raise InputError(f"no pin sides are known for level {level}")
    misplaced = []
    unlisted = []
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        wanted = [side for side, patterns in sides.items()
                  if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if not wanted:
            unlisted.append(name)
            continue
        edge = edge_of(pin_box(pin), design["die"])
        if edge != wanted[0]:
            misplaced.append(f"{name} on {edge}, not {wanted[0]}")
    checks.expect(not unlisted, "pins listed", f"{len(unlisted)} ports without a side {unlisted[:3]}")
    checks.expect(not misplaced, "pin sides", f"{len(signals) - len(misplaced)} of {len(signals)} on their "
                  f"edge {misplaced[:3]}")

    for west, east in FACING.get(level, []):
        pairs = []
        for name in signals:
            if name == west or name.startswith(west + "["):
                partner = east + name[len(west):]
                if partner not in signals:
                    pairs.append(f"{partner} missing")
                    continue
                left = pin_box(signals[name])
                right = pin_box(signals[partner])
                if abs((left[1] + left[3]) - (right[1] + right[3])) > 2e-3:
                    pairs.append(f"{name} at {(left[1] + left[3]) / 2:.3f}, {partner} at {(right[1] + right[3]) / 2:.3f}")
        checks.expect(not pairs, f"{west} facing {east}", f"same heights {pairs[:3]}")


def check_layers(checks, design, record, settings):
    found = {name: (low, high) for name, low, high in
             re.findall(r"^set (signal_layers|clock_layers) (M\d+)-(M\d+)", settings, re.M)}
    if set(found) != {"signal_layers", "clock_layers"}:
        raise InputError("the settings name no signal and clock layers")
    for name, (low, high) in found.items():
        checks.expect(layer_number(high) <= TOP_LAYER and record[name] == f"{low}-{high}", f"{name}",
                      f"{low} to {high} in the settings, {record[name]} in the floorplan")
    pin_layers = {layer for pin in design["pins"].values() for layer, _ in pin["shapes"]}
    routed = design["routed_layers"] | pin_layers
    top = max(layer_number(layer) for layer in routed)
    checks.expect(top <= TOP_LAYER, "routing layers", f"wires and pins on {', '.join(sorted(routed))}")
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    checks.expect({pin["use"] for pin in supplies.values()} == {"POWER", "GROUND"}
                  and supply_layers == {SUPPLY_LAYER}, "power pins",
                  f"{', '.join(sorted(supplies))} on {', '.join(sorted(supply_layers)) or 'nothing'}")


def check_scan(checks, design, cells):
    components = design["components"]
    pin_net = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        return cells[components[instance]["master"]][1].get(pin, "INPUT")

    plain = [name for name, component in components.items() if component["master"].startswith("DFF")]
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    checks.expect(not plain and flops, "scan flops", f"{len(flops)} scan flops, {len(plain)} plain {plain[:3]}")

    def next_links(net, out_pin):
        # the SI pins and the scan output that a net reaches through buffers and inverters; the
        # repairs may have put the link behind the flop's whole fanout tree
        found = []
        frontier = [net]
        seen = set()
        for _ in range(BUFFER_DEPTH):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in design["nets"].get(current, []):
                    if instance == "PIN":
                        if pin == out_pin:
                            found.append(("end", pin))
                        continue
                    if pin == "SI" and instance in flops:
                        found.append(("flop", instance))
                    elif components[instance]["master"].startswith(PASSING) and direction(instance, pin) == "INPUT":
                        output = [p for p, d in cells[components[instance]["master"]][1].items() if d == "OUTPUT"]
                        following += [pin_net[(instance, p)] for p in output if (instance, p) in pin_net]
            frontier = following
        return found

    lengths = []
    chained = set()
    broken = []
    for chain in range(CHAINS):
        start = [net for net, members in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in members]
        if not start:
            broken.append(f"scan_in[{chain}] drives nothing")
            continue
        net = start[0]
        length = 0
        while True:
            links = next_links(net, f"scan_out[{chain}]")
            if len(links) != 1:
                broken.append(f"chain {chain} forks or ends after {length} flops ({len(links)} ways)")
                break
            kind, name = links[0]
            if kind == "end":
                break
            if name in chained:
                broken.append(f"chain {chain} meets {name} again")
                break
            chained.add(name)
            length += 1
            net = pin_net.get((name, "QN"))
            if net is None:
                broken.append(f"{name} drives nothing")
                break
        lengths.append(length)
    checks.expect(not broken, "scan chains", f"{len(lengths)} chains of {lengths} {broken[:3]}")
    checks.expect(chained == flops, "scan coverage", f"{len(chained)} of {len(flops)} scan flops in a chain")
    if lengths:
        checks.expect(max(lengths) - min(lengths) <= 1, "chain balance", f"{min(lengths)} to {max(lengths)} flops")

    # scan enable: every SE pin reaches the scan_en port through buffers and pairs of inverters
    driver = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if (instance == "PIN" and pin in design["pins"] and design["pins"][pin].get("direction") == "INPUT") \
                    or (instance != "PIN" and direction(instance, pin) == "OUTPUT"):
                driver[net] = (instance, pin)
    loose = []
    for flop in flops:
        net = pin_net.get((flop, "SE"))
        inversions = 0
        for _ in range(BUFFER_DEPTH):
            instance, pin = driver.get(net, (None, None))
            if instance == "PIN" or instance is None:
                break
            master = components[instance]["master"]
            if not master.startswith(PASSING):
                break
            inversions += master.startswith("INV")
            net = pin_net.get((instance, "A"))
        if driver.get(net) != ("PIN", "scan_en") or inversions % 2:
            loose.append(flop)
    tree = [net for net, member in driver.items() if member == ("PIN", "scan_en")]
    fanout = len(design["nets"][tree[0]]) - 1 if tree else 0
    checks.expect(not loose and 0 < fanout <= 64, "scan enable tree",
                  f"{len(flops) - len(loose)} of {len(flops)} SE pins behind buffers, {fanout} loads on the port "
                  f"{loose[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="the floorplan stage's figures (JSON)")
    parser.add_argument("--settings", required=True, help="the flow's shared settings (Tcl)")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        try:
            record = json.loads(read_text(arguments.record))
        except json.JSONDecodeError as error:
            raise InputError(f"{arguments.record}: {error}")
        for key in ("utilization_target", "netlist_area_um2", "scan_area_um2", "core_area_um2",
                    "core_margin_um", "signal_layers", "clock_layers"):
            if key not in record:
                raise InputError(f"{arguments.record} has no {key}")
        settings = read_text(arguments.settings)
        cells = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        checks = Checks()
        core, core_area = check_outline(checks, design)
        check_utilization(checks, design, record, cells, core_area)
        check_keepouts(checks, design, record, cells, core)
        check_pins(checks, design, arguments.level)
        check_layers(checks, design, record, settings)
        check_scan(checks, design, cells)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 2
    print(f"{'FAIL' if checks.failed else 'PASS'} floorplan of {arguments.level}: {checks.failed} checks failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
