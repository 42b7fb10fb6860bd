#!/usr/bin/env python3
# ==========================================================================
# read_profile.py  Summary of the backtrack read profile of a workload run
# ==========================================================================
"""Reads the log of the workload run with the read-profile probe bound, and
prints for each lane and for the block the read steps, the reads of each
macro, the macros read a step, the lag distribution of the steps, and the
read energy a step from the macro's Liberty read energy at the typical
corner. Fails when the run failed or a lane printed no profile."""

import re
import sys

READ_PJ = 36.0099    # B_CLK rise, B_MEN & !B_WEN & B_REN, typical Liberty
LAGS = 13
MACROS = 4


def window_macros(lag, reach):
    """Macros that hold any of the lags lag-reach to lag+reach."""
    low, high = max(0, lag - reach), min(LAGS - 1, lag + reach)
    return len({index // 4 for index in range(low, high + 1)})


def main():
    log_path, status_path = sys.argv[1:3]
    try:
        text = open(log_path).read()
        status = open(status_path).read().strip()
    except OSError as error:
        print(f"read profile FAIL: {error.strerror}: {error.filename}")
        return 1
    problems = []
    if status != "0":
        problems.append(f"simulator exit {status}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        problems.append("no BENCH PASS line")
    lanes = {}
    for path, cycles, steps, *reads in re.findall(
            r"^READ_PROFILE (\S+) cycles (\d+) steps (\d+) reads (\d+) (\d+) (\d+) (\d+)$", text, re.M):
        lanes[path] = {"cycles": int(cycles), "steps": int(steps), "reads": [int(r) for r in reads], "lags": [0] * LAGS}
    for path, lag, steps in re.findall(r"^READ_PROFILE_LAG (\S+) lag (\d+) steps (\d+)$", text, re.M):
        if path in lanes:
            lanes[path]["lags"][int(lag)] = int(steps)
    if len(lanes) != 4:
        problems.append(f"{len(lanes)} lane profiles, not 4")
    if problems:
        print(f"read profile FAIL: {'; '.join(problems)}")
        return 1

    total_steps = sum(lane["steps"] for lane in lanes.values())
    total_reads = [sum(lane["reads"][m] for lane in lanes.values()) for m in range(MACROS)]
    lags = [sum(lane["lags"][lag] for lane in lanes.values()) for lag in range(LAGS)]
    taken = sum(lags)
    cycles = max(lane["cycles"] for lane in lanes.values())
    per_step = sum(total_reads) / total_steps
    print(f"read profile PASS: {per_step:.3f} macros read a step over {total_steps} steps of 4 lanes")
    print()
    print(f"{'lane':<36} {'steps':>8} {'macro 0':>8} {'macro 1':>8} {'macro 2':>8} {'macro 3':>8} {'a step':>7}")
    for path, lane in sorted(lanes.items()):
        print(f"{path:<36} {lane['steps']:>8} " + " ".join(f"{r:>8}" for r in lane["reads"])
              + f" {sum(lane['reads']) / lane['steps']:>7.3f}")
    print()
    print("Lag of the steps that the loop took, all lanes, and the macros that a")
    print("window of 2 or 3 lags either side of it touches")
    print(f"{'lag':>4} {'steps':>8} {'share':>7} {'+-2':>4} {'+-3':>4}")
    for lag in range(LAGS):
        print(f"{lag:>4} {lags[lag]:>8} {lags[lag] / taken:>7.4f} {window_macros(lag, 2):>4} {window_macros(lag, 3):>4}")
    for reach in (2, 3):
        mean = sum(lags[lag] * window_macros(lag, reach) for lag in range(LAGS)) / taken
        print(f"mean macros, window of {reach} either side of the step's lag: {mean:.3f}")
    print()
    print(f"run length {cycles} core cycles; read energy {READ_PJ} pJ a macro read (typical Liberty)")
    print(f"read energy a lane a cycle: {READ_PJ * sum(total_reads) / 4 / cycles:.3f} pJ "
          f"({READ_PJ * sum(total_reads) / 4 / cycles / 8.0:.3f} mW at 8.00 ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
