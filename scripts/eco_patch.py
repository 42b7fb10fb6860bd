#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py  Functional patch between two synthesized netlists
# ==========================================================================
"""Compares the synthesized netlist of the frozen RTL with that of the
patched RTL, register by register, and writes the logic that changed as a
Tcl patch for the routed database.

Registers, macros and black boxes keep their names from synthesis, so an
input pin of one of them, or an output port, is an endpoint that both
netlists share. Synthesis restructures far more logic than the RTL change
touches, so endpoints are compared by function: both netlists are evaluated
on the same random values of their shared leaves (register, macro and
black-box outputs and input ports), and an endpoint whose values differ has
changed. The patch builds the patched netlist's cone of each changed
endpoint. A gate of that cone whose values a frozen gate or leaf already
gives is not copied, and the patch names that net instead, so that mostly
new logic is added. Equal values on random inputs are no proof: the
equivalence of the patched database with the patched netlist is proved
afterwards."""

import argparse
import fnmatch
import hashlib
import re
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict

SEQUENTIAL = re.compile(r"dfrbp|sdfrbp|dfrbpq|sdfbbp|dlh|dll|slgcp|lgcp")

# --------------------------------------------------------------------------
# Liberty pin directions
# --------------------------------------------------------------------------


FUNCTIONS = {}
COMPILED = {}
BITS = 4096
MASK = (1 << BITS) - 1


