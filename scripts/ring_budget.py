#!/usr/bin/env python3
"""Holds the ring's measured shares in the top's ring report to their budgets."""
import argparse
import re
import sys

TILES = [f"tile{index}" for index in range(8)]
SEGMENTS = ["entry", "crossings", "east_turn", "return"]
PIN_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)")
CARRY_SECTION = "ring from tile 0's carry flops"

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tighten", type=float, default=0.0, help="ps taken off every budget")
parser.add_argument("--carry-flops", type=float, metavar="PS",
                    help="also holds the ring from tile 0's carry flops, which are bound to PS to carry_out")
parser.add_argument("--setup", type=float, metavar="PS", help="the ring register's setup in the split")
parser.add_argument("--period", type=float, metavar="PS", help="the period less the setup uncertainty")
parser.add_argument("--skew-target", type=float, metavar="PS",
                    help="the clock tree's target for the skew from tile 0's carry flops to the ring register")
args = parser.parse_args()
if args.carry_flops is not None and None in (args.setup, args.period, args.skew_target):
    parser.error("--carry-flops needs --setup, --period and --skew-target")

items = {}
with open(args.report) as report:
    for line in report:
        if not line.startswith("budget "):
            continue
        match = re.fullmatch(r"budget (\S+) (-?\d+(?:\.\d+)?) (\d+(?:\.\d+)?)", line.strip())
        if not match:
            sys.exit(f"FAIL check-ring-budget: unread line in {args.report}: {line.strip()}")
        items[match[1]] = (float(match[2]), float(match[3]) - args.tighten)

# the grade's split names the ring register's clock to output as a share of its own, which a report
# for that split must give
required = TILES + SEGMENTS + ["top"] + (["register"] if args.carry_flops is not None else [])
missing = [name for name in required if name not in items]
if missing:
    sys.exit(f"FAIL check-ring-budget: {args.report} lacks {', '.join(missing)}")

failed = 0
for name in TILES + SEGMENTS + ["top"] + [name for name in items if name not in TILES + SEGMENTS + ["top"]]:
    measured, budget = items[name]
    verdict = "within" if measured <= budget else "over"
    failed += verdict == "over"
    print(f"{name:10s} {measured:6.1f} ps of {budget:5.1f} ps  {verdict}")

segments = sum(items[name][0] for name in SEGMENTS)
if abs(segments - items["top"][0]) > 0.5:
    sys.exit(f"FAIL check-ring-budget: the segments add up to {segments:.1f} ps, not the top's {items['top'][0]:.1f} ps")


def carry_path(path):
    """The first path of the report's section on tile 0's carry flops, item by item."""
    with open(path) as report:
        text = report.read()
    if CARRY_SECTION not in text:
        sys.exit(f"FAIL check-ring-budget: {path} has no path from tile 0's carry flops")
    found = {"tiles": {}, "segments": dict.fromkeys(SEGMENTS[1:], 0.0)}
    segment = None
    capture = []
    for line in text.split(CARRY_SECTION, 1)[1].splitlines():
        pin = PIN_LINE.match(line)
        if "arrival" not in found:
            if re.search(r"\sdata arrival time$", line):
                found["arrival"] = float(line.split()[0])
            elif pin and pin[3] == "u_tile0/clk_dsp":
                found["launch"] = float(pin[2])
            elif pin and pin[3] == "u_tile0/carry_out":
                found["flops"] = float(pin[1])
                segment = "crossings"
            elif pin and segment:
                tile = re.fullmatch(r"u_tile(\d)/carry_out", pin[3])
                if tile:
                    index = int(tile[1])
                    found["tiles"][index] = float(pin[1])
                    segment = "east_turn" if index == 3 else "return" if index == 7 else "crossings"
                else:
                    found["segments"][segment] += float(pin[1])
                    if re.fullmatch(r"u_ring\..*/D", pin[3]):
                        found["register"] = pin[3][:-2]
                        segment = None
            continue
        edge = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk_dsp \(rise edge\)", line)
        term = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)$", line)
        slack = re.match(r"^\s*(-?[\d.]+)\s+slack", line)
        if edge:
            found["edge"] = float(edge[1])
        elif pin:
            capture.append((pin[3], float(pin[2])))
        elif term:
            found[term[3]] = float(term[1])
        elif slack:
            found["slack"] = float(slack[1])
            break
    needed = ["launch", "flops", "register", "arrival", "edge", "clock uncertainty", "library setup time", "slack"]
    lacking = [name for name in needed if name not in found]
    if lacking or sorted(found["tiles"]) != list(range(1, 8)) or not capture:
        sys.exit(f"FAIL check-ring-budget: unread path from tile 0's carry flops in {path}"
                 f" (lacks {', '.join(lacking) or 'tiles 1 to 7 or the capture clock'})")
    if capture[-1][0] != found["register"] + "/CLK":
        sys.exit(f"FAIL check-ring-budget: the path from tile 0's carry flops is captured at {capture[-1][0]},"
                 f" not at {found['register']}/CLK")
    found["capture"] = capture[-1][1] - found["edge"] + found.get("clock reconvergence pessimism", 0.0)
    return found


