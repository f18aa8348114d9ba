#!/usr/bin/env python3
"""Breaks a level's sign-off power figure down by part, by cell class and by module."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01

FAMILIES = [
    ("scan flop", r"SDF[HL]"),
    ("flop or latch", r"DFF\w*|DHL|DLL"),
    ("clock gate", r"ICG"),
    ("buffer", r"BUF|HB[1-4]"),
    ("inverter", r"INV|CKINVDC"),
    ("tie", r"TIEHI|TIELO"),
    ("physical", r"FILLER\w*|DECAP|TAPCELL\w*"),
    ("logic", r"AND[2-5]|NAND[2-5]|OR[2-5]|NOR[2-5]|XOR2|XNOR2|MAJI?|FA|HA|A2O1A1I|A2O1A1O1I|O2A1O1I"
              r"|AOI?[0-9]+|OAI?[0-9]+"),
]
CELL_NAME = re.compile(r"([A-Z][A-Z0-9_]*?)(?:x[0-9a-z]+)?(?:DC)?_ASAP7_75t_(?:L|R|SL)")

CLASSES = [
    "scan flops",
    "other flops and latches",
    "SRAM clock gates",
    "other clock gates",
    "SRAM branch clock buffers, ungated",
    "SRAM branch clock buffers, gated",
    "other clock tree buffers and inverters",
    "hold buffers",
    "other buffers",
    "inverters",
    "logic",
    "tie cells",
    "spare cells",
    "fill, decap and tap cells",
]
HOLD_NAME = re.compile(r"hold\d+$")
PIN_START = re.compile(r"\s*,?\s*\.(\w+)\s*\(")
SPARE_NAME = re.compile(r"spare_")


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")


def family(cell):
    match = CELL_NAME.fullmatch(cell)
    if not match:
        return None
    for name, pattern in FAMILIES:
        if re.fullmatch(pattern, match.group(1)):
            return name
    return None


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
        try:
            power = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
        except ValueError:
            raise Failure(f"{path} line {number}: a power that is not a number: {line!r}")
        if not all(math.isfinite(value) and value >= 0 for value in power.values()):
            raise Failure(f"{path} line {number}: a negative or infinite power: {line!r}")
        parts = power["internal_w"] + power["switching_w"] + power["leakage_w"]
        if abs(parts - power["total_w"]) > 1e-9 + 1e-6 * power["total_w"]:
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to total_w")
        name = fields[index["instance"]]
        if not name or name in rows:
            raise Failure(f"{path} line {number}: instance {name!r} is empty or repeated")
        rows[name] = {"cell": fields[index["cell"]], **power}
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def connections(text, statement):
    """Pin to nets of one instance's port list, with escaped names kept whole."""
    pins = {}
    position = 0
    while True:
        match = PIN_START.match(text, position)
        if not match:
            break
        depth, cursor, start = 1, match.end(), match.end()
        while depth:
            if cursor >= len(text):
                raise Failure(f"unbalanced port list in {statement[:80]!r}")
            character = text[cursor]
            if character == "\\":
                while cursor < len(text) and not text[cursor].isspace():
                    cursor += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            cursor += 1
        nets = [net.strip().lstrip("\\") for net in text[start:cursor - 1].strip().strip("{}").split(",")]
        pins[match.group(1)] = [net for net in nets if net]
        position = cursor
    if text[position:].strip():
        raise Failure(f"unread port list in {statement[:80]!r}")
    return pins


