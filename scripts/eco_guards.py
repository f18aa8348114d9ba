#!/usr/bin/env python3
"""Holds a metal-only ECO's final DEF to its start DEF, its rerouted-net list and the level's spare list."""

import argparse
import hashlib
import os
import re
import sys

FLOP_PREFIXES = ("DFF", "SDF", "ASYNC")
GATE_PREFIXES = ("ICG",)
REPEATER_PREFIXES = ("BUF", "INV", "HB", "CKINV", "CKBUF")
TIE_PREFIXES = ("TIELO", "TIEHI")
FLOP_DATA_PINS = ("D", "SI", "SE")

COMPONENT_KEYS = {"EEQMASTER", "SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED", "MASKSHIFT", "HALO", "ROUTEHALO",
                  "WEIGHT", "REGION", "PROPERTY"}
NET_KEYS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "FIXED", "COVER", "ROUTED", "NOSHIELD", "SOURCE",
            "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "VOLTAGE", "SHIELD",
            "WIDTH", "STYLE"}
WIRING_KEYS = {"FIXED", "COVER", "ROUTED", "NOSHIELD", "SHIELD"}
WIRING_INNER_KEYS = {"SHAPE", "MASK", "STYLE"}
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
OTHER_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS",
                  "SCANCHAINS", "GROUPS", "BEGINEXT")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
FIELD_SPLIT = re.compile(r"\s\+\s(?=[A-Z])")


class InputError(Exception):
    pass


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special = {}
        self.declared = {}
        self.parts = {}
        self.problems = []

    def copy(self, path):
        other = Design(path)
        other.units, other.die = self.units, self.die
        other.parts = {part: list(lines) for part, lines in self.parts.items()}
        other.components = dict(self.components)
        other.ports = dict(self.ports)
        other.nets = dict(self.nets)
        other.special = dict(self.special)
        other.declared = dict(self.declared)
        return other


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


def unescape(name):
    return name.replace("\\", "")


def statements(path):
    """Yields (section, statement text) for every '- ...;' statement, and the header lines outside sections."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    section = None
    pending = []
    with handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if pending:
                pending.append(stripped)
                if stripped.endswith(";"):
                    yield section, " ".join(pending)
                    pending = []
                continue
            if section:
                if stripped == f"END {section}":
                    yield section, None
                    section = None
                elif stripped.startswith("- "):
                    if stripped.endswith(";"):
                        yield section, stripped
                    else:
                        pending = [stripped]
                else:
                    yield section, "?" + stripped
                continue
            words = stripped.split()
            if words[0] in SECTIONS:
                section = words[0]
                yield "start", stripped
            else:
                yield "header", stripped
    if pending or section:
        raise InputError(f"{path}: the file ends inside {section}")


def split_fields(text):
    """Splits '+ KEY ...' fields, keeping the wiring's own '+ SHAPE' and '+ MASK' with their segment."""
    fields = []
    keys = []
    for part in FIELD_SPLIT.split(text):
        part = part.strip().lstrip("+").strip()
        if not part:
            continue
        key = part.split(None, 1)[0]
        if key in WIRING_INNER_KEYS and keys and keys[-1] in WIRING_KEYS:
            fields[-1].append(part)
        else:
            fields.append([part])
            keys.append(key)
    return [" + ".join(parts) for parts in fields]


def parse_net(design, text, special):
    body = text[2:].rstrip(";").strip()
    name, _, rest = body.partition(" ")
    plus = re.search(r"(^|\s)\+\s", rest)
    head = rest[:plus.start()] if plus else rest
    tail = rest[plus.start():] if plus else ""
    connections = tuple(sorted(CONNECTION.findall(head)))
    if CONNECTION.sub("", head).strip():
        design.problems.append(f"unparsed connection in net {name}: {head[:80]}")
    wiring = []
    attributes = []
    for field in split_fields(tail):
        key = field.split(None, 1)[0]
        if key not in NET_KEYS:
            design.problems.append(f"unknown keyword {key} in net {name}")
        if key in WIRING_KEYS:
            segments = [" ".join(segment.split()) for segment in re.split(r"\sNEW\s", " " + field[len(key):] + " ")]
            wiring.extend(segment for segment in segments if segment)
        else:
            attributes.append(" ".join(field.split()))
    # segments are self-contained, so their order carries no geometry
    wiring_key = digest("\n".join(sorted(wiring))) if wiring else ""
    entry = (connections, wiring_key, tuple(sorted(attributes)), len(wiring))
    target = design.special if special else design.nets
    if name in target:
        design.problems.append(f"net {name} appears twice")
    target[name] = entry


