#!/usr/bin/env python3
import argparse
import os
import re
import sys

LOAD = "total_output_net_capacitance"
LATE_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
MARK = "/* Late clock-to-output tables include each output net's resistance times the load outside the pin. */"


class Unread(Exception):
    pass


# parasitics
def net_resistances(path):
    """The total resistance in ohm of every net that reaches an output port, by port."""
    names, found = {}, {}
    scale = None
    section, port, total = None, None, 0.0
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "*R_UNIT":
            scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}[fields[2].upper()]
        elif key == "*NAME_MAP":
            section = "names"
        elif key == "*PORTS":
            section = "ports"
        elif key == "*D_NET":
            section, port, total = "net", None, 0.0
        elif key in ("*CONN", "*CAP", "*RES") and section in ("net", "conn", "cap", "res"):
            section = key[1:].lower()
        elif key == "*END" and section in ("conn", "cap", "res"):
            if port is not None:
                found[port] = total
            section = None
        elif section == "names" and key.startswith("*") and len(fields) == 2:
            names[key] = fields[1]
        elif section == "conn" and key == "*P" and len(fields) >= 3:
            if fields[2] in ("O", "B"):
                port = names.get(fields[1], fields[1]).replace("\\", "")
        elif section == "res":
            if len(fields) != 4:
                raise Unread(f"{path}:{number}: unread resistor {line.strip()!r}")
            total += float(fields[3])
    if scale is None:
        raise Unread(f"{path} gives no resistance unit")
    if not found:
        raise Unread(f"{path} has no net that reaches an output port")
    return {port: total * scale for port, total in found.items()}


# liberty groups
def group_end(text, start):
    """The position after the brace that closes the group opened at text[start]."""
    depth = 0
    pattern = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
    for match in pattern.finditer(text, start):
        if match.group() == "{":
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise Unread(f"the group at offset {start} is not closed")


