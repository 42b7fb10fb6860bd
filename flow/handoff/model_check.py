#!/usr/bin/env python3
# ==========================================================================
# model_check.py  Top timing models against the top netlist
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Largest difference by which a model may be optimistic (ns)
THRESHOLD_NS = 0.005

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
FIELDS = 8


def read_result(path, side, mode, corner):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if len(header) != 6 or header[:4] != ["kiewa_dpt", side, mode, corner] or int(header[4]) != len(lines) - 1:
        raise ValueError(f"{path.name} header unreadable")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != FIELDS:
            raise ValueError(f"{path.name} line {number} unreadable")
        port, direction, check, clock, kind = fields[:5]
        rows[(port, check, clock, kind)] = (direction, float(fields[5]), float(fields[6]), fields[7])
    return rows


def group_name(port):
    return re.sub(r"\[\d+\]", "[*]", port)


# Figure of each check, as the port-by-port table names it
FIGURES = {
    ("input", "max"): "latest input arrival",
    ("input", "min"): "earliest input change",
    ("output", "max"): "latest output arrival",
    ("output", "min"): "earliest output arrival",
}


# --------------------------------------------------------------------------
# Margins on the written models
# --------------------------------------------------------------------------

# Model pin that each clock of the constraints is defined on
CLOCK_PINS = {"clk": "clk", "ring_core": "ring_clk"}


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def shift_values(group, tables, offset):
    def shift_table(match):
        body = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + offset:.5f}",
                      match.group(2))
        return match.group(1) + body + match.group(3)
    pattern = r"((?:%s)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))" % "|".join(tables)
    return re.subn(pattern, shift_table, group)


def add_margins(raw, netlist, model, output):
    text = raw.read_text()
    margins = 0
    for key, (direction, net_slack, _, _) in sorted(netlist.items()):
        port, check, clock, kind = key
        if key not in model or check == "none":
            continue
        difference = model[key][1] - net_slack
        if difference <= 0:
            continue

        # Round up to the next picosecond. Input checks grow, early output
        # arcs shrink and late output arcs grow.
        offset = (int(difference * 1000) + 1) / 1000
        pin_match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
        if clock not in CLOCK_PINS or not pin_match:
            raise ValueError(f"no model arc for {port} {check} {clock}")
        pin_start, pin_end = pin_match.start(), block_end(text, pin_match.start())
        pin_text = text[pin_start:pin_end]
        if direction == "input":
            timing_type = "setup_rising" if check == "max" else "hold_rising"
            tables, sign = ("rise_constraint", "fall_constraint"), 1
        else:
            timing_type = "rising_edge"
            tables, sign = ("cell_rise", "cell_fall"), (1 if check == "max" else -1)
        groups = []
        position = 0
        while True:
            found = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(pin_text, position)
            if not found:
                break
            end = block_end(pin_text, found.start())
            group = pin_text[found.start():end]
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            kind_match = re.search(r"timing_type\s*:\s*(\w+)", group)
            if related and kind_match and related.group(1) == CLOCK_PINS[clock] and kind_match.group(1) == timing_type:
                groups.append((found.start(), end, "sdf_cond" in group))
            position = end

        # The early times of an output stand in the group with an sdf_cond
        if direction == "output" and any(early for _, _, early in groups):
            groups = [item for item in groups if item[2] == (check == "min")]
        if not groups:
            raise ValueError(f"no {timing_type} arc from {CLOCK_PINS[clock]} at {port}")
        for start, end, _ in reversed(groups):
            shifted, count = shift_values(pin_text[start:end], tables, sign * offset)
            if not count:
                raise ValueError(f"no table in the {timing_type} arc at {port}")
            pin_text = pin_text[:start] + shifted + pin_text[end:]
        text = text[:pin_start] + pin_text + text[pin_end:]
        margins += 1
    output.write_text(text)
    return margins


