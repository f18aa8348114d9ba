#!/usr/bin/env python3
"""Holds each level's placed or routed DEF to the specification's SLVT share, the tile's
utilization and both outlines.

SLVT share: cells whose master ends in _SL over all standard cells, where a standard cell is one of
LEF class CORE. Taps (CORE WELLTAP), fill and decap (CORE SPACER) and macros (BLOCK, the tiles and
SRAMs in the top) are left out of both counts; the share with taps counted is printed too.
Utilization: the floorplan's record gives the netlist with scan flops over the core at sizing,
which must be 58% within half a point; the placed figure (cells and taps over the core, from the
DEF) is reported. Outlines: the tile's height over width within 5% of 1, the top's width over
height from 1.8 to 2.2.

Seen to fail: --slvt-limit 0.01 (the tile has about 4% SLVT cells), and a DEF without a
COMPONENTS section, which ends with "FAIL input" and exit status 2.
"""

import argparse
import json
import re
import sys

SLVT_LIMIT = 0.32
UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.005
TILE_ASPECT_TOLERANCE = 0.05
TOP_RATIO = (1.8, 2.2)


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    masters = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", match.group(2), re.M)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if not kind or not size:
                raise InputError(f"{path}: {match.group(1)} has no class or size")
            masters[match.group(1)] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    if not masters:
        raise InputError("no cells in the LEF files")
    return masters


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not rows:
        raise InputError(f"{path}: no units, die area or rows")
    if not components:
        raise InputError(f"{path}: no COMPONENTS section")
    scale = float(units.group(1))
    masters = re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M)
    if len(masters) != int(components.group(1)):
        raise InputError(f"{path}: {len(masters)} components read of {components.group(1)}")
    spares = [master for name, master in masters if name.startswith("spare_")]
    xl, yl, xh, yh = (int(value) / scale for value in die.groups())
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        if int(count_y) != 1:
            raise InputError(f"{path}: a row of {count_y} sites upright")
        boxes.append((int(x) / scale, int(y) / scale, (int(x) + int(count_x) * int(step_x)) / scale))
    return {"die": (xh - xl, yh - yl), "rows": boxes, "masters": [master for _, master in masters], "spares": spares}


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def core_area(design):
    # every row is one site high, so the core is the rows' extent plus one row height
    boxes = design["rows"]
    heights = sorted({y for _, y, _ in boxes})
    if len(heights) < 2:
        raise InputError("fewer than two rows")
    row_height = heights[1] - heights[0]
    width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
    return width * (heights[-1] + row_height - heights[0])


def flavours(checks, level, design, lef, limit):
    cells = fast = taps = fast_taps = 0
    for master in design["masters"]:
        if master not in lef:
            raise InputError(f"{level}: master {master} is in no LEF")
        kind = lef[master][0]
        if kind == ["CORE"]:
            cells += 1
            fast += master.endswith("_SL")
        elif kind == ["CORE", "WELLTAP"]:
            taps += 1
            fast_taps += master.endswith("_SL")
    if not cells:
        raise InputError(f"{level}: no standard cells")
    share = fast / cells
    checks.expect(share <= limit, f"{level} SLVT share",
                  f"{fast} of {cells} standard cells, {100 * share:.1f}% (at most {100 * limit:.0f}%); "
                  f"{100 * (fast + fast_taps) / (cells + taps):.1f}% with the {taps} taps counted")


def utilization(level, design, lef):
    # the level's own cells and taps over the core that the macros leave free, with and without
    # the spare groups
    core = core_area(design) - sum(lef[m][1] for m in design["masters"] if lef[m][0][0] == "BLOCK")
    cells = sum(lef[m][1] for m in design["masters"] if lef[m][0] in (["CORE"], ["CORE", "WELLTAP"], ["CORE", "TIELOW"]))
    spares = sum(lef[m][1] for m in design["spares"])
    print(f"note {level} utilization placed: cells and taps {100 * cells / core:.2f}% of the {core:.1f} um2 free core, "
          f"{100 * (cells - spares) / core:.2f}% without the {len(design['spares'])} spare cells ({spares:.1f} um2)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-record", required=True, help="the tile floorplan's figures (JSON)")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and tile LEFs")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    arguments = parser.parse_args()

    checks = Checks()
    try:
        lef = read_lef(arguments.lef)
        tile = read_def(arguments.tile_def)
        top = read_def(arguments.top_def)
        try:
            record = json.loads(read_text(arguments.tile_record))
            sized = (record["netlist_area_um2"] + record["scan_area_um2"]) / record["core_area_um2"]
        except (json.JSONDecodeError, KeyError, TypeError, ZeroDivisionError) as error:
            raise InputError(f"{arguments.tile_record}: {error!r}")

        flavours(checks, "dfe_tile", tile, lef, arguments.slvt_limit)
        flavours(checks, "dfe_top", top, lef, arguments.slvt_limit)

        checks.expect(abs(sized - UTILIZATION) <= UTILIZATION_TOLERANCE, "dfe_tile utilization at sizing",
                      f"netlist with scan flops {100 * sized:.2f}% of the core (58% within 0.5)")
        utilization("dfe_tile", tile, lef)
        utilization("dfe_top", top, lef)

        width, height = tile["die"]
        checks.expect(abs(height / width - 1) <= TILE_ASPECT_TOLERANCE, "dfe_tile outline",
                      f"{width:.2f} x {height:.2f} um, height over width {height / width:.3f} (1 within 0.05)")
        width, height = top["die"]
        checks.expect(TOP_RATIO[0] <= width / height <= TOP_RATIO[1], "dfe_top outline",
                      f"{width:.2f} x {height:.2f} um, width over height {width / height:.3f} "
                      f"({TOP_RATIO[0]} to {TOP_RATIO[1]})")
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2
    print(f"{'FAIL' if checks.failed else 'PASS'} SLVT, utilization and outlines: {checks.failed} checks failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
