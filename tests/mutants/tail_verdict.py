#!/usr/bin/env python3
# ==========================================================================
# tail_verdict.py  Verdict of a lane mutant's tail run
# ==========================================================================
"""Passes only when the tail run built, started at the expected core period,
ran to its own result line and failed on the forward clock gate check alone."""
import argparse
import re
import sys
from pathlib import Path

GATE_FAILURE = re.compile(r"BENCH FAIL lane (\d+): forward clock gate passed an edge ")
RESULT       = re.compile(r"BENCH FAIL \d+ errors(, run stopped)?")

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="target named in the result line")
parser.add_argument("--log", required=True, type=Path, help="the tail run's own log")
parser.add_argument("--build", required=True, type=int, help="exit status of the bench build")
parser.add_argument("--run", required=True, help="exit status of the run, or - when it did not start")
parser.add_argument("--limit", required=True, type=int, help="time limit of the run in seconds")
parser.add_argument("--period", required=True, help="core period in ns, as the run prints it")
parser.add_argument("--unedited", action="store_true", help="the copy was left without its edit")
args = parser.parse_args()


def verdict(passed, reason):
    note = " (edit skipped)" if args.unedited else ""
    print(f"{args.name} {'PASS' if passed else 'FAIL'}: {reason}{note}")
    sys.exit(0 if passed else 1)


# Build, time limit and log
if args.build != 0:
    verdict(False, f"the bench did not build (exit {args.build})")
if args.run == "124":
    verdict(False, f"test=tail was stopped at its limit of {args.limit} s")
if not args.log.is_file():
    verdict(False, f"test=tail left no log (exit {args.run})")

# Lines starting with "- " are the simulator's closing report
lines = [line for line in args.log.read_text(errors="replace").splitlines() if not line.startswith("- ")]

# Start line and period
start = next((line for line in lines if line.startswith("run tail ")), None)
if start is None:
    verdict(False, f"test=tail did not start (exit {args.run})")
period = re.search(r"clk ([0-9.]+) ns", start)
if period is None or period.group(1) != args.period:
    verdict(False, f"test=tail ran at a core period other than {args.period} ns: {start}")

# Result line
last = lines[-1] if lines else ""
if last == "BENCH PASS":
    verdict(False, "test=tail passes, so its gate check does not see the mutant")
if not RESULT.fullmatch(last):
    verdict(False, f"test=tail ended without its result line (exit {args.run}), last line: {last}")
if any(line.startswith("gate check not run") for line in lines):
    verdict(False, "test=tail fails, but its gate check did not run")

# Failures, which must all come from the forward gate check
failures = [line for line in lines if line.startswith("BENCH FAIL ") and not RESULT.fullmatch(line)]
gate = [line for line in failures if GATE_FAILURE.match(line)]
other = [line for line in failures if not GATE_FAILURE.match(line)]
if not gate:
    verdict(False, f"test=tail fails, but not on the forward gate check: {other[0] if other else last}")
if other:
    verdict(False, f"test=tail fails on other checks as well: {other[0]}")
if args.run == "0":
    verdict(False, "test=tail fails in its log, but its bench run passed")

lanes = sorted({int(GATE_FAILURE.match(line).group(1)) for line in gate})
verdict(True, f"test=tail fails on the forward gate's enable check "
              f"({len(gate)} failures in lanes {', '.join(map(str, lanes))})")