def parse_component(design, text):
    body = text[2:].rstrip(";").strip()
    fields = split_fields(body)
    words = fields[0].split()
    if len(words) != 2:
        design.problems.append(f"unparsed component: {text[:80]}")
        return
    name, master = words
    place = None
    for field in fields[1:]:
        key = field.split(None, 1)[0]
        if key not in COMPONENT_KEYS:
            design.problems.append(f"unknown keyword {key} in component {name}")
        if key in ("PLACED", "FIXED", "COVER"):
            match = re.fullmatch(r"\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", field)
            if not match:
                design.problems.append(f"unparsed placement of component {name}: {field}")
                continue
            place = (int(match.group(1)), int(match.group(2)), match.group(3))
        elif key == "UNPLACED":
            place = ("unplaced",)
    if place is None:
        design.problems.append(f"component {name} has no placement")
    if name in design.components:
        design.problems.append(f"component {name} appears twice")
    design.components[name] = (master,) + (place or ("unplaced",))


def parse_port(design, text):
    body = text[2:].rstrip(";").strip()
    fields = split_fields(body)
    name = fields[0].split()[0]
    net = direction = None
    for field in fields[1:]:
        words = field.split()
        if words[0] == "NET" and len(words) == 2:
            net = words[1]
        elif words[0] == "DIRECTION" and len(words) == 2:
            direction = words[1]
    if net is None:
        design.problems.append(f"port {name} has no net")
    design.ports[name] = (net, direction, digest(" ".join(body.split())))


def read_def(path):
    design = Design(path)
    counts = {}
    part = None
    for section, text in statements(path):
        if section == "header":
            # every line outside the four sections above is kept by its section, or else by its keyword
            words = text.split()
            if part is None and (words[0] in OTHER_SECTIONS or re.fullmatch(r"[A-Z]+ \d+ ;", " ".join(words))):
                part = words[0]
            design.parts.setdefault(part or words[0], []).append(" ".join(words))
            if part and words == ["END", part]:
                part = None
            if text.startswith("UNITS DISTANCE MICRONS"):
                design.units = text.split()[3]
            elif text.startswith("DIEAREA"):
                design.die = " ".join(text.split())
        elif section == "start":
            words = text.split()
            if len(words) < 2 or not words[1].isdigit():
                design.problems.append(f"unparsed section header: {text}")
            else:
                design.declared[words[0]] = int(words[1])
                counts[words[0]] = 0
        elif text is None:
            continue
        elif text.startswith("?"):
            design.problems.append(f"unparsed line in {section}: {text[1:80]}")
        else:
            counts[section] += 1
            if section == "COMPONENTS":
                parse_component(design, text)
            elif section == "PINS":
                parse_port(design, text)
            elif section == "NETS":
                parse_net(design, text, False)
            elif section == "SPECIALNETS":
                parse_net(design, text, True)
    if design.units is None or design.die is None:
        design.problems.append("no UNITS or DIEAREA")
    if part:
        design.problems.append(f"the file ends inside {part}")
    for section in SECTIONS:
        if section not in design.declared:
            design.problems.append(f"no {section} section")
        elif counts[section] == 0:
            design.problems.append(f"the {section} section is empty")
        elif counts[section] != design.declared[section]:
            design.problems.append(f"{section} declares {design.declared[section]} statements "
                                   f"and holds {counts[section]}")
    return design


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"class": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1].rstrip(";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": None}
            elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                macros[macro]["pins"][pin][words[0].lower()] = words[1].rstrip(";")
    if not macros:
        raise InputError("the LEFs hold no macro")
    return macros


def read_spares(path):
    spares = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 6:
                    raise InputError(f"{path}: unparsed line {line.strip()}")
                spares[words[1]] = (words[2], round(float(words[3]) * 1000), round(float(words[4]) * 1000), words[5])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise InputError(f"{path}: unparsed site in {line.strip()}")
    if not spares:
        raise InputError(f"{path}: no spare cells")
    return spares