def read_netlist(path):
    """Instances of the layout's flat netlist, with their cells and pin nets."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise Failure(f"{path}: no module")
    instances = {}
    alias = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|supply0|supply1)\b", statement):
            continue
        match = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$", statement)
        if match:
            alias[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: unread statement {statement[:80]!r}")
        name = match.group(2).lstrip("\\")
        if name in instances:
            raise Failure(f"{path}: instance {name} appears twice")
        instances[name] = {"cell": match.group(1), "pins": connections(match.group(3), statement)}
    if not instances:
        raise Failure(f"{path}: no instances")

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    loads = defaultdict(list)
    for name, instance in instances.items():
        for pin, nets in instance["pins"].items():
            instance["pins"][pin] = [resolve(net) for net in nets]
            for net in instance["pins"][pin]:
                loads[net].append((name, pin))
    return instances, loads


def clock_network(instances, loads, clock_ports, memory_pins):
    """Buffers, inverters and gates on the clock nets, each with the clock pins it drives."""
    network = {}
    frontier = list(clock_ports)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            kind = family(instances[name]["cell"])
            output = None
            if kind in ("buffer", "inverter") and pin == "A":
                output = "Y"
            elif kind == "clock gate" and pin == "CLK":
                output = "GCLK"
            if output is None:
                continue
            nets = instances[name]["pins"].get(output)
            if not nets or len(nets) != 1:
                raise Failure(f"clock cell {name} has no single {output} net")
            network[name] = {"kind": kind, "output": nets[0]}
            if nets[0] not in seen:
                seen.add(nets[0])
                frontier.append(nets[0])

    sinks = {}

    def reached(name):
        if name in sinks:
            return sinks[name]
        sinks[name] = set()
        found = set()
        for load, pin in loads.get(network[name]["output"], []):
            if load == name:
                continue
            if load in network:
                found |= reached(load)
            else:
                found.add((load, pin))
        sinks[name] = found
        return found

    for name in network:
        reached(name)
        driven = sinks[name]
        # spare flops serve no function, so a branch that clocks them too still serves the SRAMs alone
        served = {sink for sink in driven if not SPARE_NAME.match(sink[0])}
        network[name]["memory_only"] = bool(served) and served <= memory_pins
        network[name]["spares"] = {sink[0] for sink in driven - served}

    # cells behind an SRAM gate run only when it opens
    for name in network:
        network[name].setdefault("gated", False)
    behind = [name for name, clock in network.items() if clock["kind"] == "clock gate" and clock["memory_only"]]
    while behind:
        name = behind.pop()
        for load, pin in loads.get(network[name]["output"], []):
            if load in network and load != name and not network[load]["gated"]:
                network[load]["gated"] = True
                behind.append(load)
    return network


def read_liberty_clock_energy(paths, cells):
    """Each memory cell's clock pin and its mean energy per clock edge in joules."""
    found = {}
    for path in paths:
        text = read_text(path)
        voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)', text)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            if match.group(1) not in cells:
                continue
            if not voltage or not capacitance:
                raise Failure(f"{path}: no voltage_unit or capacitive_load_unit")
            volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
            farads = float(capacitance.group(1)) * {"pf": 1e-12, "ff": 1e-15}.get(capacitance.group(2).lower(), math.nan)
            if math.isnan(farads):
                raise Failure(f"{path}: capacitive_load_unit in {capacitance.group(2)}")
            body = group_body(text, match.end() - 1, path)
            pins = [(pin, group_body(body, pin_match.end() - 1, path))
                    for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)
                    for pin in [pin_match.group(1)]]
            clocks = [(pin, pin_body) for pin, pin_body in pins if re.search(r"\bclock\s*:\s*true", pin_body)]
            if len(clocks) != 1:
                raise Failure(f"{path}: {match.group(1)} has {len(clocks)} clock pins")
            pin, pin_body = clocks[0]
            energies = []
            for kind in ("rise_power", "fall_power"):
                tables = re.findall(kind + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)', pin_body, re.S)
                if len(tables) != 1 or re.search(r"\bwhen\s*:", pin_body):
                    raise Failure(f"{path}: {match.group(1)}/{pin} needs one unconditional {kind} table")
                values = {float(value) for value in re.findall(r"[-\d.eE+]+", tables[0].replace("\\", " "))}
                if len(values) != 1:
                    raise Failure(f"{path}: {match.group(1)}/{pin} {kind} depends on slew, so no single energy an edge")
                energies.append(values.pop())
            found[match.group(1)] = (pin, sum(energies) / 2 * volts * volts * farads, energies)
    missing = sorted(set(cells) - set(found))
    if missing:
        raise Failure(f"no Liberty view beside the power report defines {', '.join(missing)}")
    return found


def group_body(text, brace, path):
    depth = 0
    for cursor in range(brace, len(text)):
        if text[cursor] == "{":
            depth += 1
        elif text[cursor] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:cursor]
    raise Failure(f"{path}: unbalanced braces")


def read_activity(path, pins):
    wanted = set(pins)
    found = {}
    for line in read_text(path).splitlines():
        match = re.match(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}$', line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name in wanted:
            found[name] = float(match.group(2))
    missing = sorted(wanted - set(found))
    if missing:
        raise Failure(f"{path} has no activity for {', '.join(missing[:3])}")
    return found


def module_of(name):
    if "." not in name:
        return "names without a module"
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def table(title, rows, total_label, total):
    print()
    print(title)
    width = max(len(label) for label, *_ in rows + [(total_label,)])
    print(f"  {'':{width}s}  {'cells':>7s}  {'mW':>8s}")
    for label, count, milliwatts in rows:
        print(f"  {label:{width}s}  {count:7d}  {milliwatts:8.3f}")
    print(f"  {total_label:{width}s}  {'':7s}  {total:8.3f}")


