#!/usr/bin/env python3
# ==========================================================================
# read_profile.py  Summary of the backtrack read profile of a workload run
# ==========================================================================
"""Reads the log of the workload run with the read-profile probe bound, and
prints for each lane and for the block the read steps, the reads of each
macro, the macros read a step, the lag distribution of the steps, and the
read energy a step from the macro's Liberty read energy at the typical
corner. The lag and macro counts are those that the probe prints from the
design's package, and the period is the one that the bench reports. Fails
when the run failed, or when a lane printed no profile or an incomplete
one."""

import re
import sys

READ_PJ = 36.0099    # B_CLK rise, B_MEN & !B_WEN & B_REN, typical Liberty
LANES = 4

# One 32-bit macro word holds four lags of pointer and cost
LAGS_PER_MACRO = 4


def window_macros(lag, reach, lag_count):
    """Macros that hold any of the lags lag-reach to lag+reach."""
    low, high = max(0, lag - reach), min(lag_count - 1, lag + reach)
    return len({index // LAGS_PER_MACRO for index in range(low, high + 1)})


def read_lanes(text, problems):
    """Profiles by lane path, and the lag and macro counts that all share."""
    sizes = {path: (int(lags), int(macros)) for path, lags, macros in re.findall(
        r"^READ_PROFILE_SIZE (\S+) lags (\d+) macros (\d+)$", text, re.M)}
    if not sizes:
        problems.append("no lag and macro counts printed")
        return {}, 0, 0
    if len(set(sizes.values())) != 1:
        problems.append(f"lanes disagree on the lag and macro counts: {sorted(set(sizes.values()))}")
        return {}, 0, 0
    lag_count, macro_count = next(iter(sizes.values()))
    if macro_count != -(-lag_count // LAGS_PER_MACRO):
        problems.append(f"{macro_count} macros for {lag_count} lags, not one for each {LAGS_PER_MACRO} lags")

    lanes = {}
    for path, cycles, steps, reads in re.findall(
            r"^READ_PROFILE (\S+) cycles (\d+) steps (\d+) reads((?: \d+)+)$", text, re.M):
        counts = [int(count) for count in reads.split()]
        if path not in sizes:
            problems.append(f"{path} printed no lag and macro counts")
        elif len(counts) != macro_count:
            problems.append(f"{path} read {len(counts)} macros, not {macro_count}")
        lanes[path] = {"cycles": int(cycles), "steps": int(steps), "reads": counts, "lags": [None] * lag_count}
    for path, lag, steps in re.findall(r"^READ_PROFILE_LAG (\S+) lag (\d+) steps (\d+)$", text, re.M):
        if path in lanes and int(lag) < lag_count:
            lanes[path]["lags"][int(lag)] = int(steps)
    for path, lane in sorted(lanes.items()):
        missing = [lag for lag, steps in enumerate(lane["lags"]) if steps is None]
        if missing:
            problems.append(f"{path} printed no steps for {len(missing)} of {lag_count} lags")
        if lane["steps"] == 0:
            problems.append(f"{path} took no read step")
    return lanes, lag_count, macro_count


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
    period = re.search(r"^run \S+ seed \d+, clk ([0-9.]+) ns", text, re.M)
    if not period:
        problems.append("no clock period reported")
    lanes, lag_count, macro_count = read_lanes(text, problems)
    if len(lanes) != LANES:
        problems.append(f"{len(lanes)} lane profiles, not {LANES}")
    if problems:
        print(f"read profile FAIL: {'; '.join(problems)}")
        return 1
    period_ns = float(period.group(1))

    # Block totals
    total_steps = sum(lane["steps"] for lane in lanes.values())
    total_reads = [sum(lane["reads"][m] for lane in lanes.values()) for m in range(macro_count)]
    lags = [sum(lane["lags"][lag] for lane in lanes.values()) for lag in range(lag_count)]
    taken = sum(lags)
    cycles = max(lane["cycles"] for lane in lanes.values())
    per_step = sum(total_reads) / total_steps
    print(f"read profile PASS: {per_step:.3f} macros read a step over {total_steps} steps of {LANES} lanes")
    print()

    # Lanes
    print(f"{'lane':<36} {'steps':>8} " + " ".join(f"{'macro ' + str(m):>8}" for m in range(macro_count))
          + f" {'a step':>7}")
    for path, lane in sorted(lanes.items()):
        print(f"{path:<36} {lane['steps']:>8} " + " ".join(f"{r:>8}" for r in lane["reads"])
              + f" {sum(lane['reads']) / lane['steps']:>7.3f}")
    print()

    # Lags and read windows
    print("Lag of the steps that the loop took, all lanes, and the macros that a")
    print("window of 2 or 3 lags either side of it touches")
    print(f"{'lag':>4} {'steps':>8} {'share':>7} {'+-2':>4} {'+-3':>4}")
    for lag in range(lag_count):
        print(f"{lag:>4} {lags[lag]:>8} {lags[lag] / taken:>7.4f} "
              f"{window_macros(lag, 2, lag_count):>4} {window_macros(lag, 3, lag_count):>4}")
    for reach in (2, 3):
        mean = sum(lags[lag] * window_macros(lag, reach, lag_count) for lag in range(lag_count)) / taken
        print(f"mean macros, window of {reach} either side of the step's lag: {mean:.3f}")
    print()

    # Read energy
    lane_pj = READ_PJ * sum(total_reads) / LANES / cycles
    print(f"run length {cycles} core cycles; read energy {READ_PJ} pJ a macro read (typical Liberty)")
    print(f"read energy a lane a cycle: {lane_pj:.3f} pJ ({lane_pj / period_ns:.3f} mW at {period_ns:.2f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
