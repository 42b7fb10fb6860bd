#!/usr/bin/env python3
# ==========================================================================
# trace_chains.py  Scan chain lengths traced through a netlist
# ==========================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_CELLS = {"sg13g2_buf": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv": ("A", "Y")}


def module_body(text, name):
    match = re.search(rf"^module {name}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"trace: no module {name}")
    return match.group(1)


def split_bus(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def instances(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            yield "assign", "", {"X": right.strip(), "A": right.strip(), "Y": left.strip()}
            continue
        match = re.match(r"(\w+) (\\\S+|\S+) \((.*)\)$", statement)
        if not match:
            continue
        pins = dict(re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", match.group(3)))
        yield match.group(1), match.group(2), pins


def trace(body, chains, lane_lengths):
    readers = {}
    flops = []
    clocks = {}
    tied_low = set()
    for master, name, pins in instances(body):
        if master.startswith("sg13g2_tielo") and "L_LO" in pins:
            tied_low.add(pins["L_LO"].strip())
        if SCAN_FLOP.fullmatch(master):
            flops.append(name.lstrip("\\"))
            clocks[flops[-1]] = pins.get("CLK", "").strip()
            readers.setdefault(pins.get("SCD", "").strip(), []).append(("flop", name, pins.get("Q", "").strip()))
        elif master == "assign":
            readers.setdefault(pins["A"], []).append(("pass", "buf", pins["Y"]))
        elif master == "dpt_lane":
            width = len(split_bus(pins["scan_in"]))
            ins = list(reversed(split_bus(pins["scan_in"])))
            outs = list(reversed(split_bus(pins["scan_out"])))
            for bit in range(width):
                readers.setdefault(ins[bit], []).append(("lane", f"{name}:{bit}", outs[bit]))
        else:
            for prefix, (input_pin, output_pin) in PASS_CELLS.items():
                if master.startswith(prefix) and input_pin in pins and output_pin in pins:
                    kind = "inv" if prefix == "sg13g2_inv" else "buf"
                    readers.setdefault(pins[input_pin].strip(), []).append(("pass", kind, pins[output_pin].strip()))

    lengths = {}
    chained = set()
    for chain in chains:
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        length = 0
        inverted = False
        visited = set()
        while net != target:
            # Follow buffers and inverters to the one scan input that the net reaches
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
                    if kind == "pass":
                        frontier.append((output, parity != name.startswith("inv")))
                    else:
                        found.append((kind, name, output, parity))
            if len(found) != 1:
                length = -1 if not found else -len(found)
                break
            kind, name, net, inverted = found[0]
            if kind == "lane":
                inside = lane_lengths[int(name.split(":")[1])]
                if inside < 0:
                    length = -1
                    break
                length += inside
            elif kind == "flop":
                chained.add(name.lstrip("\\"))
                length += 1
        lengths[chain] = (length, inverted)
    unchained = [flop for flop in flops if flop not in chained]
    return [(flop, clocks[flop] in tied_low) for flop in unchained], lengths


def simulated(log_path, status_path):
    lengths = {}
    verdict = None
    try:
        text = open(log_path).read()
        status = open(status_path).read().strip()
    except OSError as error:
        return {}, f"no simulation result ({error.strerror}: {error.filename})"
    for chain, length in re.findall(r"^chain (\d+) length (-?\d+) unknown 0 wrong 0 pass$", text, re.M):
        lengths[int(chain)] = int(length)
    for chain in re.findall(r"^chain (\d+) .*FAIL$", text, re.M):
        lengths[int(chain)] = None
    if status != "0":
        verdict = f"simulator exit {status}"
    elif not re.search(r"^SCAN PASS", text, re.M):
        verdict = "no SCAN PASS line"
    return lengths, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--results", required=True, help="folder of the simulation logs")
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--spare-prefix", default="spare_", help="names of spare flops, which stay off the chains")
    args = parser.parse_args()

    failures = []
    rows = []
    off_chain = []
    lane_lengths = {}
    levels = (("dpt_lane", args.lane, 8, "lane"), ("kiewa_dpt", args.top, 40, "top"))
    for module, netlist, chains, name in levels:
        try:
            unchained, traced = trace(module_body(open(netlist).read(), module), range(chains), lane_lengths)
        except OSError as error:
            failures.append(f"{name}: {error.strerror}: {error.filename}")
            continue

        # Scan flops on no chain may only be unused spare flops, whose clock
        # is tied low
        spares = [flop for flop, tied in unchained if flop.startswith(args.spare_prefix) and tied]
        others = [flop for flop, tied in unchained if not (flop.startswith(args.spare_prefix) and tied)]
        off_chain.append(f"{name}: {len(spares)} spare flops ({args.spare_prefix}*) with the clock tied low on no chain, "
                         f"{len(others)} other flops on no chain")
        if others:
            failures.append(f"{name}: {len(others)} scan flops on no chain, first {others[0]}")
        if module == "dpt_lane":
            lane_lengths = {chain: length for chain, (length, _) in traced.items()}
        sim, problem = simulated(f"{args.results}/{name}.log", f"{args.results}/{name}.status")
        if problem:
            failures.append(f"{name}: {problem}")
        for chain in range(chains):
            length, inverted = traced[chain]
            measured = sim.get(chain)
            notes = []
            if length < 0:
                notes.append("broken or forked in the netlist")
            if inverted:
                notes.append("inverted")
            if measured is None:
                notes.append("shift failed")
            elif measured != length:
                notes.append("differs from the netlist")
            if max(length, measured or 0) > args.max_length:
                notes.append(f"over {args.max_length}")
            if notes:
                failures.append(f"{name} chain {chain}: {', '.join(notes)}")
            rows.append(f"{name:<6} {chain:>5} {length:>8} {'-' if measured is None else measured:>9}  {'; '.join(notes) or 'pass'}")

    measured_all = [int(row.split()[3]) for row in rows if row.split()[3] != "-"]
    if failures:
        print(f"scan FAIL {len(failures)} faults, first: {failures[0]}")
    else:
        print(f"scan PASS {len(rows)} chains shifted, longest {max(measured_all)} flops (limit {args.max_length})")
    print()
    for line in off_chain:
        print(line)
    print()
    print(f"{'level':<6} {'chain':>5} {'netlist':>8} {'simulated':>9}  verdict")
    for row in rows:
        print(row)
    for failure in failures:
        print(f"fault: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