def write_models(args):
    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode}.{corner}"
            name = f"kiewa_dpt_{corner}.lib" if mode == "func" else f"kiewa_dpt_shift_{corner}.lib"
            netlist = read_result(args.results / f"netlist.{session}.tsv", "netlist", mode, corner)
            model = read_result(args.raw_results / f"model.{session}.tsv", "model", mode, corner)
            margins = add_margins(args.raw_models / name, netlist, model, args.models / name)
            print(f"model_check: {name} takes margins on {margins} port checks")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--raw-results", type=Path)
    parser.add_argument("--raw-models", type=Path)
    parser.add_argument("--models", type=Path)
    args = parser.parse_args()
    if args.raw_models:
        return write_models(args)

    failures = []
    notes = []
    summary = []
    details = []

    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode}.{corner}"
            try:
                netlist = read_result(args.results / f"netlist.{session}.tsv", "netlist", mode, corner)
                model = read_result(args.results / f"model.{session}.tsv", "model", mode, corner)
            except (OSError, ValueError) as error:
                failures.append(f"{session} no result: {error}")
                continue
            if not netlist or not model:
                failures.append(f"{session} has no port figures")
                continue

            groups = defaultdict(list)
            for key in sorted(set(netlist) | set(model)):
                port, check, clock, kind = key
                if key not in model:
                    direction = netlist[key][0]
                    if check == "none":
                        continue
                    # A bound that ends where case analysis stops the path
                    # (the reset bypass muxes) is no check at a register.
                    if clock == "none" and kind == "bound":
                        notes.append(f"{session} {port} {check} bound ends at {netlist[key][3]}, not compared")
                        continue
                    failures.append(f"{session} {port} {direction} {check} {clock} {kind} missing in the model")
                    details.append((session, port, check, clock, kind, netlist[key][1], None, None))
                    continue
                if key not in netlist:
                    if check != "none":
                        notes.append(f"{session} {port} {check} {clock} {kind} only in the model")
                    continue
                if check == "none":
                    continue
                direction, net_slack, net_figure, _ = netlist[key]
                model_slack = model[key][1]
                difference = model_slack - net_slack
                groups[(group_name(port), direction, check, clock, kind)].append((difference, port, net_slack,
                                                                                  model_slack, net_figure))
                if difference > THRESHOLD_NS:
                    failures.append(f"{session} {port} {check} {clock} model optimistic by {difference * 1000:+.1f} ps")
                if abs(difference) > THRESHOLD_NS:
                    details.append((session, port, check, clock, kind, net_slack, model_slack, difference))

            for (group, direction, check, clock, kind), values in sorted(groups.items()):
                values.sort()
                least, most = values[0], values[-1]
                summary.append((mode, corner, group, FIGURES[(direction, check)], clock, kind, len(values),
                                least[0], most[0], most[1]))

    if failures:
        print(f"model_check FAIL {len(failures)} findings, first: {failures[0]}")
    else:
        print(f"model_check PASS {len(summary)} port groups in {len(MODES) * len(CORNERS)} sessions, "
              f"no model more than {THRESHOLD_NS * 1000:.0f} ps optimistic against the netlist")
    print()
    print("Model slack less netlist slack (ps) by port group; a positive figure is optimistic.")
    print()
    layout = "{:<6} {:<5} {:<16} {:<24} {:<10} {:<6} {:>5} {:>9} {:>9}  {}"
    print(layout.format("mode", "corner", "ports", "figure", "clock", "kind", "count", "least", "most", "most at"))
    for row in summary:
        print(layout.format(*row[:7], f"{row[7] * 1000:+.1f}", f"{row[8] * 1000:+.1f}", row[9]))
    if failures:
        print()
        print("Findings")
        print("\n".join(failures))
    if notes:
        print()
        print("Notes")
        print("\n".join(notes))
    print()
    print(f"Ports that differ by more than {THRESHOLD_NS * 1000:.0f} ps (slack in ns, difference in ps)")
    for session, port, check, clock, kind, net_slack, model_slack, difference in details:
        model_text = "missing" if model_slack is None else f"{model_slack:.4f}"
        difference_text = "" if difference is None else f"{difference * 1000:+.1f}"
        print(f"{session:<11} {port:<16} {check:<4} {clock:<10} {kind:<6} {net_slack:>9.4f} {model_text:>9} "
              f"{difference_text:>8}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
