#!/usr/bin/env python3
"""Holds the macro's Liberty views to the block's own flat timing (scripts/handoff_timing.tcl), arc by
arc and edge by edge, and writes a table of each port group's worst figures in reStructuredText."""

import argparse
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
HEADINGS = {"setup": "setup", "hold": "hold", "late": "clock to output, max", "early": "clock to output, min"}
TRANSITIONS = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")

Group = namedtuple("Group", "kind args attributes groups")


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


def lookup(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    rows = [numbers(row) for row in table.attributes["values"][-1]]
    if template is None:
        if table.args and table.args[0] != "scalar":
            raise Unread(f"table template {table.args[0]} is not defined")
        return rows[0][0]
    axes = []
    for number in (1, 2):
        variable = attribute(template, f"variable_{number}")
        if variable is None:
            break
        if variable not in point:
            raise Unread(f"table variable {variable} is not read")
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        axes.append((numbers(index[-1][0]), point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    across = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], across, axes[0][1])


def merge(found, key, values, kind):
    pick = min if kind == "early" else max
    old = found.get(key, [None, None])
    found[key] = [value if previous is None else pick(value, previous) for value, previous in zip(values, old)]


def model_arcs(path, loads):
    """{(clock, port, kind): [rise, fall]}, the clock pins, the signal pins and the combinational arcs."""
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
    found, clocks, signals, through = {}, set(), set(), set()
    for pin in pins:
        name = pin.args[0]
        if attribute(pin, "clock") == "true":
            clocks.add(name)
            continue
        signals.add(name)
        for timing in (group for group in pin.groups if group.kind == "timing"):
            clock = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type", "combinational")
            point = dict.fromkeys(TRANSITIONS, 0.0)
            if kind in ("setup_rising", "hold_rising"):
                tables = ("rise_constraint", "fall_constraint")
                kinds = [kind.split("_")[0]]
            elif kind == "rising_edge":
                if name not in loads:
                    raise Unread(f"the block gives no load of {name}")
                tables = ("cell_rise", "cell_fall")
                kinds = ["late", "early"]
            elif kind in ("combinational", "combinational_rise", "combinational_fall"):
                through.add((clock, name))
                continue
            else:
                raise Unread(f"{path}: arc {kind} of {name} is not read")
            values = []
            for table_kind in tables:
                table = [group for group in timing.groups if group.kind == table_kind]
                if len(table) != 1:
                    raise Unread(f"{path}: {kind} arc of {name} has {len(table)} {table_kind} tables")
                if table_kind.startswith("cell_"):
                    edge = table_kind[len("cell_"):]
                    own = attribute(pin, f"{edge}_capacitance", attribute(pin, "capacitance", "0"))
                    point["total_output_net_capacitance"] = loads[name] + float(own)
                values.append(lookup(table[0], templates, point))
            for each in kinds:
                merge(found, (clock, name, each), values, each)
    return found, clocks, signals, through


# the block's figures
def flat_figures(path):
    periods, loads, found, through = {}, {}, {}, set()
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
            loads[fields[1]] = float(fields[2])
        elif fields[0] == "arc" and len(fields) == 6 and fields[3] in KINDS:
            found[tuple(fields[1:4])] = [None if value == "none" else float(value) for value in fields[4:]]
        elif fields[0] == "through" and len(fields) == 3:
            through.add(tuple(fields[1:]))
        else:
            raise Unread(f"{path}:{number}: unread line {line.strip()!r}")
    if not ended:
        raise Unread(f"{path} ends before its end line")
    if not periods or not found:
        raise Unread(f"{path} has no {'periods' if not periods else 'arcs'}")
    return periods, loads, found, through


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for group, names in GROUPS.items():
        if base in names:
            return group
    return None


def compare(corner, view, flat, tolerance, problems, listing):
    periods, loads, block, block_through = flat_figures(flat)
    model, clocks, signals, through = model_arcs(view, loads)
    ports = {port for _, port, _ in block}
    for port in sorted(ports ^ signals):
        problems.append(f"{corner}: {port} is {'in the view only' if port in signals else 'in the block only'}")
    for port in sorted(port for port in ports | signals if group_of(port) is None):
        problems.append(f"{corner}: {port} belongs to no port group")
    for source, sink in sorted(block_through):
        if (source, sink) not in through:
            problems.append(f"{corner}: the block times {source} to {sink}, and the view has no arc between them")
    for clock in sorted({clock for clock, _, _ in model} - set(periods)):
        problems.append(f"{corner}: the view's clock {clock} is not timed in the block")
    for clock, port, kind in sorted(set(model) - set(block)):
        problems.append(f"{corner}: the block's figures lack {kind} of {port} at {clock}")

    rows = {}
    for key in sorted(set(block) | set(model)):
        clock, port, kind = key
        group = group_of(port)
        row = rows.setdefault(group, {"arcs": 0, "margin": None, **{each: [None, None] for each in KINDS}})
        in_view = model.get(key, [None, None])
        in_block = block.get(key, [None, None])
        if any(value is not None for value in in_view) and any(value is not None for value in in_block):
            row["arcs"] += 1
        pick = min if kind == "early" else max
        for edge, view_value, block_value in zip(("rise", "fall"), in_view, in_block):
            for side, value in enumerate((view_value, block_value)):
                if value is not None:
                    row[kind][side] = value if row[kind][side] is None else pick(value, row[kind][side])
            if block_value is None:
                continue
            if view_value is None:
                problems.append(f"{corner}: the block times {kind} of {port} at {clock} ({edge}, "
                                f"{block_value:.1f} ps), and the view has no arc")
                continue
            margin = block_value - view_value if kind == "early" else view_value - block_value
            row["margin"] = margin if row["margin"] is None else min(margin, row["margin"])
            listing.append(f"{corner} {port} {clock} {kind} {edge} {view_value:.2f} {block_value:.2f} {margin:+.2f}")
            if margin < -tolerance:
                problems.append(f"{corner}: {kind} of {port} at {clock} ({edge}) is {view_value:.1f} ps in the view "
                                f"and {block_value:.1f} ps in the block, {-margin:.1f} ps optimistic")
    return rows


def cell(pair):
    return " / ".join("-" if value is None else f"{value:.1f}" for value in pair)


def table(results):
    head = ["group", "corner", "arcs"] + [f"{HEADINGS[kind]} (ps)" for kind in KINDS] + ["least margin of the view (ps)"]
    body = []
    for group in GROUPS:
        for corner, rows in results:
            row = rows.get(group)
            if row is None:
                body.append([group, corner, "0"] + ["-"] * (len(KINDS) + 1))
                continue
            margin = "-" if row["margin"] is None else f"{row['margin']:+.1f}"
            body.append([group, corner, str(row["arcs"])] + [cell(row[kind]) for kind in KINDS] + [margin])
    widths = [max(len(line[column]) for line in [head] + body) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "FLAT"),
                        help="a corner's name, its Liberty view and the block's figures")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--table", required=True)
    parser.add_argument("--listing", required=True)
    args = parser.parse_args()

    problems, listing, results = [], [], []
    try:
        for corner, view, flat in args.corner:
            results.append((corner, compare(corner, view, flat, args.tolerance, problems, listing)))
    except (OSError, Unread, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check-handoff-timing: {error}")
        return 1
    text = table(results)
    open(args.table, "w").write(text)
    open(args.listing, "w").write("\n".join(listing) + "\n")
    print(text, end="")
    for problem in problems:
        print(f"  {problem}")
    corners = " ".join(corner for corner, _, _ in args.corner)
    if problems:
        print(f"FAIL check-handoff-timing: {len(problems)} findings at {corners}")
        return 1
    print(f"PASS check-handoff-timing: {len(listing)} arc edges at {corners}, none more than "
          f"{args.tolerance:g} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
