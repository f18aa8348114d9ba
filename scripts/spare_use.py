#!/usr/bin/env python3
"""Lists which spare cells of a level a later release uses and which are left, from its DEF.

The spares are those of the level's committed list (doc/spares). A gate, buffer or flop is free
while its outputs are open and every signal input is on its group's tie net, and used otherwise; a
flop's clock input stays on the clock tree either way. A tie cell is used when its net reaches a
cell outside its group. Pin directions come from the LEFs. Each line gives the group, the cell, its
master, used or free, and for a used cell the net that it drives. With --check the list is compared
with a committed one and the exit status is 1 where they differ. A DEF without a NETS section, a
spare of the list that the DEF lacks, or a master or group tie cell that cannot be found, is an
error (exit status 2).

Seen to fail: --check against a copy of a committed list with one cell's state changed, and against
a copy of the layout with one spare's input lifted onto a logic net and its output left open.
"""

import argparse
import re
import sys


class InputError(Exception):
    pass


def read_spares(path):
    spares = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise InputError(f"{path}: unread line: {line.strip()}")
            spares.append((int(fields[0]), fields[1], fields[2]))
    if not spares:
        raise InputError(f"{path}: no spare cells")
    return spares


def read_pins(paths):
    """for each macro, its pins' direction and use: {macro: {pin: {"DIRECTION": ..., "USE": ...}}}"""
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                macros[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro][pin] = {"DIRECTION": None, "USE": "SIGNAL"}
            elif macro and pin and words[0] in ("DIRECTION", "USE"):
                macros[macro][pin][words[0]] = words[1]
            elif words[0] == "END" and words[1] in (macro, pin):
                pin = None
                macro = None if words[1] == macro else macro
    if not macros:
        raise InputError("the LEFs hold no macro")
    return macros


def read_nets(path, names):
    """for each spare, its pins by net: {cell: {pin: net}}"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no NETS section")
    pins = {name: {} for name in names}
    members = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        net = entry.group(1).replace("\\", "")
        cells = re.findall(r"\( (\S+) (\S+) \)", entry.group(2).split("+ ROUTED")[0])
        members[net] = [cell.replace("\\", "") for cell, _ in cells]
        for cell, pin in cells:
            cell = cell.replace("\\", "")
            if cell in pins:
                pins[cell][pin] = net
    missing = [name for name in names if not pins[name]]
    if missing:
        raise InputError(f"{path}: spare cells without pins on any net: {', '.join(missing[:5])}")
    return pins, members


def listing(level, release, sources, spares, pins, members, macros):
    lines = []
    used = 0
    ties = {group: next(iter(pins[name].values())) for group, name, _ in spares if name.endswith("_tie")}
    for group, name, master in spares:
        group_prefix = f"spare_{group:02d}_"
        if master not in macros:
            raise InputError(f"master {master} of {name} is in no LEF")
        if group not in ties:
            raise InputError(f"group {group} has no tie cell")
        if name.endswith("_tie"):
            net = ties[group]
            outside = [cell for cell in members[net] if not cell.startswith(group_prefix)]
            state, driven = ("used", net) if outside else ("free", "")
        else:
            master_pins = macros[master]
            outputs = [pins[name][pin] for pin in sorted(master_pins)
                       if master_pins[pin]["DIRECTION"] == "OUTPUT" and pin in pins[name]]
            lifted = [pin for pin, data in master_pins.items()
                      if data["DIRECTION"] == "INPUT" and data["USE"] == "SIGNAL" and pins[name].get(pin) != ties[group]]
            state, driven = ("used", " ".join(outputs)) if outputs or lifted else ("free", "")
        used += state == "used"
        lines.append(f"{group:<7d}  {name:<24s}  {master:<24s}  {state:<5s}  {driven}".rstrip())
    header = [f"# spare cells of {level} in release {release}: {used} of {len(spares)} used, {len(spares) - used} free",
              f"# generated by scripts/spare_use.py from {sources} (make spare-lists)",
              "# group  cell                      master                    state  net driven"]
    return "\n".join(header + lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--spares", required=True, help="the level's committed spare list")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the spares' masters")
    parser.add_argument("--source", required=True, help="the DEF's name in the project, for the header")
    parser.add_argument("--out", help="writes the list")
    parser.add_argument("--check", help="compares with this committed list")
    arguments = parser.parse_args()
    try:
        spares = read_spares(arguments.spares)
        macros = read_pins(arguments.lef)
        pins, members = read_nets(arguments.def_file, [name for _, name, _ in spares])
        text = listing(arguments.level, arguments.release, f"{arguments.spares} and {arguments.source}",
                       spares, pins, members, macros)
        committed = None
        if arguments.check:
            with open(arguments.check) as handle:
                committed = handle.read()
    except (InputError, OSError) as error:
        print(f"FAIL spare use {arguments.level} {arguments.release}: {error}")
        return 2
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    if committed is not None:
        if committed != text:
            print(f"FAIL spare use {arguments.level} {arguments.release}: {arguments.check} differs from the layout")
            return 1
        print(f"PASS spare use {arguments.level} {arguments.release}: {arguments.check} equals the layout's, {text.splitlines()[0].split(': ')[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
