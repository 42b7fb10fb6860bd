#!/usr/bin/env python3
# ==========================================================================
# correlation.py  Flow against sign-off setup slack on the lane
# ==========================================================================

import argparse
import json
import re
import sys

LIBRARIES = ("kit", "platform")
EXTRACTIONS = ("router", "signoff")


def fail(message):
    print(f"correlation FAIL: {message}")
    sys.exit(1)


def read_cells(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = [line for line in stream.read().splitlines() if line.strip()]
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if len(lines) != 1:
            fail(f"{path} holds {len(lines)} lines, not one")
        fields = lines[0].split("\t")
        if len(fields) != 5:
            fail(f"{path}: unparsed line {lines[0]!r}")
        library, extraction, worst, start, end = fields
        try:
            cells[(library, extraction)] = (float(worst), start, end)
        except ValueError:
            fail(f"{path}: unparsed slack in {lines[0]!r}")
    for library in LIBRARIES:
        for extraction in EXTRACTIONS:
            if (library, extraction) not in cells:
                fail(f"no result for the {library} library with the {extraction} extraction")
    return cells


def read_flow(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^func_slow setup WNS\s+(\S+)\s+(\S+)\s*$", text, re.MULTILINE)
    if not match:
        fail(f"{path} has no func_slow setup WNS line")
    try:
        return float(match.group(2))
    except ValueError:
        fail(f"{path}: unparsed figure {match.group(2)!r}")


def read_signoff(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figure = report.get("figures", {}).get("setup_slack_func_slow_1p08V_125C_ns")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no setup_slack_func_slow_1p08V_125C_ns")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="+", required=True, help="one result file of correlation.tcl a session")
    parser.add_argument("--eco-report", required=True, help="the ECO stage report, whose after column is the flow's")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--tolerance", type=float, default=0.030)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    flow = read_flow(args.eco_report)
    signoff = read_signoff(args.signoff)

    print("Setup slack at slow in func (ns), worst path of the lane")
    print(f"{'Liberty':<10} {'router extraction':>18} {'sign-off extraction':>20}")
    for library in LIBRARIES:
        router = cells[(library, "router")][0]
        own = cells[(library, "signoff")][0]
        print(f"{library:<10} {router:>+18.3f} {own:>+20.3f}")
    worst, start, end = cells[("kit", "signoff")]
    for library in LIBRARIES:
        for extraction in EXTRACTIONS:
            _, first, last = cells[(library, extraction)]
            print(f"  {library} Liberty, {extraction} extraction: {first} to {last}")
    print(f"flow (ECO report) {flow:+.3f}, sign-off {signoff:+.3f}, kit and sign-off extraction {worst:+.3f}")

    difference = abs(flow - signoff)
    if difference > args.tolerance:
        fail(f"the flow reads {flow:+.3f} ns and sign-off {signoff:+.3f} ns, {difference:.3f} ns apart "
             f"(at most {args.tolerance:.3f})")
    if abs(worst - signoff) > args.tolerance:
        fail(f"this run's own reading {worst:+.3f} ns and sign-off's {signoff:+.3f} ns are "
             f"{abs(worst - signoff):.3f} ns apart (at most {args.tolerance:.3f})")
    print(f"correlation PASS: flow and sign-off {difference:.3f} ns apart (at most {args.tolerance:.3f})")


if __name__ == "__main__":
    main()
