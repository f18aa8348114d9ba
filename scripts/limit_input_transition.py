#!/usr/bin/env python3
"""Writes a copy of a Liberty view whose input pins carry a tighter max_transition, for the layout."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lib")
parser.add_argument("out")
parser.add_argument("--max", type=float, required=True, help="the limit, in the view's time unit")
parser.add_argument("--skip", nargs="*", default=[], help="input pins or buses left as they are")
parser.add_argument("--expect", type=int, required=True, help="the number of pins and buses to be limited")
args = parser.parse_args()

OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
lines = open(args.lib).read().split("\n")
edits = {}
stack = []
limited = []
for number, line in enumerate(lines):
    match = OPEN.match(line)
    if match:
        stack.append({"kind": match[1], "name": match[2], "line": number, "direction": None, "limit": None,
                      "pins": 0})
    elif stack:
        group = stack[-1]
        direction = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
        if direction:
            group["direction"] = direction[1]
        if re.match(r"^\s*max_transition\s*:", line):
            group["limit"] = number
    closes = line.count("}") - line.count("{") + (1 if match else 0)
    for _ in range(max(closes, 0)):
        if not stack:
            sys.exit(f"FAIL limit_input_transition: unbalanced groups in {args.lib}, line {number + 1}")
        group = stack.pop()
        if group["kind"] not in ("pin", "bus"):
            continue
        bus = next((outer for outer in reversed(stack) if outer["kind"] == "bus"), None)
        if bus is not None and group["kind"] == "pin":
            bus["pins"] += 1
        direction = group["direction"] or (bus["direction"] if bus else None)
        skipped = group["name"] in args.skip or (bus is not None and bus["name"] in args.skip)
        if direction != "input" or skipped or (group["kind"] == "bus" and group["pins"]):
            continue
        indent = re.match(r"^(\s*)", lines[group["line"]])[1] + "  "
        text = f"{indent}max_transition : {args.max:g};"
        if group["limit"] is not None:
            edits[group["limit"]] = ("replace", text)
        else:
            edits[group["line"]] = ("after", text)
        limited.append(group["name"])
if stack:
    sys.exit(f"FAIL limit_input_transition: unbalanced groups in {args.lib}")
if len(limited) != args.expect:
    sys.exit(f"FAIL limit_input_transition: {len(limited)} input pins or buses limited in {args.lib}, not {args.expect}")
out = []
for number, line in enumerate(lines):
    kind, text = edits.get(number, (None, None))
    out.append(text if kind == "replace" else line)
    if kind == "after":
        out.append(text)
open(args.out, "w").write("\n".join(out))
print(f"{args.out}: {len(limited)} input pins and buses limited to {args.max:g}")