def groups(text, kind, start=0, end=None):
    """(name, body start, body end) of each group of a kind in text[start:end], without those nested
    in another group of that range."""
    end = len(text) if end is None else end
    pattern = re.compile(r'\b(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        close = group_end(text, match.end() - 1)
        if match.group(1) == kind:
            yield match.group(2), match.end(), close - 1
        position = close


def simple(text, name):
    match = re.search(rf'(?m)^\s*{name}\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def index_values(body):
    found = {}
    for number, values in re.findall(r'\bindex_(\d)\s*\(\s*"([^"]*)"\s*\)', body):
        found[int(number)] = [float(value) for value in values.replace(",", " ").split()]
    return found


def templates_of(text, library):
    found = {}
    for name, start, end in groups(text, "lu_table_template", *library):
        body = text[start:end]
        variables = [simple(body, f"variable_{number}") for number in (1, 2, 3)]
        found[name] = ([variable for variable in variables if variable], index_values(body))
    return found


# the correction
def raised(values_text, loads_of, extra):
    rows = re.findall(r'"([^"]*)"', values_text)
    new_rows, worst = [], 0.0
    for row_number, row in enumerate(rows):
        numbers = [float(value) for value in row.replace(",", " ").split()]
        loads = loads_of(row_number, len(numbers), len(rows))
        added = [extra(load) for load in loads]
        worst = max([worst] + added)
        new_rows.append(",".join(f"{value + add:.2f}".rstrip("0").rstrip(".") for value, add in zip(numbers, added)))
    rows_left = iter(new_rows)
    return re.sub(r'"[^"]*"', lambda match: f'"{next(rows_left)}"', values_text), worst


def table_loads(template, overrides, name):
    variables, indices = template
    indices = {**indices, **overrides}
    if LOAD not in variables:
        raise Unread(f"a {name} table is not indexed by {LOAD}")
    axis = variables.index(LOAD) + 1
    if len(variables) > 2 or axis not in indices:
        raise Unread(f"a {name} table has an unread load axis")
    loads = indices[axis]

    def loads_of(row, columns, rows):
        if len(variables) == 1 and rows == 1 and columns == len(loads):
            return loads
        if len(variables) == 2 and rows == len(indices.get(1, [])) and columns == len(indices.get(2, [])):
            return loads if axis == 2 else [loads[row]] * columns
        raise Unread(f"a {name} table does not match its indices")
    return loads_of


def correct(path, resistances):
    text = open(path).read()
    if MARK in text:
        raise Unread(f"{path} already holds the correction")
    if simple(text, "time_unit") != "1ps" or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text):
        raise Unread(f"{path} is not in ps and fF")
    libraries = list(groups(text, "library"))
    if len(libraries) != 1:
        raise Unread(f"{path} has {len(libraries)} libraries, not one")
    library = libraries[0][1:]
    templates = templates_of(text, library)
    cells = list(groups(text, "cell", *library))
    if len(cells) != 1:
        raise Unread(f"{path} has {len(cells)} cells, not one")

    # output pins, in buses too
    pins = list(groups(text, "pin", *cells[0][1:]))
    for _, start, end in groups(text, "bus", *cells[0][1:]):
        pins += list(groups(text, "pin", start, end))

    edits, count, worst = [], 0, (0.0, None)
    for name, start, end in pins:
        body = text[start:end]
        if simple(body, "direction") != "output":
            continue
        if name not in resistances:
            raise Unread(f"the parasitics have no net at the output {name}")
        resistance = resistances[name]
        own = float(simple(body, "capacitance") or 0.0)
        timings = list(groups(text, "timing", start, end))
        clocks = {}
        for timing in timings:
            timing_body = text[timing[1]:timing[2]]
            kind = simple(timing_body, "timing_type")
            if kind not in ("rising_edge", "falling_edge"):
                raise Unread(f"{path}: the {kind} arc of {name} has no early and late copy")
            clocks.setdefault((simple(timing_body, "related_pin"), kind), []).append(timing)
        for (clock, kind), pair in clocks.items():
            late = [timing for timing in pair if simple(text[timing[1]:timing[2]], "sdf_cond") is None]
            if len(pair) != 2 or len(late) != 1:
                raise Unread(f"{path}: {name} at {clock} has {len(pair)} clock-to-output groups, not an early "
                             f"copy with an sdf_cond and a late one")
            _, late_start, late_end = late[0]

            def extra(load):
                return resistance * max(load - own, 0.0) / 1000.0

            for table in LATE_TABLES:
                found = [(template, table_start, table_end)
                         for template, table_start, table_end in groups(text, table, late_start, late_end)]
                if len(found) != 1:
                    raise Unread(f"{path}: the late arc of {name} at {clock} has {len(found)} {table} tables")
                template, table_start, table_end = found[0]
                if template not in templates:
                    raise Unread(f"{path}: table template {template} is not defined")
                values = re.search(r'\bvalues\s*\((.*?)\)\s*;', text[table_start:table_end], re.S)
                if not values:
                    raise Unread(f"{path}: a {table} table of {name} has no values")
                overrides = index_values(text[table_start:table_end][:values.start()])
                loads_of = table_loads(templates[template], overrides, table)
                new, most = raised(values.group(1), loads_of, extra)
                edits.append((table_start + values.start(1), table_start + values.end(1), new))
                if most > worst[0]:
                    worst = (most, f"{name} {table}")
        count += 1
    if not count:
        raise Unread(f"{path} has no output pins")

    for begin, finish, new in sorted(edits, reverse=True):
        text = text[:begin] + new + text[finish:]
    text = text[:library[0]] + f"\n  {MARK}" + text[library[0]:]
    temporary = f"{path}.new"
    open(temporary, "w").write(text)
    os.replace(temporary, path)
    print(f"{path}: late clock-to-output tables of {count} outputs raised by their net's resistance times the "
          f"load outside the pin, at most {worst[0]:.2f} ps ({worst[1]})")


def main():
    parser = argparse.ArgumentParser(description="adds to the late clock-to-output tables of hand-off timing "
                                                 "models the output nets' resistance times the external load")
    parser.add_argument("--spef", required=True, help="the parasitics the models were written with")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    try:
        resistances = net_resistances(args.spef)
        for view in args.views:
            correct(view, resistances)
    except (OSError, Unread, ValueError, KeyError, IndexError) as error:
        print(f"FAIL handoff wires: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
