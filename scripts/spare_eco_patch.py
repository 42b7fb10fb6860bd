#!/usr/bin/env python3
# ==========================================================================
# spare_eco_patch.py  Logic difference of a netlist, mapped to spare gates
# ==========================================================================
"""Compares a routed netlist with a patched synthesis of new RTL and writes
the logic that differs as a patch on spare cells. Registers are matched by
name. Every net of both netlists gets a signature from random values on the
ports, the register outputs and the macro outputs. A register whose next
state differs, or a new register, is a target. Its fan-in cone in the
patched synthesis is followed back until a net has the signature of a
routed net, which is then reused. The cone is mapped onto the functions of
the spare gates, checked against the patched synthesis by the same
signatures, and written as a Tcl file that the ECO stage reads."""

import argparse
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"spare_eco_patch: {message}")


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

def liberty_groups(text, kind):
    """Yields (name, body) of each top-level group of one kind, by brace matching."""
    pattern = re.compile(r'\b' + kind + r'\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_liberty(path):
    cells = {}
    text = Path(path).read_text()
    for name, body in liberty_groups(text, "cell"):
        cell = {"inputs": [], "outputs": {}, "sequential": "ff (" in body or "ff(" in body or "latch" in body,
                "area": 0.0}
        area = re.search(r'\barea\s*:\s*([0-9.]+)', body)
        if area:
            cell["area"] = float(area.group(1))
        cell["buses"] = {}
        for bus, bus_body in liberty_groups(body, "bus"):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
            cell["buses"][bus] = direction.group(1) if direction else ""
        for pin, pin_body in liberty_groups(body, "pin"):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            direction = direction.group(1) if direction else ""
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction == "input":
                cell["inputs"].append(pin)
            elif direction == "output":
                cell["outputs"][pin] = function.group(1) if function else None
        cells[name] = cell
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r'[\w\s()~&|^]*', expression):
        fail(f"function {function!r} is not understood")
    return expression


# --------------------------------------------------------------------------
# Verilog netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S')


