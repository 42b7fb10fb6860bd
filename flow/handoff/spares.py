#!/usr/bin/env python3
# ==========================================================================
# spares.py  Spare-cell list of a level for the hand-off
# ==========================================================================
"""Writes one row a spare cell of a final DEF: cluster, instance, cell,
state (free, used or tie), origin in microns, orientation and the net on
each pin. Fails when the DEF holds no spare cell."""

import argparse
import re
import sys


def spare_state(name, cell, pins, prefix):
    """A gate or flop is free while every pin it has a net on sits on its cluster's tie-low nets."""
    if cell.endswith(("_tielo", "_tiehi")):
        return "tie"
    low = re.compile(re.escape(prefix) + r"\d+_low_\d+$")
    for entry in pins:
        net = entry.split("=", 1)[1]
        if not low.match(net):
            return "used"
    return "free"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_path).read()
    except OSError as error:
        sys.exit(f"spares: {error.strerror}: {args.def_path}")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"spares: no COMPONENTS or NETS section in {args.def_path}")

    pins = {}
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", nets.group(1), re.M | re.S):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            if inst.startswith(args.prefix):
                pins.setdefault(inst, []).append(f"{pin}={net}")

    rows = []
    pattern = re.compile(re.escape(args.prefix) + r"(\d+)_")
    for entry in components.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match or not match.group(1).startswith(args.prefix):
            continue
        name, cell, x, y, orient = match.groups()
        cluster = pattern.match(name)
        rows.append((int(cluster.group(1)) if cluster else -1, name, cell, spare_state(name, cell, pins.get(name, []), args.prefix),
                     int(x) / units, int(y) / units, orient, " ".join(sorted(pins.get(name, []))) or "none"))
    if not rows:
        sys.exit(f"spares: no {args.prefix}* cell in {args.def_path}")
    rows.sort()
    with open(args.out, "w") as out:
        out.write("cluster,instance,cell,state,x_um,y_um,orientation,pins\n")
        for row in rows:
            out.write("{},{},{},{},{:.3f},{:.3f},{},{}\n".format(*row))
    clusters = len({row[0] for row in rows})
    used = sum(1 for row in rows if row[3] == "used")
    print(f"spares: {len(rows)} cells in {clusters} clusters, {used} used, from {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
