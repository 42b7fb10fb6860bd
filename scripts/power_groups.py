#!/usr/bin/env python3
# ==========================================================================
# power_groups.py  Sign-off power by group of instances
# ==========================================================================
"""Sums the power of each instance in sign-off's power/instances.tsv into
groups: lane macros, reorder macros, clock (tree buffers, clock gates and
inverters on clock nets by name), registers, spare cells and other logic.
With two reports it prints them side by side with the change."""

import argparse
import csv
import sys

GROUPS = ("lane macros", "reorder macros", "clock", "registers", "spare cells", "logic")


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "reorder macros" if "reorder" in instance else "lane macros"
    if instance.startswith("spare_"):
        return "spare cells"
    if "lgcp" in cell or instance.startswith(("clkbuf", "clkload", "clknet", "cts")) or "_cts_" in instance:
        return "clock"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll")):
        return "registers"
    return "logic"


def read(path):
    totals = dict.fromkeys(GROUPS, 0.0)
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_groups: {error.strerror}: {path}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_groups: {path} has no total_w column")
    for row in rows:
        totals[group_of(row["instance"], row["cell"])] += float(row["total_w"]) * 1e3
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=power/instances.tsv, one or two")
    args = parser.parse_args()
    labels, columns = [], []
    for item in args.reports:
        label, _, path = item.partition("=")
        labels.append(label)
        columns.append(read(path))
    header = f"{'group (mW)':<16}" + "".join(f"{label:>12}" for label in labels)
    if len(columns) == 2:
        header += f"{'change':>10}"
    print(header)
    for group in GROUPS + ("total",):
        values = [sum(column.values()) if group == "total" else column[group] for column in columns]
        line = f"{group:<16}" + "".join(f"{value:>12.3f}" for value in values)
        if len(values) == 2:
            line += f"{values[1] - values[0]:>+10.3f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
