#!/usr/bin/env python3
"""Traces the scan chains of a structural netlist and writes their lengths for the shift test.

Each chain runs from scan_in[k] to scan_out[k]. A link passes buffers and inverters, and enters a
hardened block of the netlist at one of its scan_in pins and leaves it at the scan_out pin of the
same index. Every scan flop (SDFH, with QN only, so each one inverts) must sit in exactly one chain.
A chain that forks, ends early or meets a flop twice is reported broken; its length is written as
0, so that the shift test fails it too. The exit status is 1 when a chain is broken or a flop is
left out, and 2 when the netlist cannot be read.

Seen to fail: a copy of the tile's netlist with its first SI pin tied to 1'b0 (make
check-scan-dfe_tile SCAN_FAULT=cut) gives "chain 2 ends after 106 flops" and "90 scan flops in no
chain", with exit status 1. With the first spare flop's SE on scan_en (SCAN_FAULT=spare) it gives
"spare flop dfe_tile/spare_00_flop_1 has SE not tied low".
"""

import argparse
import re
import sys

PASSING = ("BUF", "INV", "HB")
SCAN_FLOP = "SDFH"
SPARE = "spare_"
TIED_PINS = ("D", "SI", "SE")
DEPTH = 64


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bits_of(expression, widths):
    """The single-bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in bits_of(part, widths)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ_]+", expression):
        return [f"constant {expression}"] * int(expression.split("'")[0])
    name = expression.rstrip()
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            widths, instances = {}, []
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declared = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                if declared:
                    _, _, high, low, names = declared.groups()
                    for net in split_top(names):
                        widths[net.strip()] = (int(high), int(low)) if high is not None else None
                    continue
                placed = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not placed:
                    if statement.startswith("assign"):
                        instances.append(("assign", statement, {}))
                        continue
                    raise InputError(f"{path}: module {name}: unread statement {statement[:60]!r}")
                master, instance, connections = placed.groups()
                pins = {}
                for connection in split_top(connections):
                    pin = re.fullmatch(r"\.(\\\S+\s|\w+)\s*\((.*)\)", connection, re.S)
                    if not pin:
                        raise InputError(f"{path}: {instance}: unread connection {connection[:60]!r}")
                    pins[pin.group(1).strip()] = pin.group(2)
                instances.append((master, instance.strip(), pins))
            modules[name] = {"widths": widths, "instances": instances}
    if not modules:
        raise InputError("no modules in the netlists")
    return modules


class Module:
    def __init__(self, name, modules):
        if name not in modules:
            raise InputError(f"module {name} is in no netlist")
        self.name = name
        self.modules = modules
        source = modules[name]
        self.widths = source["widths"]
        self.cells = {}
        self.loads = {}
        for master, instance, pins in source["instances"]:
            if master == "assign":
                sides = re.fullmatch(r"assign\s+(.*?)\s*=\s*(.*)", instance, re.S)
                if not sides:
                    raise InputError(f"{name}: unread assignment {instance[:60]!r}")
                for target, origin in zip(bits_of(sides.group(1), self.widths), bits_of(sides.group(2), self.widths)):
                    self.loads.setdefault(origin, []).append(("assign", target))
                continue
            self.cells[instance] = master
            if master in modules:
                ports = modules[master]
                for pin, expression in pins.items():
                    for bit, net in zip(bits_of(pin, ports["widths"]), bits_of(expression, self.widths)):
                        self.loads.setdefault(net, []).append((instance, bit))
            else:
                for pin, expression in pins.items():
                    for net in bits_of(expression, self.widths):
                        self.loads.setdefault(net, []).append((instance, pin))
        self.pin_net = {(instance, pin): net for net, members in self.loads.items() for instance, pin in members}

    def flops(self):
        return [instance for instance, master in self.cells.items()
                if master.startswith(SCAN_FLOP) and not instance.lstrip("\\").startswith(SPARE)]

    def spares(self):
        return [instance for instance, master in self.cells.items()
                if master.startswith(SCAN_FLOP) and instance.lstrip("\\").startswith(SPARE)]

    def tied_low(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None:
            return False
        if net.startswith("constant ") and set(net.split("'")[1][1:]) <= {"0", "_"}:
            return True
        return any(self.cells.get(cell, "").startswith("TIELO") for cell, _ in self.loads.get(net, []))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loaded = {}
        self.chained = {}

    def module(self, name):
        if name not in self.loaded:
            self.loaded[name] = Module(name, self.modules)
        return self.loaded[name]

    def links(self, module, net, end_port):
        """The flops, blocks and port that a net reaches through buffers and inverters."""
        links, frontier, visited = [], [(net, 0)], set()
        for _ in range(DEPTH):
            following = []
            for current, inverted in frontier:
                if current in visited:
                    continue
                visited.add(current)
                if current == end_port:
                    links.append(("end", None, inverted))
                for instance, pin in module.loads.get(current, []):
                    if instance == "assign":
                        following.append((pin, inverted))
                        continue
                    master = module.cells[instance]
                    if master.startswith(SCAN_FLOP) and pin == "SI":
                        links.append(("flop", instance, inverted))
                    elif master in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                        links.append(("block", (instance, pin), inverted))
                    elif master.startswith(PASSING) and pin == "A":
                        output = module.pin_net.get((instance, "Y"))
                        if output:
                            following.append((output, inverted + master.startswith("INV")))
            frontier = following
            if not frontier:
                break
        return links

    def trace(self, module, path, start_net, end_port):
        """Follows a chain from a net to the port end_port; returns its flops, inverters and fault."""
        seen = self.chained.setdefault(path, set())
        count, inversions, net = 0, 0, start_net
        while True:
            links = self.links(module, net, end_port)
            if not links:
                return count, inversions, f"ends after {count} flops, at net {net}"
            if len(links) > 1:
                return count, inversions, f"forks {len(links)} ways after {count} flops, at net {net}"
            kind, target, inverted = links[0]
            inversions += inverted
            if kind == "end":
                return count, inversions, None
            if kind == "flop":
                if target in seen:
                    return count, inversions, f"meets {target} again"
                seen.add(target)
                count += 1
                net = module.pin_net.get((target, "QN"))
                if net is None:
                    return count, inversions, f"{target} drives nothing"
                continue
            instance, pin = target
            index = re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1)
            inner = self.module(module.cells[instance])
            length, inner_inversions, fault = self.trace(inner, f"{path}/{instance}", f"scan_in[{index}]",
                                                         f"scan_out[{index}]")
            count += length
            inversions += inner_inversions
            if fault:
                return count, inversions, f"in {instance}: {fault}"
            net = module.pin_net.get((instance, f"scan_out[{index}]"))
            if net is None:
                return count, inversions, f"{instance} scan_out[{index}] drives nothing"

    def unchained(self, module, path):
        """Scan flops of the module and of its blocks, at every depth, that no chain reached."""
        missing = len(set(module.flops()) - self.chained.get(path, set()))
        for instance, master in module.cells.items():
            if master in self.modules:
                missing += self.unchained(self.module(master), f"{path}/{instance}")
        return missing

    def spare_faults(self, module, path):
        """The spare flops of the module and of its blocks, and those in a chain or not tied low."""
        spares, faults = 0, []
        chained = self.chained.get(path, set())
        for instance in module.spares():
            spares += 1
            if instance in chained:
                faults.append(f"spare flop {path}/{instance} is in a chain")
            for pin in TIED_PINS:
                if not module.tied_low(instance, pin):
                    faults.append(f"spare flop {path}/{instance} has {pin} not tied low")
        for instance, master in module.cells.items():
            if master in self.modules:
                count, inner = self.spare_faults(self.module(master), f"{path}/{instance}")
                spares += count
                faults += inner
        return spares, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True, help="file for the shift test's expected lengths")
    arguments = parser.parse_args()

    try:
        tracer = Tracer(read_modules(arguments.netlist))
        top = tracer.module(arguments.top)
        lengths, faults = [], []
        for chain in range(arguments.chains):
            length, inversions, fault = tracer.trace(top, arguments.top, f"scan_in[{chain}]", f"scan_out[{chain}]")
            if fault is None and inversions % 2:
                fault = f"passes {inversions} inverters, so its polarity is not that of its flops"
            if fault:
                faults.append(f"chain {chain} {fault}")
                length = 0
            lengths.append(length)
            print(f"chain {chain}: {length} flops" + (f", BROKEN: {fault}" if fault else ""))
        missing = tracer.unchained(top, arguments.top)
        spares, spare_faults = tracer.spare_faults(top, arguments.top)
    except InputError as error:
        print(f"FAIL scan chains: {error}")
        return 2

    if missing:
        faults.append(f"{missing} scan flops in no chain")
    faults += spare_faults
    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join(f"+chain_length_{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    total = sum(lengths)
    if faults:
        print(f"FAIL scan chains of {arguments.top}: {'; '.join(faults[:4])}")
        return 1
    print(f"PASS scan chains of {arguments.top}: {arguments.chains} chains, {total} flops, "
          f"{min(lengths)} to {max(lengths)} a chain; {spares} spare flops outside them, tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
