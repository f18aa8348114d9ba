#!/usr/bin/env python3
"""Holds the macro's Liberty views to the block's own flat timing (scripts/handoff_timing.tcl), arc by
arc and edge by edge, and writes a table of each port group's worst figures in reStructuredText."""

import argparse
import itertools
import re
import sys
from collections import namedtuple

GROUPS = {
    "adc": ["adc_data", "adc_valid"],
    "ldpc": ["ldpc_data", "ldpc_valid", "ldpc_ready"],
    "APB": ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"],
    "irq": ["irq"],
    "scan": ["scan_en", "scan_in", "scan_out"],
    "resets": ["rst_dsp_n", "presetn"],
}
KINDS = ["setup", "hold", "late", "early"]
EDGES = ["rise", "fall"]
HEADINGS = {"setup": "setup", "hold": "hold", "late": "clock to output, max", "early": "clock to output, min"}
TRANSITIONS = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")
SIDES = {"setup": "max", "late": "max", "hold": "min", "early": "min"}
AXES = {
    "setup": ("related_pin_transition", "constrained_pin_transition"),
    "hold": ("related_pin_transition", "constrained_pin_transition"),
    "late": ("input_net_transition", "total_output_net_capacitance"),
    "early": ("input_net_transition", "total_output_net_capacitance"),
}

Group = namedtuple("Group", "kind args attributes groups")
Model = namedtuple("Model", "found clocks signals through tables own templates")
Point = namedtuple("Point", "clock port kind edge slew value")
Config = namedtuple("Config", "number loads")
Run = namedtuple("Run", "number config clock slew transitions")


class Unread(Exception):
    pass


