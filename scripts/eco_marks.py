#!/usr/bin/env python3
# ==========================================================================
# eco_marks.py  Wires of an ECO's nets as marks for a layout picture
# ==========================================================================
"""Writes the routed segments of the nets that an ECO changed, one line a
segment as "x0 y0 x1 y1" in microns, and the spare cells that it used, as
"cell x0 y0 x1 y1", for the layout picture script. The nets are those that
differ between the start and the final DEF."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import def_compare  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--area-out", help="file for the close-up box around the used spares, in um")
    parser.add_argument("--margin", type=float, default=60.0)
    args = parser.parse_args()

    start_text, final_text = Path(args.start).read_text(), Path(args.final).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_text).group(1))
    start, final = def_compare.sections(start_text), def_compare.sections(final_text)
    old, new = def_compare.entries(start["NETS"]), def_compare.entries(final["NETS"])
    lines = []
    for name, entry in new.items():
        if sorted(def_compare.wiring(entry)) == sorted(def_compare.wiring(old.get(name, ""))):
            continue
        for part in re.split(r'\+ (?:ROUTED|FIXED) | NEW ', entry)[1:]:
            points = []
            for x, y in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', part.split(" + ")[0]):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lines.append(f"wire {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")

    # Used spares: their cells carry a net other than the cluster's ties
    low = re.compile(re.escape(args.prefix) + r"\d+_low_\d+$")
    used = set()
    for name, entry in new.items():
        if low.match(name):
            continue
        used.update(inst for inst, _ in re.findall(r'\( (\S+) (\S+) \)', entry) if inst.startswith(args.prefix))
    sizes = {}
    for entry in re.findall(r'- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\S+) (\S+) \)', final["COMPONENTS"]):
        name, master, x, y = entry
        if name in used:
            lines.append(f"cell {float(x) / units:.3f} {float(y) / units:.3f} {float(x) / units + 4:.3f} {float(y) / units + 3.78:.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # The used spares' bounding box with a margin, for a close-up
    if args.area_out:
        cells = [list(map(float, line.split()[1:])) for line in lines if line.startswith("cell")]
        if not cells:
            sys.exit("eco_marks: no used spare cell")
        x0, y0 = min(c[0] for c in cells) - args.margin, min(c[1] for c in cells) - args.margin
        x1, y1 = max(c[2] for c in cells) + args.margin, max(c[3] for c in cells) + args.margin
        Path(args.area_out).write_text(f"{x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f}\n")
    print(f"eco_marks: {sum(1 for line in lines if line.startswith('wire'))} segments, {len(used)} spare cells")


if __name__ == "__main__":
    main()
