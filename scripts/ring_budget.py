#!/usr/bin/env python3
"""Holds the ring's measured shares in the top's ring report to their budgets."""
import argparse
import re
import sys

TILES = [f"tile{index}" for index in range(8)]
SEGMENTS = ["entry", "crossings", "east_turn", "return"]

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tighten", type=float, default=0.0, help="ps taken off every budget")
args = parser.parse_args()

items = {}
with open(args.report) as report:
    for line in report:
        if not line.startswith("budget "):
            continue
        match = re.fullmatch(r"budget (\S+) (-?\d+(?:\.\d+)?) (\d+(?:\.\d+)?)", line.strip())
        if not match:
            sys.exit(f"FAIL check-ring-budget: unread line in {args.report}: {line.strip()}")
        items[match[1]] = (float(match[2]), float(match[3]) - args.tighten)

missing = [name for name in TILES + SEGMENTS + ["top"] if name not in items]
if missing:
    sys.exit(f"FAIL check-ring-budget: {args.report} lacks {', '.join(missing)}")

failed = 0
for name in TILES + SEGMENTS + ["top"]:
    measured, budget = items[name]
    verdict = "within" if measured <= budget else "over"
    failed += verdict == "over"
    print(f"{name:10s} {measured:6.1f} ps of {budget:5.1f} ps  {verdict}")

segments = sum(items[name][0] for name in SEGMENTS)
if abs(segments - items["top"][0]) > 0.5:
    sys.exit(f"FAIL check-ring-budget: the segments add up to {segments:.1f} ps, not the top's {items['top'][0]:.1f} ps")
if failed:
    sys.exit(f"FAIL check-ring-budget: {failed} shares over their budgets")
print(f"PASS check-ring-budget: every tile and the top's share within budget, top {items['top'][0]:.1f} of {items['top'][1]:.0f} ps")
