#!/usr/bin/env python3
"""Pin order file of a hardened block, and the pin check of its hand-off views.

Reads the pins of the block's DEF and writes, in the order they stand along each edge:
  NAME.pins      sections #S, #E, #N and #W, one port a line (south and north edges west to east,
                 east and west edges south to north), the form that pin placers read;
  NAME_pins.csv  name, direction, edge, layer, x and y of the pin's centre in um.
Supply pins go to the CSV only. Then every view must name the same signal ports, bit by bit: the
DEF, the LEF's macro, each Liberty cell and the netlist's module. A pin without a place, a pin off
the die's edges, or a port that one view has and another lacks, fails the check (exit 1)."""
import argparse
import re
import sys


def def_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL handoff-pins: {path} has no PINS section")
    count = int(section.group(1))
    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        pins.append({
            "name": name,
            "direction": direction.group(1) if direction else "",
            "supply": bool(use and use.group(1) in ("POWER", "GROUND")),
            "layer": layer.group(1) if layer else "",
            "box": [int(v) for v in layer.groups()[1:]] if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
        })
    if len(pins) != count:
        raise SystemExit(f"FAIL handoff-pins: {path} declares {count} pins and lists {len(pins)}")
    return units, die, pins


def lef_pins(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise SystemExit(f"FAIL handoff-pins: {path} has no macro {macro}")
    names = set()
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        if not re.search(r"USE (POWER|GROUND)", pin):
            names.add(name.replace("\\", ""))
    return names


def liberty_pins(path, cell):
    text = open(path).read()
    if not re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text):
        raise SystemExit(f"FAIL handoff-pins: {path} has no cell {cell}")
    return {name for name in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text)}


def netlist_ports(path, module):
    text = open(path).read()
    body = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise SystemExit(f"FAIL handoff-pins: {path} has no module {module}")
    names = set()
    for kind, msb, lsb, rest in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body.group(1), re.M):
        for name in (n.strip().replace("\\", "") for n in rest.split(",")):
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                names.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for NAME.pins and NAME_pins.csv")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    args = parser.parse_args()

    units, die, pins = def_pins(args.def_file)
    x0, y0, x1, y1 = die
    failures = []
    edges = {"S": [], "E": [], "N": [], "W": []}
    rows = []
    for pin in pins:
        if pin["supply"] or pin["name"] in args.supplies:
            rows.append((4, 0, (pin["name"], pin["direction"], "supply", pin["layer"], "", "")))
            continue
        if not pin["place"] or not pin["box"]:
            failures.append(f"{pin['name']} has no place in the DEF")
            continue
        x = pin["place"][0] + (pin["box"][0] + pin["box"][2]) / 2
        y = pin["place"][1] + (pin["box"][1] + pin["box"][3]) / 2
        gaps = {"S": y - y0, "N": y1 - y, "W": x - x0, "E": x1 - x}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > units:
            failures.append(f"{pin['name']} lies {gaps[edge] / units:.3f} um inside the die")
            continue
        edges[edge].append((x if edge in "SN" else y, pin["name"]))
        rows.append(("SENW".index(edge), x if edge in "SN" else y,
                     (pin["name"], pin["direction"], edge, pin["layer"], f"{x / units:.3f}", f"{y / units:.3f}")))

    signals = {name for edge in edges.values() for _, name in edge}
    views = {f"LEF {args.lef}": lef_pins(args.lef, args.block), f"netlist {args.netlist}": netlist_ports(args.netlist, args.block)}
    for lib in args.liberty:
        views[f"Liberty {lib}"] = liberty_pins(lib, args.block) - set(args.supplies)
    for view, names in views.items():
        names = names - set(args.supplies)
        for name in sorted(signals - names):
            failures.append(f"{view} lacks {name}")
        for name in sorted(names - signals):
            failures.append(f"{view} has {name}, which the DEF lacks")

    with open(f"{args.out}/{args.block}.pins", "w") as out:
        out.write(f"# pin order of {args.block}, written by scripts/handoff_pins.py from the routed DEF\n")
        for edge in "SENW":
            out.write(f"#{edge}\n")
            for _, name in sorted(edges[edge]):
                out.write(f"{name}\n")
    with open(f"{args.out}/{args.block}_pins.csv", "w") as out:
        out.write("name,direction,edge,layer,x_um,y_um\n")
        for _, _, row in sorted(rows):
            out.write(",".join(row) + "\n")

    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in "SENW")
    if failures:
        for failure in failures[:40]:
            print(f"  {failure}")
        print(f"FAIL handoff-pins: {len(failures)} findings ({counts})")
        sys.exit(1)
    print(f"PASS handoff-pins: {len(signals)} signal pins on every view ({counts})")


if __name__ == "__main__":
    main()