# The view's arc from tile 0's clock pin counts the tile's own clock insertion, which the top's
# report cannot part from the flops' delay, so the two are held together against the bound and the
# skew target, with the ring register's clock later than tile 0's pin taken off.
carry = None
if args.carry_flops is not None:
    carry = carry_path(args.report)
    tile_budget = items["tile0"][1]
    rest_budget = items["top"][1] - items["entry"][1]
    bound = args.carry_flops - args.tighten
    split = bound + 7 * tile_budget + rest_budget + args.setup
    print(f"from tile 0's carry flops: {bound:.0f} + 7 x {tile_budget:.0f} + {rest_budget:.0f} + {args.setup:.0f} ps setup"
          f" = {split:.0f} ps of {args.period:.0f} ps, {args.period - split:.0f} ps for skew (target {args.skew_target:.0f} ps)")
    if args.period - split < args.skew_target:
        print("FAIL the split leaves less than the skew target")
        failed += 1
    timed = carry["edge"] + carry["clock uncertainty"]
    if abs(timed - args.period) > 0.05:
        sys.exit(f"FAIL check-ring-budget: the report times the carry flops' path in {timed:.1f} ps, not {args.period:.1f} ps")
    lead = carry["capture"] - carry["launch"]
    flops = carry["flops"] - lead
    rest = sum(carry["segments"].values())
    setup = -carry["library setup time"]
    total = flops + sum(carry["tiles"].values()) + rest + setup
    if abs(carry["launch"] + carry["flops"] + sum(carry["tiles"].values()) + rest - carry["arrival"]) > 1.0 \
            or abs(args.period - total - carry["slack"]) > 1.0:
        sys.exit("FAIL check-ring-budget: the path from tile 0's carry flops does not add up to its arrival and slack")
    lines = [("carry flops and skew", flops, bound + args.skew_target)]
    lines += [(f"tile{index}", delay, tile_budget) for index, delay in sorted(carry["tiles"].items())]
    lines += [("top less entry", rest, rest_budget), ("setup", setup, args.setup), ("whole path", total, args.period)]
    print(f"tile 0 clock pin to carry_out {carry['flops']:.1f} ps, the ring register's clock {lead:.1f} ps after tile 0's clock pin")
    for name, measured, budget in lines:
        verdict = "within" if measured <= budget else "over"
        failed += verdict == "over"
        print(f"{name:21s} {measured:6.1f} ps of {budget:5.1f} ps  {verdict}")
    print(f"slack {carry['slack']:.1f} ps")

if failed:
    sys.exit(f"FAIL check-ring-budget: {failed} shares over their budgets")
if carry is None:
    print(f"PASS check-ring-budget: every tile and the top's share within budget, top {items['top'][0]:.1f} of {items['top'][1]:.0f} ps")
else:
    print(f"PASS check-ring-budget: every tile and the top's share within budget, top {items['top'][0]:.1f} of {items['top'][1]:.0f} ps;"
          f" from tile 0's carry flops {total:.1f} of {args.period:.0f} ps")