# Liberty
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unread(f"unread text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        string, punctuation, word = match.groups()
        if string is not None:
            yield string
        elif punctuation or word:
            yield punctuation or word


def parse_liberty(path):
    items = list(tokens(open(path).read()))
    stack = [Group("file", [], {}, [])]
    index = 0
    try:
        while index < len(items):
            name = items[index]
            if name == "}":
                group = stack.pop()
                stack[-1].groups.append(group)
                index += 1
                continue
            if items[index + 1] == ":":
                end = items.index(";", index)
                stack[-1].attributes.setdefault(name, []).append(items[index + 2:end])
                index = end + 1
                continue
            if items[index + 1] != "(":
                raise Unread(f"{path}: unread statement at {name!r}")
            end = items.index(")", index)
            arguments = [item for item in items[index + 2:end] if item != ","]
            if end + 1 < len(items) and items[end + 1] == "{":
                stack.append(Group(name, arguments, {}, []))
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(arguments)
                index = end + 2 if end + 1 < len(items) and items[end + 1] == ";" else end + 1
    except (ValueError, IndexError):
        raise Unread(f"{path}: the file ends inside a statement")
    if len(stack) != 1 or len(stack[0].groups) != 1:
        raise Unread(f"{path}: unbalanced groups")
    return stack[0].groups[0]


def attribute(group, name, default=None):
    values = group.attributes.get(name)
    return values[-1][0] if values else default


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = 1
    while at < len(index) - 1 and x > index[at]:
        at += 1
    x0, x1 = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


def axes(table, templates):
    """The axes of a table as [(variable, index)], empty for a scalar one, and its rows, checked
    against the axes."""
    template = templates.get(table.args[0]) if table.args else None
    rows = [numbers(row) for row in table.attributes["values"][-1]]
    if template is None:
        if table.args and table.args[0] != "scalar":
            raise Unread(f"table template {table.args[0]} is not defined")
        return [], rows
    found = []
    for number in (1, 2, 3):
        variable = attribute(template, f"variable_{number}")
        if variable is None:
            break
        if number == 3:
            raise Unread(f"table template {table.args[0]} has three variables")
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index:
            raise Unread(f"table template {table.args[0]} has no index_{number}")
        points = numbers(index[-1][0])
        if any(later <= earlier for earlier, later in zip(points, points[1:])):
            raise Unread(f"index_{number} of table template {table.args[0]} does not rise")
        found.append((variable, points))
    expected = [len(index) for _, index in found] if len(found) == 2 else [1, len(found[0][1])]
    if [len(rows)] + sorted({len(row) for row in rows}) != expected:
        raise Unread(f"a table of template {table.args[0]} does not match its indices")
    return found, rows


def lookup(table, templates, point):
    grid, rows = axes(table, templates)
    if not grid:
        return rows[0][0]
    for variable, _ in grid:
        if variable not in point:
            raise Unread(f"table variable {variable} is not read")
    if len(grid) == 1:
        return interpolate(grid[0][1], rows[0], point[grid[0][0]])
    across = [interpolate(grid[1][1], row, point[grid[1][0]]) for row in rows]
    return interpolate(grid[0][1], across, point[grid[0][0]])


def merge(found, key, values, kind):
    pick = min if kind == "early" else max
    old = found.get(key, [None, None])
    found[key] = [value if previous is None else pick(value, previous) for value, previous in zip(values, old)]


def launch_kinds(timing, timings):
    """Where a pin has two clock-to-output groups for one clock and one of them has an sdf_cond, the
    views keep the early times in that one and the late times in the other."""
    clock = attribute(timing, "related_pin")
    pair = [other for other in timings
            if attribute(other, "timing_type") == "rising_edge" and attribute(other, "related_pin") == clock]
    conditional = [other for other in pair if attribute(other, "sdf_cond") is not None]
    if len(pair) == 2 and len(conditional) == 1:
        return ["early"] if attribute(timing, "sdf_cond") is not None else ["late"]
    return ["late", "early"]


def model_arcs(path, loads):
    """The arcs at 0 ps and the given loads as {(clock, port, kind): [rise, fall]}, the clock pins, the
    signal pins, the combinational arcs, and the tables that give each kind of arc at other points."""
    library = parse_liberty(path)
    units = (attribute(library, "time_unit"), library.attributes.get("capacitive_load_unit", [[]])[-1])
    if units != ("1ps", ["1", "fF"]):
        raise Unread(f"{path} is in units {units}, not ps and fF")
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unread(f"{path} has {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(member for member in group.groups if member.kind == "pin")
    model = Model({}, set(), set(), set(), {}, {}, templates)
    for pin in pins:
        name = pin.args[0]
        if attribute(pin, "clock") == "true":
            model.clocks.add(name)
            continue
        model.signals.add(name)
        timings = [group for group in pin.groups if group.kind == "timing"]
        for timing in timings:
            clock = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type", "combinational")
            point = dict.fromkeys(TRANSITIONS, 0.0)
            if kind in ("setup_rising", "hold_rising"):
                tables = ("rise_constraint", "fall_constraint")
                kinds = serves = [kind.split("_")[0]]
            elif kind == "rising_edge":
                if name not in loads:
                    raise Unread(f"the block gives no load of {name}")
                tables = ("cell_rise", "cell_fall")
                kinds = ["late", "early"]
                serves = launch_kinds(timing, timings)
            elif kind in ("combinational", "combinational_rise", "combinational_fall"):
                model.through.add((clock, name))
                continue
            else:
                raise Unread(f"{path}: arc {kind} of {name} is not read")
            values = []
            for edge, table_kind in zip(EDGES, tables):
                table = [group for group in timing.groups if group.kind == table_kind]
                if len(table) != 1:
                    raise Unread(f"{path}: {kind} arc of {name} has {len(table)} {table_kind} tables")
                if table_kind.startswith("cell_"):
                    own = float(attribute(pin, f"{edge}_capacitance", attribute(pin, "capacitance", "0")))
                    model.own[name, edge] = own
                    point["total_output_net_capacitance"] = loads[name] + own
                values.append(lookup(table[0], templates, point))
                for each in serves:
                    model.tables.setdefault((clock, name, each, edge), []).append(table[0])
            for each in kinds:
                merge(model.found, (clock, name, each), values, each)
    return model


# the block's figures
def port_figures(path):
    """The load on each output and the slews at each input, {(side, edge): ps}, under the block's drive."""
    loads, slews = {}, {}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if ended or not fields:
            raise Unread(f"{path}:{number}: unread line {line.strip()!r}")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "load" and len(fields) == 3:
            loads[fields[1]] = float(fields[2])
        elif fields[0] == "slew" and len(fields) == 6:
            slews[fields[1]] = dict(zip(itertools.product(("max", "min"), EDGES), map(float, fields[2:])))
        else:
            raise Unread(f"{path}:{number}: unread line {line.strip()!r}")
    if not ended:
        raise Unread(f"{path} ends before its end line")
    if not slews or not loads:
        raise Unread(f"{path} has no {'slews' if not slews else 'loads'}")
    return loads, slews


def flat_figures(paths):
    periods, loads, found, through, runs, points = {}, {}, {}, set(), {}, {}
    for path in paths:
        figures_of(path, periods, loads, found, through, runs, points)
    if not periods or not found:
        raise Unread(f"{' '.join(paths)} have no {'periods' if not periods else 'arcs'}")
    return periods, loads, found, through, runs, points


def figures_of(path, periods, loads, found, through, runs, points):
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if ended or not fields:
            raise Unread(f"{path}:{number}: unread line {line.strip()!r}")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "period" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "load" and len(fields) == 3:
            if loads.setdefault(fields[1], float(fields[2])) != float(fields[2]):
                raise Unread(f"{path}:{number}: the load of {fields[1]} differs from the other session's")
        elif fields[0] == "arc" and len(fields) == 6 and fields[3] in KINDS:
            found[tuple(fields[1:4])] = [None if value == "none" else float(value) for value in fields[4:]]
        elif fields[0] == "through" and len(fields) == 3:
            through.add(tuple(fields[1:]))
        elif fields[0] == "run" and len(fields) == 4 and int(fields[1]) not in runs:
            runs[int(fields[1])] = (fields[2], float(fields[3]))
        elif fields[0] == "point" and len(fields) == 6 and fields[3] in KINDS and int(fields[1]) in runs:
            points[int(fields[1]), fields[2], fields[3]] = [None if value == "none" else float(value)
                                                           for value in fields[4:]]
        else:
            raise Unread(f"{path}:{number}: unread line {line.strip()!r}")
    if not ended:
        raise Unread(f"{path} ends before its end line")


# table points
def neighbours(index, value):
    """The index points on either side of a value, or the one it lies on or beyond."""
    below = [point for point in index if point <= value]
    above = [point for point in index if point >= value]
    if not below:
        return [index[0]]
    if not above:
        return [index[-1]]
    return sorted({below[-1], above[0]})


def table_points(model, loads, slews):
    """{Point: the view's figure} at the table points nearest the slews and loads the block gives. A
    point's slew is the one at the clock pin; its value is the slew at an input or the whole load on an
    output, the pin's own capacitance included, as the tables count it."""
    points = {}
    for (clock, port, kind, edge), tables in sorted(model.tables.items()):
        side = SIDES[kind]
        if clock not in slews:
            raise Unread(f"the block gives no slew at the clock pin {clock}")
        clock_slew = slews[clock][side, "rise"]
        if kind in ("setup", "hold"):
            if port not in slews:
                raise Unread(f"the block gives no slew at {port}")
            given = slews[port][side, edge]
        else:
            if port not in loads:
                raise Unread(f"the block gives no load of {port}")
            given = loads[port] + model.own[port, edge]
        clock_axis, port_axis = AXES[kind]
        found = set()
        for table in tables:
            grid = dict(axes(table, model.templates)[0])
            if set(grid) != {clock_axis, port_axis}:
                raise Unread(f"a {kind} table of {port} at {clock} is indexed by {sorted(grid)}, "
                             f"not by {clock_axis} and {port_axis}")
            found.update(itertools.product(neighbours(grid[clock_axis], clock_slew),
                                           neighbours(grid[port_axis], given)))
        if not found:
            raise Unread(f"no table points for {kind} of {port} at {clock}")
        pick = min if kind == "early" else max
        for slew, value in sorted(found):
            figure = pick(lookup(table, model.templates, {clock_axis: slew, port_axis: value}) for table in tables)
            points[Point(clock, port, kind, edge, slew, value)] = figure
    return points


def setting(model, point):
    """What the flat timing sets on the port for a point: its slew, or the load outside the pin."""
    if point.kind in ("setup", "hold"):
        return point.value
    outside = point.value - model.own[point.port, point.edge]
    if outside < -0.001:
        raise Unread(f"the load point {point.value} fF of {point.port} lies below the pin's own capacitance")
    return max(outside, 0.0)


def choose(values, key, step):
    """The setting of one edge of a port in a step: its step-th value, its last one when it has fewer,
    or the other edge's where this edge has none."""
    port, edge = key[:-1], key[-1]
    choices = values.get(key) or values[(*port, "fall" if edge == "rise" else "rise")]
    return choices[min(step, len(choices) - 1)]


def plan_runs(model, points):
    """The load configurations and the runs of the flat timing, and the run that gives each point.

    Every output takes one load on each edge in a configuration, and a run times one clock at one slew
    at its pin with one slew on each edge of every input of that clock. Configuration k takes the k-th
    load of each output and its runs the k-th slew of each input, so there are as many configurations
    as the most values that one port edge needs. Runs that give no point are left out."""
    loads, slews, lowest = {}, {}, {}
    for point in points:
        value = setting(model, point)
        if point.kind in ("late", "early"):
            loads.setdefault((point.port, point.edge), set()).add(value)
        else:
            slews.setdefault((point.clock, point.slew, point.port, point.edge), set()).add(value)
            key = point.clock, point.port, point.edge
            lowest[key] = min(value, lowest.get(key, value))
    loads = {key: sorted(each) for key, each in loads.items()}
    slews = {key: sorted(each) for key, each in slews.items()}
    outputs = sorted({port for port, _ in loads})
    clock_slews = {}
    for point in points:
        clock_slews.setdefault(point.clock, set()).add(point.slew)

    configs, runs, where = [], [], {}
    for step in range(max(len(each) for each in [*loads.values(), *slews.values()])):
        chosen = {(port, edge): choose(loads, (port, edge), step) for port in outputs for edge in EDGES}
        configs.append((step + 1, [(port, chosen[port, "rise"], chosen[port, "fall"]) for port in outputs]))
        for clock in sorted(clock_slews):
            inputs = sorted({port for each, _, port, _ in slews if each == clock})
            for slew in sorted(clock_slews[clock]):
                given = {(port, edge): slews.get((clock, slew, port, edge)) or [lowest.get((clock, port, edge))]
                         for port in inputs for edge in EDGES}
                given = {key: each for key, each in given.items() if each != [None]}
                transitions = {(port, edge): choose(given, (port, edge), step) for port in inputs for edge in EDGES}
                number = len(runs) + 1
                runs.append(Run(number, step + 1, clock, slew,
                                [(port, transitions[port, "rise"], transitions[port, "fall"]) for port in inputs]))
                for (port, edge), value in chosen.items():
                    where.setdefault((clock, port, edge, slew, value), number)
                for (port, edge), value in transitions.items():
                    if (clock, slew, port, edge) in slews:
                        where.setdefault((clock, port, edge, slew, value), number)

    found = {point: where[point.clock, point.port, point.edge, point.slew, setting(model, point)] for point in points}
    used = set(found.values())
    runs = [run for run in runs if run.number in used]
    configs = [Config(number, loads) for number, loads in configs if any(run.config == number for run in runs)]
    return configs, runs, found


def write_plan(args):
    loads, slews = port_figures(args.ports)
    model = model_arcs(args.view, loads)
    configs, runs, _ = plan_runs(model, table_points(model, loads, slews))
    lines = []
    for config in configs:
        lines.append(f"config {config.number}")
        lines += [f"load {config.number} {port} {rise:.4f} {fall:.4f}" for port, rise, fall in config.loads]
        for run in (run for run in runs if run.config == config.number):
            lines.append(f"run {run.number} {config.number} {run.clock} {run.slew:.4f}")
            lines += [f"transition {run.number} {port} {rise:.4f} {fall:.4f}" for port, rise, fall in run.transitions]
    open(args.plan, "w").write("\n".join(lines) + "\n")
    print(f"{args.view}: {len(configs)} load configurations and {len(runs)} runs of the flat timing")
    return 0


# parasitics of the output nets
def write_output_parasitics(args):
    """Copies the D_NET sections of the nets that reach an output port, with the header, the ports and
    the name map entries that they use."""
    header, names, ports, nets = [], {}, [], []
    section, block = "header", []
    for line in open(args.spef):
        fields = line.split()
        if fields[:1] == ["*NAME_MAP"]:
            section = "names"
            continue
        if fields[:1] == ["*PORTS"]:
            section = "ports"
            continue
        if fields[:1] == ["*D_NET"]:
            section = "net"
        if section == "header":
            header.append(line)
        elif section == "names" and fields:
            names[fields[0]] = line
        elif section == "ports" and fields:
            ports.append(line)
        elif section == "net":
            block.append(line)
            if fields[:1] == ["*END"]:
                if any(each.split()[:1] == ["*P"] and each.split()[2:3] in (["O"], ["B"]) for each in block):
                    nets.append(block)
                block = []
    if block or not nets or not names:
        raise Unread(f"{args.spef} ends inside a net, or has no output nets or no name map")
    used = sorted({"*" + number for block in nets for line in block for number in re.findall(r"\*(\d+)", line)},
                  key=lambda name: int(name[1:]))
    missing = [name for name in used if name not in names]
    if missing:
        raise Unread(f"{args.spef} maps no name to {missing[0]}")
    with open(args.out, "w") as out:
        out.writelines(header)
        out.write("*NAME_MAP\n")
        out.writelines(names[name] for name in used)
        out.write("\n*PORTS\n")
        out.writelines(ports)
        out.write("\n")
        for block in nets:
            out.writelines(block)
    print(f"{args.spef}: the parasitics of {len(nets)} output nets")
    return 0


# comparison
def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for group, names in GROUPS.items():
        if base in names:
            return group
    return None


def amount(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def margin_of(kind, view_value, block_value):
    return block_value - view_value if kind == "early" else view_value - block_value


def compare(corner, view, ports, flats, tolerance, problems, listing):
    periods, loads, block, block_through, block_runs, block_points = flat_figures(flats)
    given_loads, slews = port_figures(ports)
    model = model_arcs(view, loads)
    ports_timed = {port for _, port, _ in block}
    for port in sorted(ports_timed ^ model.signals):
        problems.append(f"{corner}: {port} is {'in the view only' if port in model.signals else 'in the block only'}")
    for port in sorted(port for port in ports_timed | model.signals if group_of(port) is None):
        problems.append(f"{corner}: {port} belongs to no port group")
    for port in sorted(port for port in loads if given_loads.get(port) != loads[port]):
        problems.append(f"{corner}: the load of {port} differs between the slew run and the timing run")
    for source, sink in sorted(block_through):
        if (source, sink) not in model.through:
            problems.append(f"{corner}: the block times {source} to {sink}, and the view has no arc between them")
    for clock in sorted({clock for clock, _, _ in model.found} - set(periods)):
        problems.append(f"{corner}: the view's clock {clock} is not timed in the block")
    for clock, port, kind in sorted(set(model.found) - set(block)):
        problems.append(f"{corner}: the block's figures lack {kind} of {port} at {clock}")

    # at 0 ps and the constraints' loads
    rows = {}
    for key in sorted(set(block) | set(model.found)):
        clock, port, kind = key
        group = group_of(port)
        row = rows.setdefault(group, {"arcs": 0, "margin": None, "points": 0, "point margin": None, "at": "",
                                      **{each: [None, None] for each in KINDS}})
        in_view = model.found.get(key, [None, None])
        in_block = block.get(key, [None, None])
        if any(value is not None for value in in_view) and any(value is not None for value in in_block):
            row["arcs"] += 1
        pick = min if kind == "early" else max
        for edge, view_value, block_value in zip(EDGES, in_view, in_block):
            for side, value in enumerate((view_value, block_value)):
                if value is not None:
                    row[kind][side] = value if row[kind][side] is None else pick(value, row[kind][side])
            if block_value is None:
                continue
            if view_value is None:
                problems.append(f"{corner}: the block times {kind} of {port} at {clock} ({edge}, "
                                f"{block_value:.1f} ps), and the view has no arc")
                continue
            margin = margin_of(kind, view_value, block_value)
            row["margin"] = margin if row["margin"] is None else min(margin, row["margin"])
            value = loads[port] + model.own[port, edge] if kind in ("late", "early") else 0.0
            listing.append(f"{corner} {port} {clock} {kind} {edge} 0 {amount(value)} "
                           f"{view_value:.2f} {block_value:.2f} {margin:+.2f}")
            if margin < -tolerance:
                problems.append(f"{corner}: {kind} of {port} at {clock} ({edge}) is {view_value:.1f} ps in the view "
                                f"and {block_value:.1f} ps in the block, {-margin:.1f} ps optimistic")

    # at the table points nearest the block's own slews and loads
    points = table_points(model, given_loads, slews)
    _, runs, where = plan_runs(model, points)
    planned = {run.number: (run.clock, run.slew) for run in runs}
    if set(planned) != set(block_runs) or any(block_runs[number][0] != clock or abs(block_runs[number][1] - slew) > 1e-3
                                              for number, (clock, slew) in planned.items()):
        raise Unread(f"{' '.join(flats)} were not timed to the plan of {view} and {ports}")
    for point, view_value in sorted(points.items()):
        index = EDGES.index(point.edge)
        baseline = block.get((point.clock, point.port, point.kind), [None, None])[index]
        if baseline is None:
            continue
        unit = "ps" if point.kind in ("setup", "hold") else "fF"
        label = (f"{point.kind} of {point.port} at {point.clock} ({point.edge}, clock pin {amount(point.slew)} ps, "
                 f"{'slew' if unit == 'ps' else 'load'} {amount(point.value)} {unit})")
        figures = block_points.get((where[point], point.port, point.kind))
        if figures is None or figures[index] is None:
            problems.append(f"{corner}: the block gives no figure for {label}")
            continue
        block_value = figures[index]
        margin = margin_of(point.kind, view_value, block_value)
        row = rows[group_of(point.port)]
        row["points"] += 1
        if row["point margin"] is None or margin < row["point margin"]:
            row["point margin"] = margin
            row["at"] = f"{amount(point.slew)} ps / {amount(point.value)} {unit}"
        listing.append(f"{corner} {point.port} {point.clock} {point.kind} {point.edge} {amount(point.slew)} "
                       f"{amount(point.value)} {view_value:.2f} {block_value:.2f} {margin:+.2f}")
        if margin < -tolerance:
            problems.append(f"{corner}: {label} is {view_value:.1f} ps in the view and {block_value:.1f} ps "
                            f"in the block, {-margin:.1f} ps optimistic")
    return rows


def cell(pair):
    return " / ".join("-" if value is None else f"{value:.1f}" for value in pair)


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def table(results):
    head = (["group", "corner", "arcs"] + [f"{HEADINGS[kind]} (ps)" for kind in KINDS]
            + ["least margin at 0 ps (ps)", "points", "least margin at the points (ps)", "there (clock pin / port)"])
    body = []
    for group in GROUPS:
        for corner, rows in results:
            row = rows.get(group)
            if row is None:
                body.append([group, corner, "0"] + ["-"] * (len(KINDS) + 1) + ["0", "-", "-"])
                continue
            body.append([group, corner, str(row["arcs"])] + [cell(row[kind]) for kind in KINDS]
                        + [signed(row["margin"]), str(row["points"]), signed(row["point margin"]), row["at"] or "-"])
    widths = [max(len(line[column]) for line in [head] + body) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_comparison(args):
    problems, listing, results = [], [], []
    for corner, view, ports, *flats in args.corner:
        if not flats:
            raise Unread(f"the corner {corner} has no figures of the block")
        results.append((corner, compare(corner, view, ports, flats, args.tolerance, problems, listing)))
    text = table(results)
    open(args.table, "w").write(text)
    header = "corner port clock kind edge clock_slew_ps slew_ps_or_load_ff view_ps block_ps margin_ps"
    open(args.listing, "w").write("\n".join([header] + listing) + "\n")
    print(text, end="")
    for problem in problems:
        print(f"  {problem}")
    corners = " ".join(corner for corner, *_ in args.corner)
    at_points = sum(1 for line in listing if line.split()[5] != "0")
    if problems:
        print(f"FAIL check-handoff-timing: {len(problems)} findings at {corners}")
        return 1
    print(f"PASS check-handoff-timing: {len(listing) - at_points} arc edges at 0 ps and {at_points} at the table "
          f"points nearest the block's slews and loads, at {corners}, none more than {args.tolerance:g} ps optimistic")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    plan = steps.add_parser("plan", help="the runs of the flat timing at the table points")
    plan.add_argument("view")
    plan.add_argument("ports", help="the slews and loads the block gives its ports")
    plan.add_argument("plan")
    plan.set_defaults(action=write_plan)
    parasitics = steps.add_parser("parasitics", help="the parasitics of the nets that reach an output port")
    parasitics.add_argument("spef")
    parasitics.add_argument("out")
    parasitics.set_defaults(action=write_output_parasitics)
    check = steps.add_parser("compare", help="the views against the block's figures")
    check.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME VIEW PORTS FLAT",
                       help="a corner's name, its Liberty view, the block's slews and loads and its figures")
    check.add_argument("--tolerance", type=float, default=1.0, help="ps")
    check.add_argument("--table", required=True)
    check.add_argument("--listing", required=True)
    check.set_defaults(action=write_comparison)
    args = parser.parse_args()
    try:
        return args.action(args)
    except (OSError, Unread, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check-handoff-timing: {error!r}" if isinstance(error, KeyError) else
              f"FAIL check-handoff-timing: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