def leaf_value(name):
    """Random bits of a leaf, the same in both netlists."""
    chunks = []
    seed = name.encode()
    for index in range(BITS // 256):
        chunks.append(hashlib.sha256(seed + index.to_bytes(2, "big")).digest())
    return int.from_bytes(b"".join(chunks), "big")


def cell_function(master, pin):
    key = (master, pin)
    if key not in COMPILED:
        text = FUNCTIONS.get(master, {}).get(pin)
        if text is None:
            sys.exit(f"eco_patch: no function of {master}/{pin} in Liberty")
        if text.strip() == "0":
            COMPILED[key] = lambda values: 0
        elif text.strip() == "1":
            COMPILED[key] = lambda values: MASK
        else:
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values['{match.group(0)}']", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            COMPILED[key] = eval(f"lambda values: {expression}")
    return COMPILED[key]


def liberty_directions(paths):
    """Returns {cell: {pin: direction}}, bus members as NAME[i], and fills
    FUNCTIONS with {cell: {output pin: function}}."""
    directions = defaultdict(dict)
    for path in paths:
        cell = None
        bus = None
        pin = None
        depth = 0
        cell_depth = bus_depth = pin_depth = -1
        with open(path) as stream:
            for line in stream:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r"bus\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match and cell:
                    bus = match.group(1)
                    bus_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and cell and pin is not None:
                    FUNCTIONS.setdefault(cell, {})[pin] = match.group(1)
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and cell:
                    if pin is not None and pin_depth >= 0:
                        directions[cell][pin] = match.group(1)
                    elif bus is not None:
                        directions[cell][bus] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin, pin_depth = None, -1
                if bus is not None and depth <= bus_depth:
                    bus, bus_depth = None, -1
                if cell is not None and depth <= cell_depth:
                    cell, cell_depth = None, -1
    return directions


def pin_direction(directions, cell, pin):
    pins = directions.get(cell)
    if pins is None:
        sys.exit(f"eco_patch: no Liberty view of cell {cell}")
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    sys.exit(f"eco_patch: cell {cell} has no pin {pin} in Liberty")


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|[{},]")


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def constant_bits(literal):
    width, value = literal.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def connection_bits(text):
    """Net names of a connection, most significant first."""
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if "'" in token and not token.startswith("\\"):
            bits.extend(constant_bits(token))
        else:
            bits.append(clean_name(token))
    return bits


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"eco_patch: no module in {path}")
        body = module.group(3)
        self.ports = {}
        self.port_bits = {}
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = clean_name(name)
                self.ports[name] = kind
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    self.port_bits[name] = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
                else:
                    self.port_bits[name] = [name]
        self.cells = {}
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in statement.findall(body):
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            name = clean_name(name)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                bits = connection_bits(value)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = bit
            self.cells[name] = (master, connections)
        if re.search(r"^\s*assign\b", body, re.M):
            sys.exit(f"eco_patch: {path} holds assign statements, which this patch does not read")

        self.driver = {}
        for name, bits in self.port_bits.items():
            if self.ports[name] == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit)
        self.sequential = set()
        for name, (master, connections) in self.cells.items():
            if SEQUENTIAL.search(master) or not master.startswith("sg13g2_"):
                self.sequential.add(name)
            for pin, net in connections.items():
                if net.startswith("const"):
                    continue
                if pin_direction(directions, master, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"eco_patch: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.values = {}

    def inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items()
                if pin_direction(self.directions, master, pin) != "output"}

    def value(self, net):
        """Values of a net on the shared random leaf values, as one integer."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const"):
                self.values[current] = MASK if current == "const1" else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"eco_patch: net {current} has no driver")
            instance, pin = source
            if instance == "port" or instance in self.sequential:
                # A flop's inverted output is the complement of its true one
                if pin == "Q_N":
                    self.values[current] = ~leaf_value(f"{instance}/Q") & MASK
                else:
                    self.values[current] = leaf_value(f"{instance}/{pin}")
                stack.pop()
                continue
            inputs = self.inputs(instance)
            pending = [other for other in inputs.values() if other not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.cells[instance][0]
            function = cell_function(master, pin)
            self.values[current] = function({key: self.values[other] for key, other in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """{(instance, pin): net} of every register, macro and black-box input, and every output port."""
        found = {}
        for name in self.sequential:
            for pin, net in self.inputs(name).items():
                found[(name, pin)] = net
        for name, bits in self.port_bits.items():
            if self.ports[name] == "output":
                for bit in bits:
                    found[("port", bit)] = bit
        return found


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout rewires, as glob patterns")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)

    # Every patched register, macro and black box must stand in the frozen
    # database under its name. Layout swaps flops for their scan twins and
    # may add lockup latches.
    missing = sorted(patched.sequential - frozen.sequential)
    if missing:
        sys.exit(f"eco_patch: registers missing from the frozen netlist: {missing[:10]}")
    for name in patched.sequential:
        before = frozen.cells[name][0]
        after = patched.cells[name][0]
        if before != after and before != after.replace("sg13g2_dfrbp", "sg13g2_sdfrbp"):
            sys.exit(f"eco_patch: {name} is {before} and then {after}")
    if frozen.port_bits != patched.port_bits:
        sys.exit("eco_patch: the ports differ")

    # The frozen netlist is the routed one, whose scan pins the patched
    # synthesis lacks
    frozen_ends = frozen.endpoints()
    patched_ends = patched.endpoints()
    for end in list(patched_ends):
        if end[0] == "port" and any(fnmatch.fnmatchcase(end[1], pattern) for pattern in args.inserted):
            del patched_ends[end]
    missing = sorted(set(patched_ends) - set(frozen_ends))
    if missing:
        sys.exit(f"eco_patch: endpoints missing from the frozen netlist: {missing[:10]}")
    changed = sorted(end for end, net in patched_ends.items()
                     if patched.value(net) != frozen.value(frozen_ends[end]))

    # Frozen nets by value, leaves first
    frozen_by_value = {}
    for net, (instance, pin) in sorted(frozen.driver.items(), key=lambda item: item[1][0] not in frozen.sequential and item[1][0] != "port"):
        if instance == "port":
            frozen_by_value.setdefault(frozen.value(net), ("port", pin))
        else:
            frozen_by_value.setdefault(frozen.value(net), ("pin", instance, pin))

    # New gates of the changed cones, from the endpoints back
    created = {}
    reused = {}
    order = []

    def source_of(net):
        """Where the patched net comes from in the database."""
        if net.startswith("const"):
            return None
        instance, pin = patched.driver.get(net, (None, None))
        if instance is None:
            sys.exit(f"eco_patch: patched net {net} has no driver")
        if instance == "port":
            return ("port", pin)
        if instance in patched.sequential:
            return ("pin", instance, pin)
        value = patched.value(net)
        if value in frozen_by_value:
            reused[net] = frozen_by_value[value]
            return frozen_by_value[value]
        if instance not in created:
            created[instance] = f"{args.prefix}{len(created)}"
            for other in patched.inputs(instance).values():
                source_of(other)
            order.append(instance)
        return ("new", f"{created[instance]}_{pin}")

    reconnect = []
    for end in changed:
        instance, pin = end
        source = source_of(patched_ends[end])
        reconnect.append((instance, pin, source))

    # Tcl lists of the patch
    def reference(source, net):
        if source is None:
            return tcl_word(net)
        if source[0] == "port":
            return tcl_word(f"port {source[1]}")
        if source[0] == "pin":
            return tcl_word(f"pin {{{source[1]}}} {source[2]}")
        return tcl_word(f"new {source[1]}")

    lines = ["# Generated by scripts/eco_patch.py from",
             f"#   {args.frozen}",
             f"#   {args.patched}",
             "set eco_cells {}", "set eco_pins {}", "set eco_endpoints {}"]
    for instance in order:
        master = patched.cells[instance][0]
        name = created[instance]
        lines.append(f"lappend eco_cells {{{name} {master} {{{instance}}}}}")
        for pin, net in patched.cells[instance][1].items():
            if pin_direction(directions, master, pin) == "output":
                lines.append(f"lappend eco_pins {{{name} {pin} {{new {name}_{pin}}}}}")
            else:
                lines.append(f"lappend eco_pins {{{name} {pin} {reference(source_of(net), net)}}}")
    for instance, pin, source in reconnect:
        lines.append(f"lappend eco_endpoints {{{{{instance}}} {pin} {reference(source, patched_ends[(instance, pin)])}}}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(args.summary, "w") as stream:
        stream.write(f"endpoints        {len(patched_ends)}\n")
        stream.write(f"changed          {len(changed)}\n")
        stream.write(f"gates added      {len(created)}\n")
        stream.write(f"gates reused     {len(set(reused.values()))}\n")
        for instance, pin in changed:
            stream.write(f"changed endpoint {instance}/{pin}\n")
    print(open(args.summary).read().split("changed endpoint")[0], end="")


if __name__ == "__main__":
    main()
