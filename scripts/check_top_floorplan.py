#!/usr/bin/env python3
"""Hold the placed dfe_top to its floorplan.

usage: check_top_floorplan.py PLACED.def TILE.lef SRAM.lef SOUTH_PINS.txt FLOW_DIR SIGNOFF.toml

Exits 0 when every check passes and 1 otherwise, also when a file is missing or a
section of the DEF can't be read.
"""

import re
import sys
import tomllib
from pathlib import Path

RATIO_RANGE = (1.8, 2.2)
MAX_CHANNEL_UM = 10.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
NORTH_PORTS = ("clk_dsp", "pclk", "rst_dsp_n", "presetn", "paddr", "psel", "penable", "pwrite",
               "pwdata", "prdata", "pready", "pslverr", "irq", "scan_en", "scan_in", "scan_out")
SOUTH_PORTS = ("adc_data", "adc_valid", "ldpc_data", "ldpc_valid", "ldpc_ready")
TOLERANCE_UM = 0.05
SOURCE_INSET_UM = 0.1

# orientation: (x sign, y sign); the pin edge of a macro whose pins sit on its west edge in R0
FLIPS_X = {"N": False, "FS": False, "S": True, "FN": True}


class Failure(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Failure("no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)

    pins = {}
    supply_pins = set()
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and ("USE POWER" in entry or "USE GROUND" in entry):
            supply_pins.update(re.findall(r"\+\s+LAYER\s+(\S+)", entry))
        elif name and layer and place:
            pins[unescape(name.group(1))] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
        elif name:
            raise Failure(f"pin {name.group(1)} is not placed")

    special = section(text, "SPECIALNETS")
    nets = section(text, "NETS")
    return die, components, pins, supply_pins, special, nets, supply_straps(special, scale)


def supply_straps(special, scale):
    """Rectangles of each supply net's straps, by net and layer, in um."""
    straps = {}
    for block in re.split(r"^\s*-\s+", special, flags=re.M)[1:]:
        net = block.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", block):
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            box = (min(x0, x1) - half * (x0 == x1), min(y0, y1) - half * (y0 == y1),
                   max(x0, x1) + half * (x0 == x1), max(y0, y1) + half * (y0 == y1))
            straps.setdefault((net, layer), []).append(tuple(value / scale for value in box))
    return straps


def read_macro(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {name}\b(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"no MACRO {name} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Failure(f"no SIZE for {name}")
    width, height = float(size.group(1)), float(size.group(2))
    edges = set()
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
            continue
        for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2)):
            x0, _, x1, _ = (float(value) for value in rect.groups())
            if x0 <= TOLERANCE_UM:
                edges.add("west")
            elif x1 >= width - TOLERANCE_UM:
                edges.add("east")
            else:
                edges.add("inside")
    return width, height, edges


def port_group(pin):
    return pin.split("[")[0]


def main(argv):
    if len(argv) != 7:
        print(__doc__.strip())
        return 1
    def_path, tile_lef, sram_lef, pin_file, flow_dir, signoff_path = argv[1:]
    checks = []

    def check(name, passed, detail):
        checks.append((name, passed, detail))

    die, components, pins, supply_pins, special, nets, straps = read_def(def_path)
    tile_width, tile_height, _ = read_macro(tile_lef, "dfe_tile")
    sram_width, sram_height, sram_edges = read_macro(sram_lef, "fakeram_256x64")
    width, height = die[2] - die[0], die[3] - die[1]

    # outline
    ratio = width / height
    check("outline ratio", RATIO_RANGE[0] <= ratio <= RATIO_RANGE[1],
          f"{width:.1f} x {height:.1f} um, {ratio:.2f} (about 2:1, {RATIO_RANGE[0]} to {RATIO_RANGE[1]})")

    # tile array
    tiles = {}
    for name, (master, x, y, orient) in components.items():
        match = re.fullmatch(r"u_tile(\d)", name)
        if master == "dfe_tile" and match:
            tiles[int(match.group(1))] = (x, y, orient)
    if sorted(tiles) != list(range(8)):
        raise Failure(f"tiles found: {sorted(tiles)}")
    south = [tiles[index] for index in range(4)]
    north = [tiles[7 - column] for column in range(4)]
    check("south row R0", all(orient == "N" for _, _, orient in south), " ".join(o for _, _, o in south))
    check("north row mirrored", all(orient == "FN" for _, _, orient in north), " ".join(o for _, _, o in north))
    check("rows level", max(abs(y - south[0][1]) for _, y, _ in south) < TOLERANCE_UM
          and max(abs(y - north[0][1]) for _, y, _ in north) < TOLERANCE_UM, "tile bottoms")
    check("north row above south row", north[0][1] > south[0][1], f"{south[0][1]:.2f} / {north[0][1]:.2f} um")
    check("tile 4 above tile 3, tile 7 above tile 0",
          abs(tiles[4][0] - tiles[3][0]) < 0.5 and abs(tiles[7][0] - tiles[0][0]) < 0.5,
          f"x {tiles[3][0]:.2f}/{tiles[4][0]:.2f}, {tiles[0][0]:.2f}/{tiles[7][0]:.2f} um")
    channels = []
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            channels.append(right[0] - left[0] - tile_width)
    channels.append(north[0][1] - south[0][1] - tile_height)
    check("channels", all(0 < gap <= MAX_CHANNEL_UM for gap in channels),
          "widths " + " ".join(f"{gap:.2f}" for gap in channels) + f" um, at most {MAX_CHANNEL_UM}")

    # SRAMs
    array_west = min(x for x, _, _ in south)
    array_east = max(x for x, _, _ in south) + tile_width
    srams = {name: value for name, value in components.items() if value[0] == "fakeram_256x64"}
    fifo = {name: value for name, value in srams.items() if "fifo" in name.lower()}
    capture = {name: value for name, value in srams.items() if "capture" in name.lower()}
    check("SRAM count", len(fifo) == 4 and len(capture) == 5, f"{len(fifo)} FIFO, {len(capture)} capture")
    check("FIFO east of the array", all(x >= array_east for _, x, _, _ in fifo.values()), "")
    check("capture west of the array", all(x + sram_width <= array_west for _, x, _, _ in capture.values()), "")
    check("FIFO in two columns", len({round(x, 2) for _, x, _, _ in fifo.values()}) == 2, "")
    check("capture in two columns", len({round(x, 2) for _, x, _, _ in capture.values()}) == 2, "")
    if sram_edges != {"west"}:
        raise Failure(f"SRAM pins on {sorted(sram_edges)}, expected the west edge alone")
    for group, want in ((fifo, "west"), (capture, "east")):
        for name, (_, _, _, orient) in group.items():
            if orient not in FLIPS_X:
                check(f"{name} orientation", False, orient)
                continue
            facing = "east" if FLIPS_X[orient] else "west"
            check(f"{name} pins face {want}", facing == want, f"{orient}, pins {facing}")

    # pins
    for pin, (layer, x, y) in pins.items():
        group = port_group(pin)
        if group in SOUTH_PORTS:
            check(f"pin {pin} south", abs(y - die[1]) < 0.5, f"y {y:.2f}")
        elif group in NORTH_PORTS:
            check(f"pin {pin} north", abs(y - die[3]) < 0.5, f"y {y:.2f}")
        else:
            check(f"pin {pin} side", False, "not a port of the floorplan")
        check(f"pin {pin} layer", int(layer.lstrip("M")) <= TOP_SIGNAL_LAYER, layer)

    order = []
    for line in Path(pin_file).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        port, corner, distance, layer = line.split()
        order.append(port)
        want = float(distance) if corner == "west" else width - float(distance)
        if port not in pins:
            check(f"pin {port} in the order file", False, "missing from the DEF")
            continue
        check(f"pin {port} at its place", abs(pins[port][1] - want) < 0.1, f"{pins[port][1]:.3f} for {want:.3f}")
    placed = [pins[port][1] for port in order if port in pins]
    check("south pin order", placed == sorted(placed), f"{len(order)} pins west to east")

    # layers
    signal_layers = {int(layer[1:]) for layer in re.findall(r"\b(M\d)\b", nets)}
    check("signal wires at most M7", not signal_layers or max(signal_layers) <= TOP_SIGNAL_LAYER,
          f"layers {sorted(signal_layers)}")
    check("supply on M8 and M9", SUPPLY_LAYERS <= set(re.findall(r"\b(M\d)\b", special)), "")
    check("supply pins on M9", supply_pins == {"M9"}, " ".join(sorted(supply_pins)))
    settings = {}
    scripts = [path for path in sorted(Path(flow_dir).glob("*.tcl")) if path.name != "tile_views.tcl"]
    for script in scripts:
        for name, value in re.findall(r"^\s*set\s+(signal_layers|clock_layers)\s+(\S+)", script.read_text(), re.M):
            settings[name] = value
    for script in scripts:
        for match in re.finditer(r"set_routing_layers\s+(.*)", script.read_text()):
            words = re.sub(r"\$(\w+)", lambda word: settings.get(word.group(1), word.group(0)), match.group(1))
            tops = [int(top) for top in re.findall(r"M\d+-M(\d+)", words)]
            check(f"{script.name} routing layers", len(tops) == 2 and max(tops) <= TOP_SIGNAL_LAYER, words.strip())

    # the bumps' feed points of sign-off's IR check lie on straps of their nets
    sources = tomllib.loads(Path(signoff_path).read_text()).get("power", {}).get("sources", {})
    check("bump sources", set(sources) == {"VDD", "VSS"}, " ".join(sorted(sources)) or "none")
    for net, points in sources.items():
        missed = [f"({x}, {y})" for layer, x, y in points
                  if not any(x0 + SOURCE_INSET_UM <= x <= x1 - SOURCE_INSET_UM and y0 + SOURCE_INSET_UM <= y <= y1 - SOURCE_INSET_UM
                             for x0, y0, x1, y1 in straps.get((net, layer), []))]
        check(f"{net} sources on its straps", points and not missed,
              f"{len(points)} points" + (", off the straps: " + " ".join(missed[:4]) if missed else ""))

    failed = [item for item in checks if not item[1]]
    for name, passed, detail in checks:
        if not passed or not name.startswith("pin "):
            print(f"{'PASS' if passed else 'FAIL'} {name} {detail}".rstrip())
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
