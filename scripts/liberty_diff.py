#!/usr/bin/env python3
"""Compare two Liberty views of one block arc by arc.

Prints every timing arc and pin capacitance whose tables differ, with the
largest rise and fall of any table value, and exits 1 when an arc or pin is
found in one view only or a file cannot be read.

Tables on the same index points are compared value by value. A table whose
index points differ from the first view's is interpolated (bilinear, or linear
in one dimension) at the first view's points inside its range, and points
outside it are skipped and counted, never extrapolated. Each arc's change at
the first index point of its tables (smallest slew and smallest load, which is
the pin's own capacitance on an output) is then listed as well, first value
against first value.
"""
import argparse
import itertools
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;|values\s*\(([^;]*)\)\s*;'
                   r'|(index_\d)\s*\(\s*"([^"]*)"\s*\)\s*;', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?')


class Table:
    def __init__(self, template, values, rows, own_index):
        self.template, self.values, self.rows, self.own_index = template, values, rows, own_index
        self.variables, self.index = [], []


def read_view(path):
    text = open(path).read()
    arcs, pins, templates = {}, {}, {}
    stack, timing, template, own_index = [], None, None, {}
    for match in TOKEN.finditer(text):
        group, name, attribute, value, values, index, points = match.groups()
        if group:
            stack.append((group, name.strip().strip('"')))
            own_index = {}
            if group == 'timing':
                timing = {'tables': {}}
            elif group == 'lu_table_template':
                template = templates[stack[-1][1]] = {}
            continue
        if match.group(0) == '}':
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
            group, name = stack.pop()
            if group == 'timing':
                pin = [n for g, n in stack if g in ('pin', 'bus')][-1]
                key = (pin, timing.get('related_pin', ''), timing.get('timing_type', ''),
                       timing.get('timing_sense', ''), timing.get('when', ''), timing.get('sdf_cond', ''))
                if key in arcs:
                    raise ValueError(f'{path}: arc {key} appears twice')
                arcs[key] = timing['tables']
                timing = None
            elif group == 'lu_table_template':
                template = None
            own_index = {}
            continue
        if attribute:
            if timing is not None:
                timing[attribute] = value.strip()
            elif template is not None:
                template[attribute] = value.strip()
            elif attribute == 'capacitance' and stack and stack[-1][0] == 'pin':
                pins[stack[-1][1]] = float(value)
            continue
        if values is not None and timing is not None:
            rows = [[float(x) for x in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', values)]
            timing['tables'][stack[-1][0]] = Table(stack[-1][1], [float(x) for x in NUMBER.findall(values)], rows,
                                                   own_index)
            continue
        if index:
            numbers = [float(x) for x in NUMBER.findall(points)]
            if template is not None:
                template[index] = numbers
            else:
                own_index[index] = numbers
    if stack:
        raise ValueError(f'{path}: {len(stack)} groups left open')
    if not arcs:
        raise ValueError(f'{path}: no timing arcs')
    for key, tables in arcs.items():
        for name, table in tables.items():
            axes(table, templates, f'{path}: table {name} of {key}')
    return arcs, pins


def axes(table, templates, where):
    if table.template not in templates:
        if table.template not in ('', 'scalar'):
            raise ValueError(f'{where}: template {table.template} is not defined')
        if len(table.values) != 1:
            raise ValueError(f'{where}: a scalar table holds {len(table.values)} values')
        return
    template = templates[table.template]
    for number in (1, 2, 3):
        variable = template.get(f'variable_{number}')
        if variable is None:
            break
        index = table.own_index.get(f'index_{number}', template.get(f'index_{number}'))
        if not index:
            raise ValueError(f'{where}: no index_{number}')
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise ValueError(f'{where}: index_{number} does not rise')
        table.variables.append(variable)
        table.index.append(index)
    if len(table.index) not in (1, 2):
        raise ValueError(f'{where}: {len(table.index)} table dimensions')
    shape = [1, len(table.index[0])] if len(table.index) == 1 else [len(index) for index in table.index]
    if [len(table.rows)] + sorted({len(row) for row in table.rows}) != shape:
        raise ValueError(f'{where}: values do not match the {" x ".join(map(str, shape))} index')


def bracket(index, x):
    if x in index:
        return index.index(x), index.index(x), 0.0
    high = next(at for at, point in enumerate(index) if point > x)
    return high - 1, high, (x - index[high - 1]) / (index[high] - index[high - 1])


def interpolate(table, point):
    if len(table.index) == 1:
        low, high, weight = bracket(table.index[0], point[0])
        return table.values[low] + (table.values[high] - table.values[low]) * weight
    width = len(table.index[1])
    row_low, row_high, row_weight = bracket(table.index[0], point[0])
    column_low, column_high, column_weight = bracket(table.index[1], point[1])
    across = [table.values[row * width + column_low]
              + (table.values[row * width + column_high] - table.values[row * width + column_low]) * column_weight
              for row in (row_low, row_high)]
    return across[0] + (across[1] - across[0]) * row_weight


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--top', type=int, default=30, help='arcs to list, largest change first')
    args = parser.parse_args()
    try:
        before_arcs, before_pins = read_view(args.before)
        after_arcs, after_pins = read_view(args.after)
    except (OSError, ValueError) as error:
        print(f'FAIL liberty-diff: {error}')
        return 1

    missing = sorted(set(before_arcs) ^ set(after_arcs)) + sorted(set(before_pins) ^ set(after_pins))
    for item in missing:
        print(f'only in one view: {item}')

    changes = []
    interpolated = moved_first = compared = skipped = uncompared = 0
    for key in set(before_arcs) & set(after_arcs):
        rise = fall = first_rise = first_fall = 0.0
        points = 0
        for name in set(before_arcs[key]) | set(after_arcs[key]):
            old, new = before_arcs[key].get(name), after_arcs[key].get(name)
            if old is None or new is None:
                print(f'FAIL liberty-diff: table {name} of {key} is in one view only')
                return 1
            if old.variables != new.variables:
                print(f'FAIL liberty-diff: table {name} of {key} changed variables '
                      f'({", ".join(old.variables) or "scalar"} against {", ".join(new.variables) or "scalar"})')
                return 1

            # same index points
            if old.index == new.index:
                for a, b in zip(old.values, new.values):
                    rise, fall = max(rise, b - a), min(fall, b - a)
                points += len(old.values)

            # other index points, at the first view's points inside the second's range
            else:
                interpolated += 1
                moved_first += [index[0] for index in old.index] != [index[0] for index in new.index]
                for at, point in enumerate(itertools.product(*old.index)):
                    if not all(index[0] <= x <= index[-1] for index, x in zip(new.index, point)):
                        skipped += 1
                        continue
                    change = interpolate(new, point) - old.values[at]
                    rise, fall = max(rise, change), min(fall, change)
                    compared += 1
                    points += 1

            # each table's own first point, smallest slew and load
            first_rise = max(first_rise, new.values[0] - old.values[0])
            first_fall = min(first_fall, new.values[0] - old.values[0])
        uncompared += points == 0
        if rise or fall or first_rise or first_fall:
            changes.append((max(rise, -fall), key, rise, fall, first_rise, first_fall))
    changes.sort(key=lambda change: (-change[0], change[1]))

    differ = sum(1 for change in changes if change[2] or change[3])
    print(f'{len(before_arcs)} arcs in {args.before}, {len(after_arcs)} in {args.after}, {differ} differ')
    if not interpolated:
        print(f'{"pin":16} {"related":8} {"type":16} {"largest rise":>13} {"largest fall":>13}')
        for _, (pin, related, kind, *_), rise, fall, *_ in changes[:args.top]:
            print(f'{pin:16} {related:8} {kind:16} {rise:13.2f} {fall:13.2f}')
    else:
        first_differ = sum(1 for change in changes if change[4] or change[5])
        print(f'{interpolated} tables on other index points ({moved_first} with another first point) interpolated '
              f'at {compared} points of the first view, {skipped} points outside the second view\'s range skipped, '
              f'{uncompared} arcs without a point in common')
        print(f'{first_differ} arcs differ at the first index point of their tables')
        print(f'{"pin":16} {"related":8} {"type":16} {"largest rise":>13} {"largest fall":>13} '
              f'{"first rise":>11} {"first fall":>11}')
        for _, (pin, related, kind, *_), rise, fall, first_rise, first_fall in changes[:args.top]:
            print(f'{pin:16} {related:8} {kind:16} {rise:13.2f} {fall:13.2f} {first_rise:11.2f} {first_fall:11.2f}')
    capacitance = [(pin, before_pins[pin], after_pins[pin]) for pin in sorted(set(before_pins) & set(after_pins))
                   if before_pins[pin] != after_pins[pin]]
    print(f'{len(capacitance)} pin capacitances differ')
    for pin, old, new in capacitance[:args.top]:
        print(f'{pin:16} {old:.4f} -> {new:.4f}')
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
