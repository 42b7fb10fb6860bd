#!/usr/bin/env python3
# ==========================================================================
# chains.py  Scan chain lists of both levels in shift order
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "scan"))
from trace_chains import PASS_CELLS, SCAN_FLOP, instances, module_body, split_bus

SCAN_LEVELS = {"dpt_lane": "lane", "kiewa_dpt": "top"}


def scan_readers(body):
    readers = {}
    for master, name, pins in instances(body):
        name = name.lstrip("\\")
        if SCAN_FLOP.fullmatch(master):
            readers.setdefault(pins.get("SCD", "").strip(), []).append(("flop", name, pins.get("Q", "").strip()))
        elif master == "assign":
            readers.setdefault(pins["A"], []).append(("buf", name, pins["Y"]))
        elif master == "dpt_lane":
            ins = list(reversed(split_bus(pins["scan_in"])))
            outs = list(reversed(split_bus(pins["scan_out"])))
            for bit, net in enumerate(ins):
                readers.setdefault(net, []).append(("lane", f"{name}:{bit}", outs[bit]))
        else:
            for prefix, (input_pin, output_pin) in PASS_CELLS.items():
                if master.startswith(prefix) and input_pin in pins and output_pin in pins:
                    kind = "inv" if prefix == "sg13g2_inv" else "buf"
                    readers.setdefault(pins[input_pin].strip(), []).append((kind, name, pins[output_pin].strip()))
    return readers


def trace(readers, chain, lane_chains):
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    flops = []
    inverted = False
    visited = set()
    while net != target:
        # Buffers and inverters lead to exactly one scan input or the port
        found = []
        frontier = [(net, inverted)]
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == target:
                found.append(("port", current, current, parity))
            for kind, name, output in readers.get(current, []):
                if kind in ("buf", "inv"):
                    frontier.append((output, parity != (kind == "inv")))
                else:
                    found.append((kind, name, output, parity))
        if len(found) != 1:
            state = "broken" if not found else f"forked into {len(found)}"
            return None, f"{state} after {len(flops)} flops, at net {net}"
        kind, name, net, inverted = found[0]
        if kind == "flop":
            flops.append(name)
        elif kind == "lane":
            instance, bit = name.split(":")
            inside = lane_chains.get(int(bit))
            if inside is None:
                return None, f"runs through lane chain {bit} of {instance}, which has no list"
            flops.extend(f"{instance}/{flop}" for flop in inside)
    if inverted:
        return None, "inverted between its ports"
    return flops, None


def scan_check_lengths(path):
    text = open(path).read()
    verdict = text.splitlines()[0] if text else ""
    lengths = {}
    for level, chain, netlist, simulated in re.findall(r"^(lane|top)\s+(\d+)\s+(-?\d+)\s+(-?\d+|-)\s", text, re.M):
        lengths[(level, int(chain))] = (int(netlist), None if simulated == "-" else int(simulated))
    return verdict, lengths


def write_list(path, module, netlist, chains):
    lines = [f"scan chains of {module} traced from {Path(netlist).name}, flops in shift order from scan_in",
             "",
             f"{'chain':>5}  {'scan_in':<13} {'scan_out':<13} {'length':>6}"]
    for chain, flops in chains.items():
        lines.append(f"{chain:>5}  {f'scan_in[{chain}]':<13} {f'scan_out[{chain}]':<13} {len(flops):>6}")
    for chain, flops in chains.items():
        lines += ["", f"chain {chain}  scan_in[{chain}] to scan_out[{chain}]  {len(flops)} flops"]
        lines += [f"{position:>5}  {flop}" for position, flop in enumerate(flops, start=1)]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="final lane netlist")
    parser.add_argument("--top", required=True, help="final top netlist")
    parser.add_argument("--scan-check", required=True, help="report of the scan shift check")
    parser.add_argument("--lane-list", required=True)
    parser.add_argument("--top-list", required=True)
    args = parser.parse_args()

    faults = []
    try:
        verdict, checked = scan_check_lengths(args.scan_check)
    except OSError as error:
        sys.exit(f"chains FAIL {error.strerror}: {error.filename}")
    if not verdict.startswith("scan PASS"):
        faults.append(f"scan check did not pass: {verdict or 'empty report'}")

    # The lane goes first, because the top's chains 0 to 31 run through it
    lane_chains = {}
    summary = []
    levels = (("dpt_lane", args.lane, args.lane_list), ("kiewa_dpt", args.top, args.top_list))
    for module, netlist, listing in levels:
        Path(listing).unlink(missing_ok=True)
        try:
            body = module_body(open(netlist).read(), module)
        except OSError as error:
            faults.append(f"{module}: {error.strerror}: {error.filename}")
            continue
        width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", body, re.M)
        if not width:
            faults.append(f"{module}: no scan_in bus in {netlist}")
            continue
        readers = scan_readers(body)
        level = SCAN_LEVELS[module]
        chains = {}
        for chain in range(int(width.group(1)) + 1):
            flops, fault = trace(readers, chain, lane_chains)
            if fault:
                faults.append(f"{module} chain {chain}: {fault}")
                continue
            chains[chain] = flops
            expected = checked.get((level, chain))
            if expected is None:
                faults.append(f"{module} chain {chain}: not in the scan check")
            elif expected != (len(flops), len(flops)):
                faults.append(f"{module} chain {chain}: {len(flops)} flops traced, "
                              f"scan check {expected[0]} in the netlist and {expected[1]} shifted")
        extra = sorted(chain for name, chain in checked if name == level and chain > int(width.group(1)))
        if extra:
            faults.append(f"{module}: scan check has chains {extra} that the netlist lacks")
        if module == "dpt_lane":
            lane_chains = chains
        if len(chains) == int(width.group(1)) + 1:
            write_list(listing, module, netlist, chains)
        summary.append(f"{module} {len(chains)} chains, longest {max((len(flops) for flops in chains.values()), default=0)}")

    if faults:
        print(f"chains FAIL {len(faults)} faults, first: {faults[0]}")
        for fault in faults[1:]:
            print(f"fault: {fault}")
        for _, _, listing in levels:
            Path(listing).unlink(missing_ok=True)
        return 1
    print(f"chains PASS {', '.join(summary)}, every length equal to the scan check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