def read_rerouted(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def kind(master):
    base = master.split("_ASAP7")[0]
    if base.startswith(FLOP_PREFIXES):
        return "flop"
    if base.startswith(GATE_PREFIXES):
        return "gate"
    if base.startswith(REPEATER_PREFIXES):
        return "repeater"
    if base.startswith(TIE_PREFIXES):
        return "tie"
    return "logic"


class Netlist:
    """Pin-to-net map, drivers and pin directions of one design."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.directions = {}
        self.drivers = {}
        self.shared = []
        self.problems = []
        for master in sorted({entry[0] for entry in design.components.values()}):
            if master not in macros:
                self.problems.append(f"master {master} is in no LEF")
        for net, entry in design.nets.items():
            drivers = []
            for instance, pin in entry[0]:
                if (instance, pin) in self.pin_net:
                    self.shared.append((instance, pin, self.pin_net[(instance, pin)], net))
                self.pin_net[(instance, pin)] = net
                direction = self.direction(instance, pin)
                self.directions[(instance, pin)] = direction
                if direction in ("OUTPUT", "INOUT"):
                    drivers.append((instance, pin))
            self.drivers[net] = tuple(sorted(drivers))

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.ports.get(pin)
            if port is None:
                self.problems.append(f"net pin of no port: {pin}")
                return None
            # a top input port drives its net
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port[1], port[1])
        component = self.design.components.get(instance)
        if component is None:
            self.problems.append(f"net pin of no component: {instance} {pin}")
            return None
        macro = self.macros.get(component[0])
        if macro is None:
            return None
        pins = macro["pins"].get(pin)
        if pins is None:
            self.problems.append(f"pin {pin} is not on master {component[0]} of {instance}")
            return None
        return pins["direction"]

    def pins_of(self, instance, direction):
        macro = self.macros.get(self.design.components[instance][0])
        if macro is None:
            return []
        return [pin for pin, data in macro["pins"].items() if data["direction"] in direction]

    def clock_pins(self, instance, clock_nets=()):
        master = self.design.components[instance][0]
        macro = self.macros.get(master)
        if macro is None:
            return []
        pins = []
        for pin, data in macro["pins"].items():
            if data["direction"] != "INPUT":
                continue
            if data["use"] == "CLOCK" or (pin == "CLK" and kind(master) in ("flop", "gate")):
                pins.append(pin)
            elif macro["class"] == "BLOCK" and self.pin_net.get((instance, pin)) in clock_nets:
                pins.append(pin)
        return pins

    def tie_nets(self):
        return {net for net, drivers in self.drivers.items()
                if drivers and all(instance != "PIN" and kind(self.design.components[instance][0]) == "tie"
                                   for instance, _ in drivers)}


def clock_nets(netlist):
    """Nets that reach a clock pin, with the tree's buffers, inverters and gates upstream, and USE CLOCK nets."""
    design = netlist.design
    marked = {net for net, entry in design.nets.items() if "USE CLOCK" in entry[2]}
    found = set(marked)
    for instance in design.components:
        for pin in netlist.clock_pins(instance):
            net = netlist.pin_net.get((instance, pin))
            if net:
                found.add(net)
    queue = list(found)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.drivers.get(net, ()):
            if instance == "PIN":
                continue
            master = design.components[instance][0]
            if kind(master) == "repeater":
                inputs = netlist.pins_of(instance, ("INPUT",))
            elif kind(master) == "gate":
                inputs = netlist.clock_pins(instance)
            else:
                continue
            for input_pin in inputs:
                upstream = netlist.pin_net.get((instance, input_pin))
                if upstream and upstream not in found:
                    found.add(upstream)
                    queue.append(upstream)
    return found


def loads_of(netlist, net):
    return [item for item in netlist.design.nets[net][0] if item not in netlist.drivers[net]]


def clock_network(netlist):
    """Nets from the clock ports through buffers, inverters and clock gates that reach a clock pin.

    A clock port is an input port whose tree reaches the clock pin of a flop or clock gate. The LEFs
    mark no clock pin on blocks and macros, so their pins on such a tree count as clock pins.
    """
    design = netlist.design
    network = set()
    ports = []
    for port, (root, direction, _) in sorted(design.ports.items()):
        if direction != "INPUT" or root not in design.nets:
            continue
        below = {root: set()}
        clocked = set()
        queue = [root]
        while queue:
            net = queue.pop()
            for instance, pin in loads_of(netlist, net):
                if instance == "PIN":
                    continue
                master = design.components[instance][0]
                if pin in netlist.clock_pins(instance):
                    clocked.add(net)
                    if kind(master) != "gate":
                        continue
                elif netlist.macros[master]["class"] == "BLOCK":
                    clocked.add(net)
                    continue
                elif kind(master) != "repeater":
                    continue
                for output in netlist.pins_of(instance, ("OUTPUT",)):
                    child = netlist.pin_net.get((instance, output))
                    if child and child not in below:
                        below[net].add(child)
                        below[child] = set()
                        queue.append(child)
        timed = any(instance != "PIN" and kind(design.components[instance][0]) in ("flop", "gate")
                    and pin in netlist.clock_pins(instance) for net in clocked for instance, pin in loads_of(netlist, net))
        if not timed:
            continue
        ports.append(port)
        # children come after their parents in the tree, so one pass from the end marks every net above a clock pin
        reached = set()
        for net in reversed(list(below)):
            if net in clocked or below[net] & reached:
                reached.add(net)
        network |= reached
    return network, ports


def ring_nets(netlist):
    """Nets of the carry ring: from the ring register through u_tile0 to u_tileN and back to its D pin.

    Each segment is the nets that lie on a path of combinational cells between its two pins.
    """
    design = netlist.design

    def combinational(instance):
        return instance != "PIN" and kind(design.components[instance][0]) in ("repeater", "logic") \
            and netlist.macros[design.components[instance][0]]["class"] != "BLOCK"

    def forward(net):
        found = {net}
        queue = [net]
        while queue:
            for instance, pin in loads_of(netlist, queue.pop()):
                if not combinational(instance):
                    continue
                for output in netlist.pins_of(instance, ("OUTPUT",)):
                    child = netlist.pin_net.get((instance, output))
                    if child and child not in found:
                        found.add(child)
                        queue.append(child)
        return found

    def backward(net):
        found = {net}
        sources = set()
        queue = [net]
        while queue:
            for instance, pin in netlist.drivers.get(queue.pop(), ()):
                if not combinational(instance):
                    sources.add((instance, pin))
                    continue
                for input_pin in netlist.pins_of(instance, ("INPUT",)):
                    parent = netlist.pin_net.get((instance, input_pin))
                    if parent and parent not in found:
                        found.add(parent)
                        queue.append(parent)
        return found, sources

    tiles = sorted((int(match.group(1)), name) for name in design.components
                   if (match := re.fullmatch(r"u_tile(\d+)", name)))
    if not tiles or [index for index, _ in tiles] != list(range(len(tiles))):
        return set(), [f"no tiles u_tile0 to u_tileN in order: {' '.join(name for _, name in tiles) or 'none'}"]
    ends = {}
    for _, name in tiles:
        for pin in ("carry_in", "carry_out"):
            ends[(name, pin)] = netlist.pin_net.get((name, pin))
    missing = [f"{name}/{pin}" for (name, pin), net in ends.items() if net is None]
    if missing:
        return set(), [f"ring pins on no net: {' '.join(missing)}"]
    entry, sources = backward(ends[("u_tile0", "carry_in")])
    registers = sorted({instance for instance, pin in sources
                        if instance != "PIN" and kind(design.components[instance][0]) == "flop"})
    if len(registers) != 1 or len(sources) != 1:
        return set(), [f"u_tile0/carry_in is not driven from one ring register: {pins(sorted(sources))}"]
    register, output = next(iter(sources))
    segments = [(netlist.pin_net.get((register, output)), entry)]
    for (_, name), (_, after) in zip(tiles, tiles[1:]):
        segments.append((ends[(name, "carry_out")], backward(ends[(after, "carry_in")])[0]))
    segments.append((ends[(tiles[-1][1], "carry_out")], backward(netlist.pin_net.get((register, "D")))[0]))
    nets = set()
    problems = []
    for start, upstream in segments:
        segment = forward(start) & upstream if start else set()
        if not segment:
            problems.append(f"a ring segment from {start} has no path")
        nets |= segment
    return nets, problems


FAULTS = ("moved", "added", "removed", "resized", "unlisted_reroute", "listed_held_reroute", "spare_flop_used",
          "added_flop", "clock_pin", "port_driver", "clock_driver", "unlisted_spare", "spare_on_clock", "spare_on_ring",
          "undriven_net", "spare_input_open", "via_changed")


def plant(fault, final, rerouted, spares, start_netlist, network, ring):
    """Puts one bad change into the final design.

    The nets that a fault rewires go on the rerouted list, so that only the guards in question fail.
    Nets of the clock network and the ring are left alone by the faults that are not about them.
    """
    components = final.components
    nets = final.nets
    cells = sorted(name for name, entry in components.items()
                   if kind(entry[0]) == "repeater" and name not in spares and entry[0].startswith("BUFx2_"))
    fillers = sorted(name for name, entry in components.items() if entry[0].startswith(("FILLER", "DECAP")))
    located = {item: net for net, entry in nets.items() for item in entry[0]}
    held = network | ring

    def connect(net, instance, pin):
        connections, wiring, attributes, segments = nets.get(net, ((), "", (), 0))
        nets[net] = (tuple(sorted(connections + ((instance, pin),))), digest(wiring + net), attributes, segments + 1)
        rerouted.add(net)

    def disconnect(net, instance, pin):
        connections, wiring, attributes, segments = nets[net]
        nets[net] = (tuple(item for item in connections if item != (instance, pin)), digest(wiring + net),
                     attributes, segments)
        rerouted.add(net)

    def spare(prefix):
        # a spare that the final design leaves as the start design had it
        return next(name for name in sorted(spares) if re.match(rf"spare_\d+_{prefix}", name)
                    and all(located.get((name, pin)) == start_netlist.pin_net.get((name, pin))
                            for pin in start_netlist.pins_of(name, ("INPUT", "OUTPUT"))))

    def rewired(net):
        connections, wiring, attributes, segments = nets[net]
        nets[net] = (connections, digest(wiring + "detour"), attributes, segments + 1)

    clocks = sorted(net for net in clock_nets(start_netlist) if net.startswith("clknet_leaf"))
    if fault == "moved":
        name = cells[0]
        master, x, y, orient = components[name]
        components[name] = (master, x + 54, y, orient)
        detail = f"{name} moved by one site"
    elif fault == "added":
        name = "eco_extra_buffer"
        components[name] = ("BUFx2_ASAP7_75t_L", 100008, 13500, "N")
        detail = f"{name} added"
    elif fault == "removed":
        name = fillers[0]
        del components[name]
        detail = f"fill cell {name} removed"
    elif fault == "resized":
        name = cells[0]
        master, x, y, orient = components[name]
        components[name] = (master.replace("BUFx2_", "BUFx4_"), x, y, orient)
        detail = f"{name} resized to {components[name][0]}"
    elif fault == "unlisted_reroute":
        name = next(net for net in sorted(nets) if nets[net][1] and net not in rerouted and net not in held)
        rewired(name)
        detail = f"net {name} rerouted and left off the list"
    elif fault == "listed_held_reroute":
        name = next(net for net in sorted(nets) if nets[net][1] and net not in rerouted and net not in held)
        rewired(name)
        rerouted.add(name)
        detail = f"net {name} rerouted with its pins kept, and listed"
    elif fault == "spare_flop_used":
        name = spare("flop")
        connect("eco_fault_flop_output", name, "QN")
        detail = f"spare flop {name} got its QN connected"
    elif fault == "added_flop":
        name = "eco_extra_flop"
        components[name] = ("SDFHx1_ASAP7_75t_L", 100008, 14580, "N")
        detail = f"flop {name} added"
    elif fault == "clock_pin":
        name = next(instance for instance in sorted(components)
                    if kind(components[instance][0]) == "flop" and instance not in spares
                    and start_netlist.pin_net.get((instance, "CLK")) in clocks)
        old = start_netlist.pin_net[(name, "CLK")]
        new = next(net for net in clocks if net != old)
        disconnect(old, name, "CLK")
        connect(new, name, "CLK")
        detail = f"{name} CLK moved from {old} to {new}"
    elif fault == "port_driver":
        port = next(port for port in sorted(final.ports) if final.ports[port][1] == "OUTPUT")
        name = spare("buffer")
        connect(final.ports[port][0], name, "Y")
        detail = f"spare {name} drives output port {port}"
    elif fault == "clock_driver":
        name = spare("inverter")
        connect(clocks[0], name, "Y")
        detail = f"spare {name} drives clock net {clocks[0]}"
    elif fault == "unlisted_spare":
        name, pin = next((instance, pin) for instance in sorted(components) if instance not in spares
                         for pin in start_netlist.pins_of(instance, ("OUTPUT",))
                         if (instance, pin) not in start_netlist.pin_net)
        connect("eco_fault_unlisted_output", name, pin)
        detail = f"{name} {pin}, open and not on the spare list, newly connected"
    elif fault in ("spare_on_clock", "spare_on_ring"):
        name = spare("nand")
        old = located[(name, "A")]
        new = clocks[0] if fault == "spare_on_clock" else sorted(ring)[0]
        disconnect(old, name, "A")
        connect(new, name, "A")
        detail = f"spare {name} A moved from {old} to {new}, both listed"
    elif fault == "undriven_net":
        def kept_logic(net):
            drivers = start_netlist.drivers.get(net, ())
            if net not in nets or net in held or len(nets[net][0]) < 2 or len(drivers) != 1:
                return False
            instance = drivers[0][0]
            return instance != "PIN" and instance not in spares and drivers[0] in nets[net][0] \
                and kind(components[instance][0]) in ("logic", "repeater") \
                and start_netlist.macros[components[instance][0]]["class"] == "CORE" \
                and all(item[0] != "PIN" for item in nets[net][0])

        name = next(net for net in sorted(rerouted) + sorted(nets) if kept_logic(net))
        driver = start_netlist.drivers[name][0]
        disconnect(name, *driver)
        detail = f"driver {driver[0]}/{driver[1]} taken off net {name}, which is listed"
    elif fault == "spare_input_open":
        name = spare("buffer")
        old = located[(name, "A")]
        disconnect(old, name, "A")
        detail = f"spare {name} A taken off {old}"
    elif fault == "via_changed":
        vias = final.parts.get("VIAS", [])
        index = next(index for index, line in enumerate(vias) if line.startswith("- "))
        changed = re.sub(r"ROWCOL (\d+)", lambda match: f"ROWCOL {int(match.group(1)) + 1}", vias[index])
        if changed == vias[index]:
            raise InputError(f"no ROWCOL in {vias[index]}")
        vias[index] = changed
        detail = f"via {changed.split()[1]} redefined"
    else:
        raise InputError(f"unknown fault {fault}")
    print(f"fault {fault}: {detail}")


def report(guard, failures, summary, limit=20):
    state = "FAIL" if failures else "PASS"
    print(f"{state} eco-guards: {guard}: {summary}")
    for line in failures[:limit]:
        print(f"  {line}")
    if len(failures) > limit:
        print(f"  ... and {len(failures) - limit} more")
    return not failures


def check_cells(start, final):
    failures = []
    if start.die != final.die or start.units != final.units:
        failures.append(f"die area or units changed: {start.die} -> {final.die}")
    for name in sorted(start.components.keys() - final.components.keys()):
        failures.append(f"removed {name} {start.components[name][0]}")
    for name in sorted(final.components.keys() - start.components.keys()):
        failures.append(f"added {name} {final.components[name][0]}")
    for name in sorted(start.components.keys() & final.components.keys()):
        before, after = start.components[name], final.components[name]
        if before[0] != after[0]:
            failures.append(f"resized {name} {before[0]} -> {after[0]}")
        if before[1:] != after[1:]:
            failures.append(f"moved {name} {' '.join(map(str, before[1:]))} -> {' '.join(map(str, after[1:]))}")
    for name in sorted(start.ports.keys() | final.ports.keys()):
        if start.ports.get(name) != final.ports.get(name):
            failures.append(f"port {name} added, removed or changed")
    fills = sum(1 for entry in start.components.values() if entry[0].startswith(("FILLER", "DECAP", "TAPCELL")))
    counts = {word: sum(1 for line in failures if line.startswith(word))
              for word in ("added", "removed", "moved", "resized", "port")}
    changes = ", ".join(f"{count} {word}" for word, count in counts.items() if count)
    return report("cells", failures, f"{len(start.components)} components in start ({fills} fill, decap and tap "
                                     f"cells), {len(final.components)} in final, {len(start.ports)} ports"
                                     + (f", changes: {changes}" if changes else ""))


def check_routing(start, final, rerouted):
    pins_changed = set()
    wires_changed = set()
    for name in start.nets.keys() | final.nets.keys():
        before, after = start.nets.get(name), final.nets.get(name)
        if before is None or after is None or before[0] != after[0]:
            pins_changed.add(name)
        if before is None or after is None or before[1:3] != after[1:3]:
            wires_changed.add(name)
    changed = pins_changed | wires_changed
    by_plain = {unescape(name): name for name in start.nets.keys() | final.nets.keys()}
    resolved = {by_plain.get(unescape(name), name) for name in rerouted}
    failures = [f"changed and not listed: {name}" for name in sorted(changed - resolved)]
    failures += [f"listed and unchanged: {name}" for name in sorted(resolved - changed)]
    # the eco stage lists the nets whose pins it moved and takes up their wires alone, so the nets
    # with other pins, those with other wires and the list must be the same set
    failures += [f"wires changed and pins kept{' (listed)' if name in resolved else ''}: {name}"
                 for name in sorted(wires_changed - pins_changed)]
    failures += [f"pins changed and wires kept: {name}" for name in sorted(pins_changed - wires_changed)]
    failures += [f"changed and left without wires: {name}" for name in sorted(changed)
                 if name in final.nets and len(final.nets[name][0]) > 1 and not final.nets[name][1]]
    special = sorted(name for name in start.special.keys() | final.special.keys()
                     if start.special.get(name) != final.special.get(name))
    failures += [f"special net changed: {name}" for name in special]
    segments = sum(final.nets[name][3] for name in changed if name in final.nets)
    result = report("routing", failures, f"{len(changed)} nets rerouted ({segments} wire segments in final), "
                                         f"{len(resolved)} listed, {len(start.special)} special nets compared")
    print(f"  {len(pins_changed)} nets with other pins, {len(wires_changed)} with other wires")
    return result


def check_held(start, final, network, ports, ring, ring_problems):
    failures = list(ring_problems)
    if not ports:
        failures.append("no clock port found")
    held = {name: "clock net" for name in network}
    held.update({name: "ring net" for name in ring})
    for name, label in sorted(held.items()):
        before, after = start.nets[name], final.nets.get(name)
        if after is None:
            failures.append(f"{label} {name} is gone")
        elif before[0] != after[0]:
            gained = sorted(set(after[0]) - set(before[0]))
            lost = sorted(set(before[0]) - set(after[0]))
            failures.append(f"{label} {name}: pins {pins(gained)} added, {pins(lost)} removed")
        elif before[1:3] != after[1:3]:
            failures.append(f"{label} {name}: wires changed")
    changed = sum(1 for line in failures if line.startswith(("clock net", "ring net")))
    result = report("held", failures, f"{len(network)} clock nets from {' and '.join(ports) or 'no port'}, and "
                                      f"{len(ring)} ring nets compared, {changed} changed")
    print(f"  ring: {' '.join(sorted(ring))}")
    return result


def check_connectivity(final, start_netlist, final_netlist):
    failures = []
    loaded = 0
    for net, entry in sorted(final.nets.items()):
        drivers = final_netlist.drivers[net]
        loads = len(entry[0]) - len(drivers)
        loaded += loads > 0
        if len(drivers) > 1 or (loads and not drivers):
            failures.append(f"net {net} has {loads} loads and {len(drivers)} drivers ({pins(drivers)})")
    for instance, pin, first, second in final_netlist.shared:
        failures.append(f"pin {instance}/{pin} is on {first} and {second}")
    failures += [f"pin {instance}/{pin} on {final_netlist.pin_net[(instance, pin)]} has no direction"
                 for (instance, pin), direction in sorted(final_netlist.directions.items()) if direction is None]
    inputs = 0
    for (instance, pin), direction in sorted(start_netlist.directions.items()):
        if direction != "INPUT" or instance == "PIN" or instance not in final.components:
            continue
        inputs += 1
        if (instance, pin) not in final_netlist.pin_net:
            failures.append(f"input {instance}/{pin}, on {start_netlist.pin_net[(instance, pin)]} in start, is open")
    return report("connectivity", failures, f"{loaded} nets with loads in final checked for one driver, "
                                            f"{inputs} cell inputs of start for a net")


def check_sections(start, final):
    failures = []
    for part in sorted(start.parts.keys() | final.parts.keys()):
        before, after = start.parts.get(part), final.parts.get(part)
        if before is None or after is None:
            failures.append(f"{part} only in {'final' if before is None else 'start'}")
        elif digest("\n".join(before)) != digest("\n".join(after)):
            failures.append(f"{part} differs ({len(before)} lines in start, {len(after)} in final)")
    lines = sum(len(lines) for lines in start.parts.values())
    return report("sections", failures, f"{len(start.parts)} parts outside components, pins and nets compared "
                                        f"({lines} lines: {', '.join(start.parts)})")


def check_flops(start, final, start_netlist, final_netlist, clocks):
    failures = []
    ties = start_netlist.tie_nets()
    final_ties = final_netlist.tie_nets()
    sequential = 0
    spare_flops = 0
    for name in sorted(final.components):
        master = final.components[name][0]
        if kind(master) == "flop" and name not in start.components:
            failures.append(f"new flop {name} {master}")
    for name in sorted(start.components):
        master = start.components[name][0]
        if name not in final.components:
            continue
        pins = start_netlist.clock_pins(name, clocks)
        if pins:
            sequential += 1
        for pin in pins:
            before = start_netlist.pin_net.get((name, pin))
            after = final_netlist.pin_net.get((name, pin))
            if before != after:
                failures.append(f"clock pin {name} {pin}: {before} -> {after}")
        if kind(master) != "flop":
            continue
        inputs = start_netlist.pins_of(name, ("INPUT",))
        data = [start_netlist.pin_net.get((name, pin)) for pin in FLOP_DATA_PINS if pin in inputs]
        outputs = start_netlist.pins_of(name, ("OUTPUT", "INOUT"))
        if not all(net is None or net in ties for net in data):
            continue
        if any(start_netlist.pin_net.get((name, pin)) for pin in outputs):
            continue
        spare_flops += 1
        used_data = [pin for pin in FLOP_DATA_PINS if pin in inputs
                     and final_netlist.pin_net.get((name, pin)) not in final_ties | {None}]
        used_outputs = [pin for pin in outputs if final_netlist.pin_net.get((name, pin))]
        if used_data or used_outputs:
            failures.append(f"spare flop {name} put to use ({' '.join(used_data + used_outputs)} connected)")
    return report("flops", failures, f"{sequential} flops, latches, clock gates and blocks on clocks, "
                                     f"{spare_flops} spare flops")


def pins(items):
    return ", ".join(f"{instance}/{pin}" for instance, pin in items) or "nothing"


def check_drivers(start, final, start_netlist, final_netlist, clocks):
    failures = []
    outputs = sorted(port for port, entry in start.ports.items() if entry[1] == "OUTPUT")
    for port in outputs:
        before_net = start.ports[port][0]
        after_net = final.ports.get(port, (None,))[0]
        before = start_netlist.drivers.get(before_net, ())
        after = final_netlist.drivers.get(after_net, ())
        if before_net != after_net or before != after:
            failures.append(f"output port {port}: net {before_net} driven by {pins(before)}, "
                            f"now net {after_net} driven by {pins(after)}")
    for net in sorted(clocks):
        before = start_netlist.drivers.get(net, ())
        after = final_netlist.drivers.get(net)
        if before != after:
            failures.append(f"clock net {net}: driven by {pins(before)}, now by "
                            f"{'nothing, the net is gone' if after is None else pins(after)}")
    return report("drivers", failures, f"{len(outputs)} output ports and {len(clocks)} clock nets compared, "
                                       f"{len(failures)} with another driver")


def check_spares(start, final, start_netlist, final_netlist, spares):
    failures = []
    for name, entry in sorted(spares.items()):
        component = start.components.get(name)
        if component is None or component[:4] != entry:
            failures.append(f"spare list entry {name} does not match the start layout")
    used = []
    splits = []
    for name in sorted(start.components.keys() & final.components.keys()):
        for pin in start_netlist.pins_of(name, ("OUTPUT", "INOUT")):
            before = start_netlist.pin_net.get((name, pin))
            after = final_netlist.pin_net.get((name, pin))
            if before == after:
                continue
            if name not in spares and before is None:
                failures.append(f"unlisted cell {name} {pin} newly connected to {after}")
            elif name not in spares:
                # a kept driver that moves to a new net is a net split, which the same wires can also
                # draw with the sinks moved instead, so it is listed and does not fail
                driver = pins(final_netlist.drivers.get(before, ()))
                splits.append(f"{name}/{pin} moved from {before} (now driven by {driver}) to {after}")
            elif before is None and name not in used:
                used.append(name)
    result = report("spares", failures, f"{len(used)} of {len(spares)} spare cells used")
    if used:
        print(f"  used: {' '.join(used)}")
    for line in splits:
        print(f"  kept driver {line}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fault", choices=FAULTS)
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        spares = read_spares(arguments.spares)
        rerouted = read_rerouted(arguments.rerouted)
        start = read_def(arguments.start)
        if os.path.realpath(arguments.final) == os.path.realpath(arguments.start):
            final = start.copy(arguments.final)
        else:
            final = read_def(arguments.final)
    except InputError as error:
        print(f"FAIL eco-guards: {error}")
        return 2
    problems = [f"{design.path}: {problem}" for design in (start, final) for problem in design.problems]
    start_netlist = Netlist(start, macros)
    problems += [f"{start.path}: {problem}" for problem in sorted(set(start_netlist.problems))]
    if not problems:
        clocks = clock_nets(start_netlist)
        network, ports = clock_network(start_netlist)
        network |= clocks
        ring, ring_problems = ring_nets(start_netlist)
        if arguments.fault:
            plant(arguments.fault, final, rerouted, spares, start_netlist, network, ring)
    final_netlist = Netlist(final, macros)
    problems += [f"{final.path}: {problem}" for problem in sorted(set(final_netlist.problems))]
    if problems:
        print(f"FAIL eco-guards: {len(problems)} statements or pins could not be read")
        for problem in problems[:20]:
            print(f"  {problem}")
        return 2

    results = [
        check_cells(start, final),
        check_routing(start, final, rerouted),
        check_flops(start, final, start_netlist, final_netlist, clocks),
        check_drivers(start, final, start_netlist, final_netlist, clocks),
        check_spares(start, final, start_netlist, final_netlist, spares),
        check_held(start, final, network, ports, ring, ring_problems),
        check_connectivity(final, start_netlist, final_netlist),
        check_sections(start, final),
    ]
    names = ("cells", "routing", "flops", "drivers", "spares", "held", "connectivity", "sections")
    failed = [name for name, result in zip(names, results) if not result]
    if failed:
        print(f"FAIL eco-guards: {len(failed)} of {len(names)} guards fail ({', '.join(failed)})")
        return 1
    print(f"PASS eco-guards: all {len(names)} guards pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
