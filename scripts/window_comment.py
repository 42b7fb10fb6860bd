#!/usr/bin/env python3
# ==========================================================================
# window_comment.py  Published clock windows into lane timing views
# ==========================================================================

import argparse
import re
import sys

START = "/* published clock of the lane"
END = "   end of published clock */"

parser = argparse.ArgumentParser()
parser.add_argument("--windows", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("views", nargs="+")
args = parser.parse_args()

# Window table
rows = []
with open(args.windows) as table:
    header = table.readline().split()
    if header != ["corner", "place", "edge", "earliest", "latest"]:
        sys.exit(f"window comment: unexpected header in {args.windows}: {header}")
    for number, line in enumerate(table, start=2):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"window comment: line {number} of {args.windows} not parsed: {line.strip()}")
        float(fields[3])
        float(fields[4])
        if fields[1].startswith("all_lanes") or fields[1].startswith("inside/"):
            rows.append(fields)

corners = {row[0] for row in rows}
if corners != {"slow", "fast"}:
    sys.exit(f"window comment: corners {sorted(corners)} in {args.windows}, expected slow and fast")

# Comment block
lines = [START,
         f"   earliest and latest arrival in ns, 5% derates, {args.run}",
         "   pin: at the clk pin over all four placements, inside: from the clk pin",
         f"   {'corner':7} {'place':24} {'edge':9} {'earliest':>9} {'latest':>9}"]
for corner, place, edge, earliest, latest in rows:
    lines.append(f"   {corner:7} {place:24} {edge:9} {earliest:>9} {latest:>9}")
lines.append(END)
block = "\n".join(lines) + "\n"

# Views
for view in args.views:
    with open(view) as source:
        text = source.read()
    text = re.sub(re.escape(START) + r".*?" + re.escape(END) + r"\n", "", text, flags=re.S)
    position = text.find("library (")
    if position < 0:
        sys.exit(f"window comment: no library group in {view}")
    with open(view, "w") as target:
        target.write(text[:position] + block + text[position:])
    print(f"window comment: {view}")
