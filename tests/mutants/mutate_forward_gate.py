#!/usr/bin/env python3
# ==========================================================================
# mutate_forward_gate.py  Lane mutant 8 of release 4.0's sign-off draw
# ==========================================================================
"""Ties the test enable of the lane's forward clock gate to 1 in place, as
sign-off's mutant 8 does."""
import re
import sys
from pathlib import Path

INSTANCE = "u_forward_gate"
ORIGINAL = ".test_enable (scan_en)"
MUTANT   = ".test_enable (1'b1)"

path = Path(sys.argv[1])


def refuse(message):
    sys.exit(f"mutate_forward_gate: {path}: {message}")


lines = path.read_text().splitlines(keepends=True)

# Instance and its port list
starts = [number for number, line in enumerate(lines) if re.match(rf"\s*\w+\s+{INSTANCE}\s*\(", line)]
if len(starts) != 1:
    refuse(f"instance {INSTANCE} found {len(starts)} times, expected exactly once")
end = next((number for number in range(starts[0], len(lines)) if ");" in lines[number]), None)
if end is None:
    refuse(f"the port list of {INSTANCE} is not closed")

# The backtrack gate has the same connection, so only the forward gate's
# own port list is searched.
hits = [number for number in range(starts[0], end + 1) if ORIGINAL in lines[number]]
if len(hits) != 1 or lines[hits[0]].count(ORIGINAL) != 1:
    refuse(f"'{ORIGINAL}' found {sum(lines[number].count(ORIGINAL) for number in hits)} times "
           f"in {INSTANCE}, expected exactly once")

# Edit
line = hits[0]
lines[line] = lines[line].replace(ORIGINAL, MUTANT)
path.write_text("".join(lines))
print(f"{path} line {line + 1} in {INSTANCE}: {lines[line].strip()}")
