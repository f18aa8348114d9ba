#!/usr/bin/env python3
"""Puts the wiring of the rerouted nets from the routing session's DEF into the patched DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def net_entries(path):
    """the DEF's lines, and each regular net's entry as its name and first and last line index"""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        if name is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                sys.exit(f"splice: unread line {index + 1} of {path}: {line.strip()}")
            name = match[1].replace("\\", "")
            first = index
        if line.rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    if not entries:
        sys.exit(f"splice: {path} has no nets")
    return lines, entries


def connections(text):
    return re.findall(r"\( (\S+ \S+) \)", text.split("+ ROUTED")[0])


with open(args.nets) as handle:
    nets = [line.strip() for line in handle if line.strip()]
patched, patched_entries = net_entries(args.patched)
routed, routed_entries = net_entries(args.routed)

replacements = {}
for net in nets:
    if net not in patched_entries or net not in routed_entries:
        sys.exit(f"splice: net {net} is missing from a DEF")
    first, last = patched_entries[net]
    old = "".join(patched[first:last + 1])
    start, end = routed_entries[net]
    new = "".join(routed[start:end + 1])
    if "+ ROUTED" in old:
        sys.exit(f"splice: net {net} still has wires in the patched DEF")
    if "+ ROUTED" not in new:
        sys.exit(f"splice: net {net} was not routed")
    if sorted(connections(old)) != sorted(connections(new)):
        sys.exit(f"splice: net {net} has other pins in the routed DEF")
    replacements[first] = (last, new)

with open(args.out, "w") as handle:
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new = replacements[index]
            handle.write(new)
            index = last + 1
        else:
            handle.write(patched[index])
            index += 1
print(f"splice: wiring of {len(replacements)} nets put into {args.out}")