def breakdown(arguments):
    level = arguments.level
    report_dir = Path(arguments.report_dir or f"build/signoff/{level}")
    config_path = Path(arguments.config or f"signoff/{level}.toml")

    config = read_toml(config_path)
    limits = read_toml(config["include"]) if "include" in config else {}
    assumed = dict((limits.get("power") or {}).get("macro_mw") or {})
    assumed.update((config.get("power") or {}).get("macro_mw") or {})
    if not assumed:
        raise Failure(f"{config_path} and its limits give no power.macro_mw")
    design = read_json(config["design"]) if "design" in config else None
    if not design or not design.get("clocks"):
        raise Failure(f"{config_path}: no design file with clock ports")
    clock_ports = [clock["port"] for clock in design["clocks"]]

    blocks = {}
    for macro in config.get("macro", []):
        if "report" in macro:
            figures = read_json(macro["report"]).get("figures") or {}
            if not isinstance(figures.get("power_mw"), (int, float)):
                raise Failure(f"{macro['report']} has no power_mw for {macro['name']}")
            blocks[macro["name"]] = float(figures["power_mw"])

    report = read_json(report_dir / "report.json")
    if report.get("name") not in (level, None) and report.get("top") != level:
        raise Failure(f"{report_dir / 'report.json'} is the report of {report.get('name')!r}, not {level}")
    signed = (report.get("figures") or {}).get("power_mw")
    if not isinstance(signed, (int, float)):
        raise Failure(f"{report_dir / 'report.json'} has no power_mw figure")

    rows = read_instances(report_dir / "power" / "instances.tsv")
    instances, loads = read_netlist(report_dir / "layout" / "final.v")
    for name, instance in instances.items():
        if name not in rows:
            raise Failure(f"{name} ({instance['cell']}) is in the layout but has no row in the power report")
        if rows[name]["cell"] != instance["cell"]:
            raise Failure(f"{name} is a {instance['cell']} in the layout and a {rows[name]['cell']} in the power report")
    for name, row in rows.items():
        if name not in instances and family(row["cell"]) != "physical":
            raise Failure(f"{name} ({row['cell']}) has a row in the power report and is not in the layout's netlist")

    memories = {name: row for name, row in rows.items() if row["cell"] in assumed}
    tiles = {name: row for name, row in rows.items() if row["cell"] in blocks}
    for cell in blocks:
        if not any(row["cell"] == cell for row in tiles.values()):
            raise Failure(f"the power report has no instance of the hardened block {cell}")
    for cell in assumed:
        if not any(row["cell"] == cell for row in memories.values()):
            raise Failure(f"the power report has no instance of the memory {cell}")

    energy = read_liberty_clock_energy(sorted((report_dir / "power").glob("macro*.lib")), set(assumed))
    clock_pins = {name: f"{name}.{energy[row['cell']][0]}" for name, row in memories.items()}
    activity = read_activity(report_dir / "activity" / "activity.tcl", clock_pins.values())
    network = clock_network(instances, loads, clock_ports,
                            {(name, energy[row["cell"]][0]) for name, row in memories.items()})

    # parts
    parts = []
    for cell, milliwatts in blocks.items():
        copies = [row for row in tiles.values() if row["cell"] == cell]
        own = sum(row["total_w"] for row in copies) * 1e3
        parts.append((f"{cell} x {len(copies)} at {milliwatts:.3f} mW, from its own run", len(copies),
                      len(copies) * milliwatts + own))
    for cell, milliwatts in assumed.items():
        copies = [row for row in memories.values() if row["cell"] == cell]
        parts.append((f"{cell} x {len(copies)}, assumed {milliwatts} mW each", len(copies), len(copies) * milliwatts))
    clock_mw = 0.0
    for name, row in memories.items():
        pin_mw = activity[clock_pins[name]] * energy[row["cell"]][1] * 1e3
        if pin_mw > row["internal_w"] * 1e3 + 1e-6:
            raise Failure(f"{name}: the clock pin's {pin_mw:.4f} mW exceed the instance's internal power")
        clock_mw += pin_mw
    internal_mw = sum(row["internal_w"] + row["switching_w"] for row in memories.values()) * 1e3
    leakage_mw = sum(row["leakage_w"] for row in memories.values()) * 1e3
    kit_mw = sum(row["total_w"] for row in memories.values()) * 1e3
    parts.append(("SRAMs by the kit's view, clock pins", len(memories), clock_mw))
    parts.append(("SRAMs by the kit's view, other pins", len(memories), internal_mw - clock_mw))
    parts.append(("SRAMs by the kit's view, leakage", len(memories), leakage_mw))

    own = {name: row for name, row in rows.items() if name not in memories and name not in tiles}
    if not own:
        raise Failure("the power report has no cell of the level's own")
    own_mw = sum(row["total_w"] for row in own.values()) * 1e3
    parts.append(("the top's own cells", len(own), own_mw))
    total = sum(milliwatts for _, _, milliwatts in parts)

    print(f"power of {level} on the workload, by sign-off's report in {report_dir} (mW)")
    table("by part", parts, "total", total)
    print(f"  sign-off's power_mw {signed:.3f}, the parts differ by {total - signed:+.4f}")
    macro_figure = (report.get("figures") or {}).get("macro_power_mw")
    blocks_mw = sum(milliwatts for _, _, milliwatts in parts[:len(blocks) + len(assumed)])
    if isinstance(macro_figure, (int, float)):
        print(f"  sign-off's macro_power_mw {macro_figure:.3f}, the blocks and SRAMs {blocks_mw + kit_mw:.3f}")
    else:
        print("  sign-off's report gives no macro_power_mw, so only the total is compared")

    # classes of the top's own cells
    classes = defaultdict(lambda: [0, 0.0])
    modules = defaultdict(lambda: [0, 0.0])
    gates = []
    for name, row in own.items():
        kind = family(row["cell"])
        clock = network.get(name)
        if kind is None:
            raise Failure(f"{name}: cell {row['cell']} fits no class")
        if SPARE_NAME.match(name):
            label = "spare cells"
        elif kind == "scan flop":
            label = "scan flops"
        elif kind == "flop or latch":
            label = "other flops and latches"
        elif kind == "clock gate":
            label = "SRAM clock gates" if clock and clock["memory_only"] else "other clock gates"
            if label == "SRAM clock gates":
                gates.append(name)
        elif clock and kind in ("buffer", "inverter"):
            if not clock["memory_only"]:
                label = "other clock tree buffers and inverters"
            elif clock["gated"]:
                label = "SRAM branch clock buffers, gated"
            else:
                label = "SRAM branch clock buffers, ungated"
        elif kind == "buffer":
            label = "hold buffers" if HOLD_NAME.match(name) else "other buffers"
        elif kind == "inverter":
            label = "inverters"
        elif kind == "logic":
            label = "logic"
        elif kind == "tie":
            label = "tie cells"
        elif kind == "physical":
            label = "fill, decap and tap cells"
        else:
            raise Failure(f"{name}: cell {row['cell']} fits no class")
        classes[label][0] += 1
        classes[label][1] += row["total_w"] * 1e3
        modules[module_of(name)][0] += 1
        modules[module_of(name)][1] += row["total_w"] * 1e3
    table("the top's own cells by class", [(label, *classes[label]) for label in CLASSES],
          "the top's own cells", own_mw)
    order = sorted(modules, key=lambda module: (module == "names without a module", -modules[module][1]))
    table("the top's own cells by module (first part of the instance name)",
          [(module, *modules[module]) for module in order], "the top's own cells", own_mw)

    # checks
    failures = []
    if abs(sum(count for count, _ in classes.values()) - len(own)) or abs(
            sum(milliwatts for _, milliwatts in classes.values()) - own_mw) > 1e-6:
        failures.append("the classes do not add up to the top's own cells")
    if abs(total - signed) > TOLERANCE_MW:
        failures.append(f"the parts add up to {total:.3f} mW and sign-off gives {signed:.3f} mW")
    if isinstance(macro_figure, (int, float)) and abs(blocks_mw + kit_mw - macro_figure) > TOLERANCE_MW:
        failures.append(f"blocks and SRAMs {blocks_mw + kit_mw:.3f} mW, sign-off's macro_power_mw {macro_figure:.3f}")
    print()
    branch = [name for name, clock in network.items() if clock["memory_only"]]
    gated = [name for name in branch if network[name]["gated"]]
    spares = set().union(*(network[name]["spares"] for name in branch)) if branch else set()
    print(f"SRAM clock branches: {len(gates)} gates, {len(gated)} buffers or inverters behind them and "
          f"{len(branch) - len(gates) - len(gated)} ungated, which also clock {len(spares)} spare flops"
          + (f" ({', '.join(sorted(spares))})" if spares else ""))
    if gates:
        print(f"SRAM clock gates: {', '.join(sorted(gates))}")
    if arguments.expect_gates is not None and len(gates) != arguments.expect_gates:
        failures.append(f"{len(gates)} SRAM clock gates, {arguments.expect_gates} expected")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS power breakdown of {level}: {total:.3f} mW in parts, sign-off's power_mw {signed:.3f} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", help="the sign-off level, such as dfe_top_r3_0")
    parser.add_argument("--report-dir", help="the level's sign-off folder (default build/signoff/LEVEL)")
    parser.add_argument("--config", help="the level's sign-off configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--expect-gates", type=int, help="the number of clock gates that drive SRAM clock pins only")
    arguments = parser.parse_args()
    try:
        return breakdown(arguments)
    except Failure as error:
        print(f"FAIL {error}")
        return 1
    except (KeyError, TypeError) as error:
        print(f"FAIL unread input: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
