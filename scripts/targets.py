#!/usr/bin/env python3
# ==========================================================================
# targets.py  Targets that the sign-off command does not measure
# ==========================================================================

import argparse
import csv
import json
import os
import re
import sys

INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.7
HOLD_SHARE_LIMIT_PCT = 10.0
RAIL_LIMIT_PCT = 3.0
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

# Two clock pins a macro: one macro for four lags in each lane, and the two
# reorder macros of the top
LAG_COUNT = int(re.search(r"LAGS\s*=\s*(\d+)", open("rtl/dpt_pkg.sv").read()).group(1))
MACRO_CLOCK_PINS = 2 * (len(LANES) * ((LAG_COUNT + 3) // 4) + 2)
NOT_CELLS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")


FIGURES = []


class Missing(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Missing(f"{error.strerror}: {path}")


# ==========================================================================
# Layout files
# ==========================================================================

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def def_components(path):
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise Missing(f"no COMPONENTS section in {path}")
    components = re.findall(r"^\s*- (\S+) (\S+)", body.group(1), re.M)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    return units, components, rows


def def_placements(path):
    """Each component's name, master and placed origin in microns."""
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise Missing(f"no COMPONENTS section in {path}")
    placed = []
    for entry in body.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            placed.append((name, master, int(x) / units, int(y) / units))
    return placed


def cell_areas(path, sizes, macros):
    _, components, _ = def_components(path)
    cells = hold = macro = 0.0
    for name, master in components:
        if master not in sizes:
            raise Missing(f"{path}: no LEF size for {master}")
        if master in macros:
            macro += sizes[master]
        elif not master.startswith(NOT_CELLS):
            cells += sizes[master]
            if name.startswith("hold"):
                hold += sizes[master]
    return cells, hold, macro


# ==========================================================================
# Checks
# ==========================================================================

def clock_tree(folder, corners):
    lines, failures = [], []
    lines.append("Core clock arrival from the clk pin, rising edge (ns)")
    lines.append(f"{'corner':<7} {'derates':<8} {'sinks':>6} {'earliest':>9} {'latest':>8} {'skew':>6}  latest sink")
    for corner in corners:
        path = os.path.join(folder, f"arrivals_{corner}.tsv")
        rows = list(csv.DictReader(read_text(path).splitlines(), delimiter="\t"))
        macros = sum(1 for row in rows if row["kind"] == "macro")
        if macros != MACRO_CLOCK_PINS:
            failures.append(f"{corner}: {macros} macro clock pins found, not {MACRO_CLOCK_PINS}")
        lanes = {lane: sum(1 for row in rows if row["pin"].startswith(lane + "/")) for lane in LANES}
        if min(lanes.values()) == 0:
            failures.append(f"{corner}: no sinks in {', '.join(lane for lane, count in lanes.items() if not count)}")
        for derated in (False, True):
            early_key, late_key = ("early_derated", "late_derated") if derated else ("early", "late")
            earliest = min(rows, key=lambda row: float(row[early_key]))
            latest = max(rows, key=lambda row: float(row[late_key]))
            first, last = float(earliest[early_key]), float(latest[late_key])
            lines.append(f"{corner:<7} {'5%' if derated else 'none':<8} {len(rows):>6} {first:>9.3f} {last:>8.3f} "
                         f"{last - first:>6.3f}  {latest['pin']}")
            if not derated:
                FIGURES.append(f"insertion {last:.2f} ns and skew {last - first:.2f} ns at {corner}")
                if last > INSERTION_LIMIT_NS:
                    failures.append(f"insertion {last:.3f} ns at {corner} (limit {INSERTION_LIMIT_NS})")
                if last - first > SKEW_LIMIT_NS:
                    failures.append(f"skew {last - first:.3f} ns at {corner} (limit {SKEW_LIMIT_NS})")

        # Spread of each group without derates
        groups = {}
        for row in rows:
            group = row["pin"].split("/")[0] if row["pin"].startswith(LANES) else "column"
            groups.setdefault(f"{group} {row['kind']}s", []).append((float(row["early"]), float(row["late"])))
        for group, values in sorted(groups.items()):
            lines.append(f"        {group:<16} {len(values):>6} {min(v[0] for v in values):>9.3f} "
                         f"{max(v[1] for v in values):>8.3f}")
    lines.append("Limits apply to the figures without derates, from the earliest early to the")
    lines.append("latest late arrival over the core domain. Arrivals count from the clock edge at")
    lines.append("the clk pin and include the delay of the driving cell that the constraints put")
    lines.append("there (about 0.15 ns at slow), so they overstate the insertion by that much.")
    return lines, failures


def hold_buffers(lane_def, top_def, sizes, macros):
    lines, failures = [], []
    lane = cell_areas(lane_def, sizes, macros)
    top = cell_areas(top_def, sizes, macros)
    total = (top[0] + 4 * lane[0], top[1] + 4 * lane[1])
    lines.append("Hold buffers (instances named hold*) against standard-cell area, fill left out")
    lines.append(f"{'level':<14} {'cells um2':>12} {'hold um2':>10} {'share':>7}")
    for name, (cells, hold) in (("dpt_lane", lane[:2]), ("kiewa_dpt own", top[:2]), ("total, 4 lanes", total)):
        share = 100.0 * hold / cells
        if name.startswith("total"):
            FIGURES.append(f"hold buffers {share:.1f}%")
        lines.append(f"{name:<14} {cells:>12.0f} {hold:>10.0f} {share:>6.2f}%")
        if share > HOLD_SHARE_LIMIT_PCT:
            failures.append(f"hold buffers {share:.2f}% of {name} (limit {HOLD_SHARE_LIMIT_PCT}%)")
    return lines, failures


def utilization(placed_def, sizes, macros, target, tolerance, margins, spare_prefix="spare_"):
    lines, failures = [], []
    text = read_text(placed_def)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise Missing(f"no DIEAREA in {placed_def}")
    _, components, _ = def_components(placed_def)

    # Rows are cut around the macros, and a row of macros with a narrow gap
    # leaves no row at its edge, so the core comes from the die and margins
    margin_x, margin_y = margins
    west, south, east, north = (int(value) / units for value in die.groups())
    west, east = west + margin_x, east - margin_x
    south, north = south + margin_y, north - margin_y
    cells, _, macro = cell_areas(placed_def, sizes, macros)
    spare = sum(sizes[master] for name, master in components if name.startswith(spare_prefix))
    core = (east - west) * (north - south)
    value = 100.0 * cells / (core - macro)
    FIGURES.append(f"lane utilization {value:.1f}%")
    lines.append("Lane utilization after placement, before the clock tree")
    lines.append(f"core {east - west:.2f} x {north - south:.2f} um, macros {macro:.0f} um2, cells {cells:.0f} um2")
    if spare:
        lines.append(f"spare cells {spare:.0f} um2 of them, {100.0 * (cells - spare) / (core - macro):.2f}% without")
    lines.append(f"utilization {value:.2f}% (target {target:.0f}, tolerance {tolerance:.0f} points)")
    if abs(value - target) > tolerance:
        failures.append(f"lane utilization {value:.2f}% (target {target:.0f} +- {tolerance:.0f})")
    return lines, failures


def spare_usage(path, prefix):
    """Spare gates and flops that carry a net other than their cluster's
    tie-low nets, against all of them; tie cells are left out."""
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise Missing(f"{path}: no NETS section")
    low = re.compile(re.escape(prefix) + r"\d+_low_\d+$")
    used = set()
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", nets.group(1), re.M | re.S):
        if low.match(net):
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            if inst.startswith(prefix) and "_tie" not in inst:
                used.add(inst)
    names = [name for name, master, x, y in def_placements(path) if name.startswith(prefix) and "_tie" not in name]
    flops = [name for name in names if "sdfrbp" in name]
    return len([name for name in names if name in used]), len(names), \
        len([name for name in flops if name in used]), len(flops)


def spare_cells(levels, sizes, macros, prefix):
    """Clusters of spare cells at each level, their share of the standard-cell
    area and the largest distance from a standard cell to the nearest
    cluster, measured between cell origins and cluster centres."""
    lines, failures, usage = [], [], []
    lines.append(f"Spare cells ({prefix}*), fill left out; distance is Manhattan, cell origin to cluster centre")
    lines.append(f"{'level':<10} {'clusters':>8} {'cells':>6} {'um2':>8} {'share':>7} {'largest um':>10}  farthest cell")
    pattern = re.compile(re.escape(prefix) + r"(\d+)_")
    for level, path in levels:
        clusters, cells = {}, []
        spare_area = cell_area = 0.0
        for name, master, x, y in def_placements(path):
            if master in macros or master.startswith(NOT_CELLS):
                continue
            if master not in sizes:
                raise Missing(f"{path}: no LEF size for {master}")
            cell_area += sizes[master]
            match = pattern.match(name)
            if match:
                clusters.setdefault(int(match.group(1)), []).append((x, y))
                spare_area += sizes[master]
            else:
                cells.append((name, x, y))
        if not clusters:
            failures.append(f"no spare cells at {level}")
            lines.append(f"{level:<10} {0:>8}")
            continue
        centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                   for points in clusters.values()]
        largest, farthest = 0.0, ""
        for name, x, y in cells:
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if distance > largest:
                largest, farthest = distance, name
        share = 100.0 * spare_area / cell_area
        count = sum(len(points) for points in clusters.values())
        FIGURES.append(f"{level} spares {len(clusters)} clusters {share:.2f}% within {largest:.0f} um")
        lines.append(f"{level:<10} {len(clusters):>8} {count:>6} {spare_area:>8.0f} {share:>6.2f}% {largest:>10.1f}  {farthest}")
        usage.append((level,) + spare_usage(path, prefix))
    lines.append("")
    lines.append(f"{'level':<10} {'gates and flops used':>22} {'left':>6} {'flops used':>11} {'left':>6}")
    for level, used, total, flops_used, flops in usage:
        FIGURES.append(f"{level} spares used {used} of {total}, flops {flops_used} of {flops}")
        lines.append(f"{level:<10} {used:>22} {total - used:>6} {flops_used:>11} {flops - flops_used:>6}")
    return lines, failures


def sign_off_report(folder, name, layout):
    # The full run writes to NAME; other runs of the same level are used when
    # they judged ir, newest first.
    candidates = [os.path.join(folder, name, "report.json")]
    if os.path.isdir(folder):
        others = [os.path.join(folder, entry, "report.json") for entry in os.listdir(folder)
                  if entry.startswith(name + "-") and not entry.endswith(".early")]
        candidates += sorted((path for path in others if os.path.exists(path)), key=os.path.getmtime, reverse=True)
    for path in candidates:
        if not os.path.exists(path):
            continue
        report = json.load(open(path))
        check = report.get("checks", {}).get("ir")
        if not check or not check.get("items"):
            continue
        if os.path.exists(layout) and os.path.getmtime(path) < os.path.getmtime(layout):
            raise Missing(f"{path} is older than {layout}")
        rails = {}
        for item in check["items"]:
            match = re.match(r"drop/(\S+)$", item["name"])
            value = re.match(r"([\d.]+) %", item.get("text", ""))
            if not match or not value:
                raise Missing(f"{path}: unread ir item {item['name']}: {item.get('text')}")
            rails[match.group(1)] = float(value.group(1))
        return path, rails
    raise Missing(f"no sign-off report of {name} with the ir check under {folder}")


def ir_drop(folder, lane_layout, top_layout):
    lines, failures = [], []
    levels = {}
    for name, layout in (("dpt_lane", lane_layout), ("kiewa_dpt", top_layout)):
        try:
            path, rails = sign_off_report(folder, name, layout)
            levels[name] = rails
            lines.append(f"{name}: {path}")
        except Missing as error:
            failures.append(f"IR drop of {name} not measured ({error})")
            lines.append(f"{name}: {error}")
    if len(levels) < 2:
        return lines, failures
    lane, top = levels["dpt_lane"], levels["kiewa_dpt"]
    lines.append("Static IR drop, lane plus top")
    lines.append(f"{'rail':<6} {'lane %':>7} {'top %':>7} {'sum %':>7}")
    for rail in sorted(set(lane) | set(top)):
        if rail not in lane or rail not in top:
            failures.append(f"rail {rail} is judged at one level only")
            continue
        total = lane[rail] + top[rail]
        FIGURES.append(f"IR drop {total:.2f}% on {rail}")
        lines.append(f"{rail:<6} {lane[rail]:>7.3f} {top[rail]:>7.3f} {total:>7.3f}")
        if total > RAIL_LIMIT_PCT:
            failures.append(f"IR drop {total:.3f}% on {rail} (limit {RAIL_LIMIT_PCT}%)")
    return lines, failures


# ==========================================================================
# Report
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="folder of the flat arrival tables")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-placed-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-setup", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off reports")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", help="name prefix of the spare cells, which both levels must hold")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    macros = {"RM_IHPSG13_2P_512x32_c2_bm_bist", "dpt_lane"}
    setup = dict(re.findall(r"^set ((?:utilization|core_margin)_\w+)\s+(\S+)", read_text(args.lane_setup), re.M))

    sections = [
        ("clock tree", lambda: clock_tree(args.arrivals, ("slow", "fast"))),
        ("hold buffers", lambda: hold_buffers(args.lane_def, args.top_def, sizes, macros)),
        ("utilization", lambda: utilization(args.lane_placed_def, sizes, macros,
                                            float(setup["utilization_target"]), float(setup["utilization_tolerance"]),
                                            (float(setup["core_margin_x"]), float(setup["core_margin_y"])))),
        ("ir drop", lambda: ir_drop(args.signoff, args.lane_def, args.top_def)),
    ]
    if args.spares:
        sections.append(("spare cells", lambda: spare_cells((("dpt_lane", args.lane_def), ("kiewa_dpt", args.top_def)),
                                                            sizes, macros, args.spares)))
    body, failures = [], []
    for name, section in sections:
        try:
            lines, missed = section()
        except (Missing, KeyError, ValueError, ZeroDivisionError) as error:
            lines, missed = [f"{name}: could not be measured: {error}"], [f"{name} not measured ({error})"]
        body += [""] + lines
        failures += missed

    if failures:
        print(f"targets FAIL {'; '.join(failures)}; measured {', '.join(FIGURES)}")
    else:
        print(f"targets PASS {', '.join(FIGURES)}")
    print("\n".join(body))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