def tokens_of(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.widths = {}
        self.parse(list(tokens_of(Path(path).read_text())))

    def parse(self, tokens):
        index = 0
        if not hasattr(self, "widths"):
            self.widths = {}

        def element_at(position):
            """One net, bit or constant of a connection, as a list of bit nets, MSB first."""
            token = tokens[position]
            if "'" in token:
                size, _, digits = token.partition("'")
                base, digits = digits[0].lower(), digits[1:].replace("_", "")
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                return [("1'b1" if (value >> bit) & 1 else "1'b0") for bit in reversed(range(int(size)))], position + 1
            name, position = net_at(position)
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
            return [name], position

        def net_at(position):
            name = tokens[position]
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                return f"{name}[{tokens[position + 2]}]", position + 4
            return name, position + 1

        while index < len(tokens):
            token = tokens[index]
            if token in ("module", "endmodule"):
                index += 1
                if token == "module":
                    while tokens[index] != ";":
                        index += 1
                    index += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                index += 1
                bits = [None]
                width = None
                if tokens[index] == "[":
                    high, low = int(tokens[index + 1]), int(tokens[index + 3])
                    bits = list(range(min(high, low), max(high, low) + 1))
                    width = (high, low)
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        if width:
                            self.widths[tokens[index]] = width
                        if token != "wire":
                            for bit in bits:
                                name = tokens[index] if bit is None else f"{tokens[index]}[{bit}]"
                                self.ports[name] = token
                    index += 1
                index += 1
                continue
            if token == "assign":
                fail("assign statements are not expected in a mapped netlist")
            master, name = token, tokens[index + 1]
            if tokens[index + 2] != "(":
                fail(f"unexpected text near {master} {name}")
            index += 3
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail(f"{name}: only named connections are read")
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ")":
                    index += 1
                    continue
                bits = []
                if tokens[index] == "{":
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        element, index = element_at(index)
                        bits += element
                    index += 1
                else:
                    bits, index = element_at(index)
                if len(bits) == 1 and "[" not in pin and not (tokens[index - 1] == "}"):
                    connections[pin] = bits[0]
                else:
                    for offset, net in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = net
                index += 1
            index += 2
            self.instances[name] = (master, connections)


def register_name(instance):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


# --------------------------------------------------------------------------
# Signatures
# --------------------------------------------------------------------------

class Design:
    """One netlist with the signature of every net."""

    def __init__(self, netlist, cells, clock_ports):
        self.netlist = netlist
        self.cells = cells
        self.clock_ports = clock_ports
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif cell is None and not self.is_input_pin(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell and cell["sequential"]:
                self.registers[register_name(name)] = name

    def is_input_pin(self, master, pin):
        return self.macro_inputs.get(master, {}).get(pin.split("[")[0], False)

    macro_inputs = {}

    def source_value(self, key, seed):
        generator = random.Random(f"{seed}:{key}")
        return generator.getrandbits(WIDTH)

    def evaluate(self, seed, extra_sources=None):
        values = {"1'b0": 0, "1'b1": MASK}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = self.source_value(("port", port), seed)
        for register, instance in self.registers.items():
            master, connections = self.netlist.instances[instance]
            state = self.source_value(("register", register), seed)
            for pin, net in connections.items():
                function = self.cells[master]["outputs"].get(pin)
                if function == "IQ":
                    values[net] = state
                elif function == "IQN":
                    values[net] = ~state & MASK
        for name, (master, connections) in self.netlist.instances.items():
            if master in self.cells:
                continue
            for pin, net in connections.items():
                if not self.is_input_pin(master, pin):
                    values[net] = self.source_value(("macro", name, pin), seed)

        # Combinational cells in order of their inputs
        pending = defaultdict(int)
        ready = []
        waiting = defaultdict(list)
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell["sequential"]:
                continue
            count = 0
            for pin in cell["inputs"]:
                net = connections.get(pin)
                if net is not None and net not in values:
                    waiting[net].append(name)
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, connections = self.netlist.instances[name]
            cell = self.cells[master]
            arguments = {pin: values.get(connections.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                net = connections.get(pin)
                if net is None or function is None:
                    continue
                if function.strip() in ("0", "1"):
                    values[net] = MASK if function.strip() == "1" else 0
                else:
                    values[net] = eval(python_expression(function), {}, arguments) & MASK
                for waiter in waiting.pop(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
        if waiting:
            net = next(iter(waiting))
            fail(f"a combinational loop or an undriven net at {net}")
        self.values = values
        return values


# --------------------------------------------------------------------------
# Cone mapping
# --------------------------------------------------------------------------

SPARE_GATES = ["sg13g2_inv_2", "sg13g2_buf_4", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_nand3_1", "sg13g2_a21oi_2",
               "sg13g2_o21ai_1", "sg13g2_xor2_1", "sg13g2_mux2_2"]


def spare_liberty(kit_liberty, path):
    """A run-time copy of the kit's Liberty that holds only the spare gates, for the mapper."""
    text = Path(kit_liberty).read_text()
    first = re.search(r'\n\s*cell\s*\(', text).start()
    parts = [text[:first]]
    found = set()
    for name, body in liberty_groups(text, "cell"):
        if name in SPARE_GATES:
            parts.append(f'\n  cell ("{name}") {{{body}}}\n')
            found.add(name)
    missing = set(SPARE_GATES) - found
    if missing:
        fail(f"no {', '.join(sorted(missing))} in {kit_liberty}")
    parts.append("\n}\n")
    Path(path).write_text("".join(parts))


def verilog_expression(function, arguments):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r'\b([A-Z][A-Z0-9_]*)\b', lambda match: arguments[match.group(1)], expression)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="the routed netlist, the ECO's start")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="the kit's standard cells first")
    parser.add_argument("--macro-liberty", action="append", default=[], help="views of macros and blocks")
    parser.add_argument("--spares", default="spare_", help="prefix of spare instances")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--work", required=True, help="folder for the mapper's files")
    parser.add_argument("--out", required=True, help="the patch, a Tcl file")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--map-command", required=True,
                        help="maps {cone} onto the cells of {lib} and writes {out}")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    for path in args.macro_liberty:
        for name, cell in read_liberty(path).items():
            Design.macro_inputs[name] = {pin.split("[")[0]: True for pin in cell["inputs"]}
            for pin in cell["outputs"]:
                Design.macro_inputs[name][pin.split("[")[0]] = False
            for bus, direction in cell["buses"].items():
                Design.macro_inputs[name][bus] = direction == "input"
    # Bus pins of macros are read as pin names with their bit
    for name, pins in list(Design.macro_inputs.items()):
        Design.macro_inputs[name] = defaultdict(bool, pins)

    routed = Design(Netlist(args.routed), cells, args.clock)
    patched = Design(Netlist(args.patched), cells, args.clock)
    for design in (routed, patched):
        unknown = {master for master, _ in design.netlist.instances.values()
                   if master not in cells and master not in Design.macro_inputs}
        if unknown:
            fail(f"no view of {', '.join(sorted(unknown))}")
    routed_values = routed.evaluate(args.seed)
    patched_values = patched.evaluate(args.seed)

    # Register correspondence and the targets
    removed = sorted(set(routed.registers) - set(patched.registers))
    removed = [name for name in removed if not name.startswith(args.spares)]
    if removed:
        fail(f"registers removed by the patch cannot be kept in metal: {', '.join(removed[:8])}")
    new_registers = sorted(set(patched.registers) - set(routed.registers))

    def pin_net(design, instance, pin):
        return design.netlist.instances[instance][1].get(pin)

    changed = []
    for register in sorted(set(patched.registers) & set(routed.registers)):
        old_instance, new_instance = routed.registers[register], patched.registers[register]
        for pin in ("D", "RESET_B", "CLK"):
            old = routed_values.get(pin_net(routed, old_instance, pin))
            new = patched_values.get(pin_net(patched, new_instance, pin))
            if old != new:
                if pin != "D":
                    fail(f"{register}: the patch changes its {pin}, which this stage does not do")
                changed.append(register)

    # Outputs and macro inputs must keep their function
    for port, direction in patched.netlist.ports.items():
        if direction == "output" and port in routed_values and not port.startswith("scan_out"):
            if routed_values[port] != patched_values.get(port):
                fail(f"output {port} changes, which this stage does not patch")
    for name, (master, connections) in patched.netlist.instances.items():
        if master in cells:
            continue
        routed_connections = routed.netlist.instances[name][1]
        for pin, net in connections.items():
            if Design.macro_inputs[master][pin.split("[")[0]] and not pin.startswith(("scan_", "SCAN")):
                if patched_values.get(net) != routed_values.get(routed_connections.get(pin)):
                    fail(f"macro input {name}/{pin} changes, which this stage does not patch")

    # Routed nets by signature, for reuse at the cone's edge
    by_signature = defaultdict(list)
    for net, value in routed_values.items():
        if net.startswith("1'b") or net not in routed.driver:
            if net not in routed.netlist.ports:
                continue
        driver = routed.driver.get(net)
        if driver and driver[0].startswith(args.spares):
            continue
        by_signature[value].append(net)

    new_register_q = {}
    for register in new_registers:
        master, connections = patched.netlist.instances[patched.registers[register]]
        for pin, net in connections.items():
            function = cells[master]["outputs"].get(pin)
            if function in ("IQ", "IQN"):
                new_register_q[net] = (register, function == "IQN")

    # Cone of each target, back to reusable nets
    boundary = {}
    cone_cells = set()
    inputs_of_cone = set()

    def follow(net):
        if net in boundary or net in inputs_of_cone:
            return
        if net in ("1'b0", "1'b1"):
            boundary[net] = ("constant", net)
            return
        if net in new_register_q:
            boundary[net] = ("register",) + new_register_q[net]
            return
        value = patched_values[net]
        if value == 0 or value == MASK:
            boundary[net] = ("constant", "1'b1" if value else "1'b0")
            return
        if value in by_signature:
            boundary[net] = ("routed", False, by_signature[value])
            return
        inverse = ~value & MASK
        if inverse in by_signature:
            boundary[net] = ("routed", True, by_signature[inverse])
            return
        driver = patched.driver.get(net)
        if driver is None or driver[0] in patched.registers.values():
            fail(f"net {net} of the patched synthesis matches no routed net and has no gate to copy")
        instance = driver[0]
        master, connections = patched.netlist.instances[instance]
        if master not in cells or cells[master]["sequential"]:
            fail(f"net {net} comes from {master}, which cannot be copied to spare gates")
        inputs_of_cone.add(net)
        cone_cells.add(instance)
        for pin in cells[master]["inputs"]:
            follow(connections[pin])

    targets = []
    for register in changed + new_registers:
        instance = patched.registers[register]
        d_net = pin_net(patched, instance, "D")
        follow(d_net)
        targets.append((register, d_net))

    # The cone as a module of its own, mapped onto the spare gates
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    names = {}

    # A routed input that is the complement of another is written as its
    # inverse, so that the mapper can see a mux or a shared select
    representative = {}
    for net, kind in sorted(boundary.items()):
        if kind[0] != "routed":
            continue
        value = patched_values[net] ^ (MASK if kind[1] else 0)
        inverse = ~value & MASK
        if inverse in representative:
            other_net = representative[inverse]
            boundary[net] = ("routed", not kind[1], boundary[other_net][2])
        else:
            representative.setdefault(value, net)

    def identity(net):
        kind = boundary.get(net)
        if kind and kind[0] == "routed":
            return ("routed", kind[2][0])
        if kind and kind[0] == "register":
            return ("register", kind[1])
        return ("net", net)

    def local(net):
        key = identity(net)
        if key not in names:
            names[key] = f"n{len(names)}"
        return names[key]

    module_inputs = sorted({local(net) for net in boundary if boundary[net][0] in ("routed", "register")})
    lines = ["module eco_cone (" + ", ".join(module_inputs + [f"t{index}" for index in range(len(targets))]) + ");"]
    for name in module_inputs:
        lines.append(f"  input {name};")
    for index in range(len(targets)):
        lines.append(f"  output t{index};")
    wires = {}
    for net, kind in boundary.items():
        if kind[0] == "constant":
            wires[net] = "1'b1" if kind[1] == "1'b1" else "1'b0"
        elif (kind[0] == "routed" and kind[1]) or (kind[0] == "register" and kind[2]):
            wires[net] = f"(~{local(net)})"
        else:
            wires[net] = local(net)
    for instance in sorted(cone_cells):
        master, connections = patched.netlist.instances[instance]
        for pin, function in cells[master]["outputs"].items():
            if pin in connections:
                lines.append(f"  wire w_{local(connections[pin])};")
    for instance in sorted(cone_cells):
        master, connections = patched.netlist.instances[instance]
        arguments = {}
        for pin in cells[master]["inputs"]:
            net = connections[pin]
            arguments[pin] = wires.get(net, f"w_{local(net)}")
        for pin, function in cells[master]["outputs"].items():
            if pin in connections:
                lines.append(f"  assign w_{local(connections[pin])} = {verilog_expression(function, arguments)};")
    for index, (register, d_net) in enumerate(targets):
        lines.append(f"  assign t{index} = {wires.get(d_net, 'w_' + local(d_net))};")
    lines.append("endmodule")
    for net, kind in sorted(boundary.items(), key=lambda item: str(item[1])):
        if kind[0] in ("routed", "register"):
            lines.append(f"// {local(net)} {net} {kind[0]} {kind[1]} {' '.join(kind[2][:4]) if kind[0] == 'routed' else kind[2]}")
    for index, (register, d_net) in enumerate(targets):
        lines.append(f"// t{index} {register}")
    (work / "cone.v").write_text("\n".join(lines) + "\n")

    spare_liberty(args.liberty[0], work / "spare_gates.lib")
    command = args.map_command.format(lib=work / "spare_gates.lib", out=work / "mapped.v", cone=work / "cone.v")
    with open(work / "map.log", "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                env={"PATH": "/usr/local/bin:/usr/bin:/bin", "TMPDIR": "/tmp", "HOME": str(work)})
    if result.returncode != 0 or not (work / "mapped.v").exists():
        fail(f"mapping failed with exit {result.returncode}, see {work / 'map.log'}")
    mapped = read_mapped(work / "mapped.v", cells)

    # The mapped cone must give every target the patched synthesis's signature
    # Each input of the cone carries a routed net or a new register's true output
    inputs = {local(net): net for net, kind in boundary.items() if kind[0] in ("routed", "register")}
    values = {}
    for name, net in inputs.items():
        kind = boundary[net]
        inverted = kind[1] if kind[0] == "routed" else kind[2]
        values[name] = (~patched_values[net] & MASK) if inverted else patched_values[net]
    values["1'b0"], values["1'b1"] = 0, MASK
    def resolved(name):
        while name in mapped["assigns"]:
            name = mapped["assigns"][name]
        return name

    for gate in mapped["gates"]:
        cell = cells[gate["master"]]
        arguments = {pin: values[resolved(gate["inputs"][pin])] for pin in cell["inputs"]}
        values[gate["output"]] = eval(python_expression(cell["outputs"][gate["pin"]]), {}, arguments) & MASK
    for index, (register, d_net) in enumerate(targets):
        if values.get(resolved(f"t{index}")) != patched_values[d_net]:
            fail(f"the mapped cone of {register} differs from the patched synthesis")

    absorb_inverters(mapped, boundary, inputs, patched_values, by_signature)
    write_patch(args, routed, patched, boundary, inputs, mapped, targets, changed, new_registers, cells)


def absorb_inverters(mapped, boundary, inputs, patched_values, by_signature):
    """An inverter of a new register's output becomes its Q_N, and one of a routed net whose
    complement is routed too becomes that net."""
    kept = []
    for gate in mapped["gates"]:
        source = gate["inputs"].get("A")
        if gate["master"] == "sg13g2_inv_2" and source in inputs and not gate["output"].startswith("t"):
            net = inputs[source]
            kind = boundary[net]
            value = patched_values[net] ^ (MASK if (kind[1] if kind[0] == "routed" else kind[2]) else 0)
            if kind[0] == "register":
                mapped["inverted_registers"][gate["output"]] = kind[1]
                continue
            if (~value & MASK) in by_signature:
                mapped["inverted_nets"][gate["output"]] = by_signature[~value & MASK]
                continue
        kept.append(gate)
    mapped["gates"] = kept


def read_mapped(path, cells):
    netlist = Netlist.__new__(Netlist)
    text = Path(path).read_text()
    assigns = {}
    for left, right in re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', text):
        assigns[left] = right
    text = re.sub(r'assign\s+[^;]*;', '', text)
    netlist.ports, netlist.instances = {}, {}
    netlist.parse(list(tokens_of(text)))
    gates = []
    for name, (master, connections) in netlist.instances.items():
        if master not in SPARE_GATES:
            fail(f"the mapper used {master}")
        output_pin = next(iter(cells[master]["outputs"]))
        gates.append({"name": name, "master": master, "pin": output_pin, "output": connections[output_pin],
                      "inputs": {pin: connections[pin] for pin in cells[master]["inputs"]}})
    # A buffer serves no function in the cone, so its output becomes its input
    for gate in [gate for gate in gates if gate["master"] == "sg13g2_buf_4"]:
        assigns[gate["output"]] = gate["inputs"]["A"]
        gates.remove(gate)

    # Gates in order of their inputs
    def source(net):
        while net in assigns:
            net = assigns[net]
        return net

    ordered, known = [], {"1'b0", "1'b1"}
    driven = {gate["output"] for gate in gates}
    remaining = list(gates)
    while remaining:
        progress = False
        for gate in list(remaining):
            if all(source(net) not in driven or source(net) in known for net in gate["inputs"].values()):
                ordered.append(gate)
                known.add(gate["output"])
                remaining.remove(gate)
                progress = True
        if not progress:
            fail("the mapped cone has a loop")
    return {"gates": ordered, "assigns": assigns, "inverted_registers": {}, "inverted_nets": {}}


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, list) else tcl_word(item) for item in items) + "}"


