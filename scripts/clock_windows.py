#!/usr/bin/env python3
# ==========================================================================
# clock_windows.py  Window table and budget arithmetic of the lane
# ==========================================================================

import argparse
import os
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
INSIDE = ("input_registers", "output_registers", "flops", "macro_pins", "all_sinks")

# Published budgets in ns, input max and min, output max and min
BUDGETS = {
    "func": (3.00, -0.15, 3.00, -0.30),
    "shift": (16.00, -0.15, 16.00, -0.30),
}


class Missing(Exception):
    pass


def read_rows(folder, name, fields):
    path = os.path.join(folder, name)
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Missing(f"{error.strerror}: {path}")
    rows = []
    for line in lines:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != fields:
            raise Missing(f"{path}: unparsed line '{line}'")
        rows.append(words)
    if not rows:
        raise Missing(f"{path}: no rows")
    return rows


# ==========================================================================
# Window table
# ==========================================================================

def windows(folder):
    table = {}
    for corner in CORNERS:
        for name in (f"top_func_{corner}.txt", f"lane_func_{corner}.txt"):
            for row_corner, place, edge, early, late in read_rows(folder, name, 5):
                if row_corner != corner:
                    raise Missing(f"{name}: row of corner {row_corner}")
                if place not in LANES and place != "all_lanes":
                    place = f"inside/{place}"
                else:
                    place = f"{place}/clk"
                table[(corner, place, edge)] = (float(early), float(late))
    expected = [f"{lane}/clk" for lane in LANES] + ["all_lanes/clk"] + [f"inside/{group}" for group in INSIDE]
    for corner in CORNERS:
        for place in expected:
            for edge in ("leading", "trailing"):
                if (corner, place, edge) not in table:
                    raise Missing(f"no {edge} window at {place} at {corner}")
    lines = [f"{'corner':<7} {'place':<24} {'edge':<9} {'earliest':>9} {'latest':>9}"]
    for corner in CORNERS:
        for place in expected:
            for edge in ("leading", "trailing"):
                early, late = table[(corner, place, edge)]
                lines.append(f"{corner:<7} {place:<24} {edge:<9} {early:>9.3f} {late:>9.3f}")
    return table, lines


# ==========================================================================
# Budget arithmetic
# ==========================================================================

def arithmetic(folder, table):
    lines, failures = [], []
    means = {}
    for corner in CORNERS:
        for row_corner, group, mean, count in read_rows(folder, f"lane_mean_func_{corner}.txt", 4):
            means[(corner, group)] = float(mean)
    lines.append("Clock terms from the windows, top shares from the flat paths, margins (ns)")
    lines.append(f"{'mode':<6} {'corner':<6} {'A':>6} {'B':>6} {'in_max':>7} {'in_min':>7} {'out_max':>7} {'out_min':>7}"
                 f" {'m_in_s':>7} {'m_in_h':>7} {'m_out_s':>7} {'m_out_h':>7}")
    for mode in MODES:
        input_max, input_min, output_max, output_min = BUDGETS[mode]
        for corner in CORNERS:
            pin_early, _ = table[(corner, "all_lanes/clk", "leading")]
            _, pin_late = table[(corner, "all_lanes/clk", "leading")]
            mean = means[(corner, "flops")]
            rows = read_rows(folder, f"column_{mode}_{corner}.txt", 13)
            lanes = {row[2] for row in rows}
            if lanes != set(LANES):
                raise Missing(f"column_{mode}_{corner}.txt: lanes {sorted(lanes)}")
            column_early = min(float(row[3]) for row in rows)
            column_late = max(float(row[4]) for row in rows)
            share_in_max = max(float(row[7]) for row in rows)
            share_in_min = min(float(row[8]) for row in rows)
            share_out_max = max(float(row[9]) for row in rows)
            share_out_min = min(float(row[10]) for row in rows)

            # A: column latest against the lane's earliest reference,
            # B: the lane's latest reference against the column earliest
            term_a = column_late - (pin_early + mean)
            term_b = (pin_late + mean) - column_early
            margins = (
                input_max - term_a - share_in_max,
                share_in_min - term_b - input_min,
                output_max - term_b - share_out_max,
                share_out_min - output_min - term_a,
            )
            lines.append(f"{mode:<6} {corner:<6} {term_a:>6.3f} {term_b:>6.3f} {share_in_max:>7.3f} {share_in_min:>7.3f}"
                         f" {share_out_max:>7.3f} {share_out_min:>7.3f}"
                         + "".join(f" {margin:>7.3f}" for margin in margins))
            for name, margin in zip(("input setup", "input hold", "output setup", "output hold"), margins):
                if margin < 0:
                    failures.append(f"{name} {margin:.3f} ns in {mode} at {corner}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--check", required=True)
    args = parser.parse_args()
    try:
        table, window_lines = windows(args.sessions)
        check_lines, failures = arithmetic(args.sessions, table)
    except Missing as error:
        print(f"windows FAIL {error}")
        open(args.check, "w").write(f"windows FAIL {error}\n")
        return 1
    open(args.windows, "w").write("\n".join(window_lines) + "\n")
    if failures:
        verdict = "windows FAIL " + ", ".join(failures)
    else:
        verdict = "windows PASS lane budgets hold for every arrival inside the published windows"
    open(args.check, "w").write("\n".join([verdict, ""] + check_lines) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
