#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Placed lane against floorplan and scan targets
# ==========================================================================

import argparse
import os
import re
import sys
import tomllib

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_setup(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    setup = read_setup(args.setup)
    limits = tomllib.load(open(args.limits, "rb"))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    sizes = read_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    sizes.update(read_sizes(f"{kit}/sg13g2_sram/lef/{setup['macro_master']}.lef"))

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    part = sections(text)
    failures = []

    # Cells and macros
    cells, macros = [], []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ \w+(?: \w+)?)*? \+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", part["COMPONENTS"], re.M):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
        (macros if master == setup["macro_master"] else cells).append((name, master, box, orient))

    # Rows are cut around the macros, so the core comes from the margins
    margin_x, margin_y = float(setup["core_margin_x"]), float(setup["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b, _ in macros)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, master, b, _ in cells if "fill" not in master)
    utilization = 100.0 * cell_area / (core_area - macro_area)
    target = float(setup["utilization_target"])
    tolerance = float(setup["utilization_tolerance"])
    print(f"utilization {utilization:.1f}% (target {target:.0f} +- {tolerance:.0f})")
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization {utilization:.1f}% is outside {target:.0f} +- {tolerance:.0f}%")

    # Macro orientation: the upper row upright, the lower row mirrored
    middle = (core[1] + core[3]) / 2
    for name, _, box, orient in macros:
        wanted = "N" if (box[1] + box[3]) / 2 > middle else "FS"
        if orient != wanted:
            failures.append(f"macro {name} is {orient}, not {wanted}")

    # Keep-outs around macros
    halo = float(setup["macro_halo"]) - 0.01
    for name, _, box, _ in macros:
        zone = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for cell, _, cell_box, _ in cells:
            if cell_box[0] < zone[2] and zone[0] < cell_box[2] and cell_box[1] < zone[3] and zone[1] < cell_box[3]:
                failures.append(f"cell {cell} lies within {halo:.0f} um of macro {name}")

    # Pins: signals on the west edge within the band, supplies on the top supply layer
    band = (max([b[3] for _, _, b, _ in macros if (b[1] + b[3]) / 2 < middle] or [core[1]]),
            min([b[1] for _, _, b, _ in macros if (b[1] + b[3]) / 2 > middle] or [core[3]]))
    top = LAYERS.index(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]
    pins = re.findall(r"^\s*- (\S+) \+ NET \S+(.*?)(?=^\s*- |\Z)", part["PINS"], re.M | re.S)
    for name, body in pins:
        layers = set(re.findall(r"LAYER (\S+)", body))
        if "USE POWER" in body or "USE GROUND" in body:
            if layers != {supply_layer}:
                failures.append(f"supply pin {name} is on {sorted(layers)}, not {supply_layer}")
            continue
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        if x - die[0] > 1.0 or not band[0] <= y <= band[1]:
            failures.append(f"pin {name} at {x:.2f} {y:.2f} is off the west edge of the band")
        if any(LAYERS.index(layer) > top for layer in layers):
            failures.append(f"pin {name} is above {LAYERS[top]}")
    print(f"pins {len(pins)} checked, band {band[0]:.1f} to {band[1]:.1f} um")

    # Routing layers of the flow and of the grid
    signal_top = setup["signal_layers"].split("-")[1]
    if signal_top != limits["routing"]["top_layer"]:
        failures.append(f"signal layers end on {signal_top}, not {limits['routing']['top_layer']}")
    grid_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", part["SPECIALNETS"]))
    if any(LAYERS.index(layer) > LAYERS.index(supply_layer) for layer in grid_layers):
        failures.append(f"the grid uses {sorted(grid_layers)}, above {supply_layer}")
    if re.search(r"^\s*\+ ROUTED", part["NETS"], re.M):
        routed = set(re.findall(r"(?:ROUTED|NEW) (\S+)", part["NETS"]))
        if any(LAYERS.index(layer) > top for layer in routed if layer in LAYERS):
            failures.append(f"signal wires on {sorted(routed)}, above {LAYERS[top]}")

    # Scan chains from scan_in[i] to scan_out[i]
    scan_master = "sg13g2_sdfrbp_1"
    flops = {name for name, master, _, _ in cells if master == scan_master}
    # Repair may buffer a scan net with buffers or pairs of inverters, so a
    # chain is followed through both, keeping the polarity
    master_of = {name: master for name, master, _, _ in cells}
    connection, members = {}, {}
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", part["NETS"], re.M | re.S):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            connection[(inst, pin)] = net
            members.setdefault(net, []).append((inst, pin))

    def reach(net):
        found, todo = set(), [(net, 0)]
        while todo:
            current, inverted = todo.pop()
            if current is None or (current, inverted) in found:
                continue
            found.add((current, inverted))
            for inst, pin in members.get(current, []):
                master = master_of.get(inst, "")
                if pin == "A" and master.startswith("sg13g2_buf_"):
                    todo.append((connection.get((inst, "X")), inverted))
                elif pin == "A" and master.startswith("sg13g2_inv_"):
                    todo.append((connection.get((inst, "Y")), 1 - inverted))
        return {current for current, inverted in found if not inverted}

    chained = set()
    longest = int(setup["scan_length"])
    lengths = []
    for chain in range(int(setup["scan_chains"])):
        net = connection.get(("PIN", f"scan_in[{chain}]"))
        out = connection.get(("PIN", f"scan_out[{chain}]"))
        count = 0
        while count <= len(flops):
            nets = reach(net)
            following = [inst for n in nets for inst, pin in members.get(n, []) if pin == "SCD"]
            if len(following) != 1:
                if out not in nets:
                    failures.append(f"chain {chain} ends after {count} flops away from scan_out[{chain}]")
                break
            chained.add(following[0])
            count += 1
            net = connection.get((following[0], "Q"))
        if count > longest:
            failures.append(f"chain {chain} holds {count} flops, more than {longest}")
        lengths.append(count)
    print(f"chains {lengths}")

    # Off the chains only unused spare flops, whose clock is tied low
    tied_low = {connection.get((inst, "L_LO")) for inst, master in master_of.items() if master.startswith("sg13g2_tielo")}
    spares = {flop for flop in flops - chained if flop.startswith("spare_") and connection.get((flop, "CLK")) in tied_low}
    if spares:
        print(f"spare flops {len(spares)} on no chain, clock tied low")
    if flops - chained - spares:
        failures.append(f"{len(flops - chained - spares)} scan flops are on no chain")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