def tcl_word(text):
    return "{" + str(text) + "}"


def write_patch(args, routed, patched, boundary, inputs, mapped, targets, changed, new_registers, cells):
    signal = {}
    for name, net in inputs.items():
        kind = boundary[net]
        if kind[0] == "routed":
            signal[name] = ("nets", kind[2])
        else:
            signal[name] = ("register", kind[1])
    signal["1'b0"], signal["1'b1"] = ("constant", 0), ("constant", 1)

    def reference(name):
        while name in mapped["assigns"]:
            name = mapped["assigns"][name]
        if name in mapped["inverted_registers"]:
            return ["register_inverted", mapped["inverted_registers"][name]]
        if name in mapped["inverted_nets"]:
            return ["nets", mapped["inverted_nets"][name]]
        if name in signal:
            kind = signal[name]
            if kind[0] == "nets":
                return ["nets", kind[1]]
            if kind[0] == "register":
                return ["register", kind[1]]
            return ["constant", kind[1]]
        return ["gate", name]

    lines = [f"# Written by scripts/spare_eco_patch.py from {args.routed} and {args.patched}", ""]
    lines.append("set eco_gates {")
    for gate in mapped["gates"]:
        pins = " ".join(f"{pin} {tcl_list(reference(net))}" for pin, net in gate["inputs"].items())
        lines.append(f"    {{{gate['output']} {gate['master']} {gate['pin']} {{{pins}}}}}")
    lines.append("}")

    lines.append("set eco_registers {")
    for index, (register, d_net) in enumerate(targets):
        if register in changed:
            instance = routed.registers[register]
            lines.append(f"    {{{register} changed {tcl_word(instance)} {tcl_list(reference(f't{index}'))} {{}} {{}}}}")
        else:
            master, connections = patched.netlist.instances[patched.registers[register]]
            controls = []
            for pin in ("RESET_B", "CLK"):
                net = connections[pin]
                value = patched.values[net]
                if value in (0, MASK):
                    controls.append(["constant", 1 if value else 0])
                else:
                    nets = [candidate for candidate, candidate_value in routed.values.items()
                            if candidate_value == value and not candidate.startswith("1'b")
                            and not (routed.driver.get(candidate, ("",))[0].startswith(args.spares))]
                    if not nets:
                        fail(f"{register}: no routed net carries its {pin}")
                    controls.append(["nets", nets])
            lines.append(f"    {{{register} new {{}} {tcl_list(reference(f't{index}'))} "
                         f"{tcl_list(controls[0])} {tcl_list(controls[1])}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    counts = defaultdict(int)
    for gate in mapped["gates"]:
        counts[gate["master"]] += 1
    summary = [f"spare ECO patch: {len(changed)} changed and {len(new_registers)} new registers, "
               f"{len(mapped['gates'])} gates"]
    summary += [f"changed register {name}" for name in changed]
    summary += [f"new register {name}" for name in new_registers]
    summary += [f"gates {master} {count}" for master, count in sorted(counts.items())]
    reused = sum(1 for kind in boundary.values() if kind[0] == "routed")
    summary.append(f"routed nets reused at the cone's edge {reused}")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
