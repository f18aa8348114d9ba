#!/usr/bin/env python3
"""Compare two Liberty views of one block arc by arc.

Prints every timing arc and pin capacitance whose tables differ, with the
largest rise and fall of any table value, and exits 1 when an arc or pin is
found in one view only or a file cannot be read.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;|values\s*\(([^;]*)\)\s*;', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?')


def read_view(path):
    text = open(path).read()
    arcs, pins = {}, {}
    stack, timing = [], None
    for match in TOKEN.finditer(text):
        group, name, attribute, value, table = match.groups()
        if group:
            stack.append((group, name.strip().strip('"')))
            if group == 'timing':
                timing = {'tables': {}}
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
            continue
        if attribute:
            if timing is not None:
                timing[attribute] = value.strip()
            elif attribute == 'capacitance' and stack and stack[-1][0] == 'pin':
                pins[stack[-1][1]] = float(value)
            continue
        if table is not None and timing is not None:
            timing['tables'][stack[-1][0]] = [float(x) for x in NUMBER.findall(table)]
    if stack:
        raise ValueError(f'{path}: {len(stack)} groups left open')
    if not arcs:
        raise ValueError(f'{path}: no timing arcs')
    return arcs, pins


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
    for key in set(before_arcs) & set(after_arcs):
        rise = fall = 0.0
        for name in set(before_arcs[key]) | set(after_arcs[key]):
            old, new = before_arcs[key].get(name, []), after_arcs[key].get(name, [])
            if len(old) != len(new):
                print(f'FAIL liberty-diff: table {name} of {key} changed shape')
                return 1
            for a, b in zip(old, new):
                rise, fall = max(rise, b - a), min(fall, b - a)
        if rise or fall:
            changes.append((max(rise, -fall), key, rise, fall))
    changes.sort(key=lambda change: (-change[0], change[1]))

    print(f'{len(before_arcs)} arcs in {args.before}, {len(after_arcs)} in {args.after}, '
          f'{len(changes)} differ')
    print(f'{"pin":16} {"related":8} {"type":16} {"largest rise":>13} {"largest fall":>13}')
    for _, (pin, related, kind, *_), rise, fall in changes[:args.top]:
        print(f'{pin:16} {related:8} {kind:16} {rise:13.2f} {fall:13.2f}')
    capacitance = [(pin, before_pins[pin], after_pins[pin]) for pin in sorted(set(before_pins) & set(after_pins))
                   if before_pins[pin] != after_pins[pin]]
    print(f'{len(capacitance)} pin capacitances differ')
    for pin, old, new in capacitance[:args.top]:
        print(f'{pin:16} {old:.4f} -> {new:.4f}')
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
