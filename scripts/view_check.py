#!/usr/bin/env python3
# ==========================================================================
# view_check.py  Lane timing views against flat timing
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# A view may be this much optimistic at a pin, the rounding of the figures (ns)
THRESHOLD_NS = 0.0005

# Setup is judged at slow, and hold at slow and at fast, each on the view of
# its corner
SESSIONS = (("slow", "max"), ("slow", "min"), ("fast", "min"))
COLUMNS = ["lane", "pin", "direction", "check", "figure", "slack", "endpoint"]


def read_session(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path.name} header unreadable")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path.name} line {number} unreadable")
        lane, pin, direction, check, figure = fields[:5]
        timed = figure != "none"
        rows[(lane, pin, check)] = (direction, timed, float(figure) if timed else 0.0, float(fields[5]), fields[6])
    if not rows:
        raise ValueError(f"{path.name} holds no pin")
    return rows


# How much easier the view makes the check than flat timing, in ns: the
# larger of the gain in slack and the gain at the top's pin beside the lane.
# Outputs compare the arrival at the first load, inputs the latest or
# earliest arrival accepted at the driver.
def optimism(direction, check, flat, view):
    flat_figure, flat_slack = flat
    view_figure, view_slack = view
    if direction == "output":
        gain = flat_figure - view_figure if check == "max" else view_figure - flat_figure
    else:
        gain = view_figure - flat_figure if check == "max" else flat_figure - view_figure
    return max(gain, view_slack - flat_slack)


def group_name(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    args = parser.parse_args()

    failures = []
    groups = defaultdict(list)
    pins = 0
    for corner, check in SESSIONS:
        try:
            flat = read_session(args.results / f"flat.{corner}.tsv")
            view = read_session(args.results / f"view.{corner}.tsv")
        except (OSError, ValueError) as error:
            failures.append(f"{corner} no result: {error}")
            continue
        for key in sorted(set(flat) | set(view)):
            lane, pin, row_check = key
            if row_check != check:
                continue
            if key not in flat or key not in view:
                failures.append(f"{corner} {lane}/{pin} {check} only in the {'view' if key in view else 'flat'} session")
                continue
            direction, flat_timed, flat_figure, flat_slack, _ = flat[key]
            _, view_timed, view_figure, view_slack, _ = view[key]
            if not flat_timed and not view_timed:
                continue
            if flat_timed != view_timed:
                failures.append(f"{corner} {lane}/{pin} {check} timed in the {'view' if view_timed else 'flat'} "
                                f"session only")
                continue
            pins += 1
            difference = optimism(direction, check, (flat_figure, flat_slack), (view_figure, view_slack))
            groups[(corner, check, direction, group_name(pin))].append(
                (difference, f"{lane}/{pin}", flat_figure, view_figure, view_slack - flat_slack))
            if difference > THRESHOLD_NS:
                failures.append(f"{corner} {lane}/{pin} {'setup' if check == 'max' else 'hold'} "
                                f"view {difference * 1000:.1f} ps optimistic")

    if failures:
        print(f"views FAIL {len(failures)} findings, first: {failures[0]}")
    else:
        print(f"views PASS {pins} lane pin checks at four placements, setup at slow and hold at slow and fast, "
              f"no view more than {THRESHOLD_NS * 1000:.1f} ps optimistic against flat")
    print()
    print("View against flat by pin group (ps); a positive difference is optimistic.")
    print("Outputs give the arrival at the first load in the top, inputs the latest (setup) or")
    print("earliest (hold) arrival accepted at the driver in the top (ns). Slack is view less flat (ps).")
    print()
    layout = "{:<6} {:<5} {:<8} {:<18} {:>5} {:>8} {:>8} {:>9} {:>9} {:>8}  {}"
    print(layout.format("corner", "check", "pins", "group", "count", "least", "most", "flat", "view",
                        "slack", "most at"))
    for (corner, check, direction, group), values in sorted(groups.items()):
        values.sort()
        worst = values[-1]
        print(layout.format(corner, "setup" if check == "max" else "hold", direction, group, len(values),
                            f"{values[0][0] * 1000:+.1f}", f"{worst[0] * 1000:+.1f}", f"{worst[2]:.4f}",
                            f"{worst[3]:.4f}", f"{worst[4] * 1000:+.1f}", worst[1]))
    if failures:
        print()
        print("Findings")
        print("\n".join(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
