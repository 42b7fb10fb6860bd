#!/usr/bin/env python3
# ==========================================================================
# path_classes.py  Table of the worst paths by class
# ==========================================================================

import argparse
import json
import os
import sys

LEVELS = ["dpt_lane", "kiewa_dpt"]
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CLASSES = {
    "dpt_lane": ["reg_to_reg", "memory_read", "memory_write", "lane_input", "lane_output"],
    "kiewa_dpt": ["reg_to_reg", "memory_read", "memory_write", "lane_input", "lane_output",
                  "top_input", "top_output", "crossing"],
}
GROUPS = {
    "dpt_lane": [],
    "kiewa_dpt": ["top_input.rf", "top_input.out_ready", "top_input.ring", "top_input.scan", "top_input.reset",
                  "top_output.out", "top_output.rf_ready", "top_output.ring", "top_output.scan"],
}
CHECKS = ["setup", "hold"]

# Sign-off prints its slacks to six places, and the table to three
MATCH_NS = 0.0005


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=DEF")
    args = parser.parse_args()
    layouts = dict(item.split("=", 1) for item in args.layout)

    failures = []
    failed_sessions = set()
    found = {}

    # Session results
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                session = f"{level}_{mode}_{corner}"
                path = os.path.join(args.sessions, session + ".tsv")
                if not os.path.isfile(path):
                    log = os.path.join(args.sessions, session + ".log")
                    reason = "no result"
                    if os.path.isfile(log):
                        lines = [line.strip() for line in open(log)
                                 if "paths:" in line or "Error" in line or "Signal" in line]
                        if lines:
                            reason = lines[-1]
                    failures.append(f"{session}: {reason}")
                    failed_sessions.add(session)
                    continue
                for line in open(path):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 9:
                        failures.append(f"{session}: unparsed line {line.strip()!r}")
                        continue
                    key = tuple(fields[0:5])
                    found[key] = fields[5:]

    # Worst path of each class, and of each group of top ports
    def path_rows(names):
        rows = [["level", "mode", "corner", "class", "check", "slack_ns", "startpoint", "endpoint", "kind"]]
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    for name in names[level]:
                        for check in CHECKS:
                            key = (level, mode, corner, name, check)
                            if key not in found:
                                if f"{level}_{mode}_{corner}" not in failed_sessions:
                                    failures.append(f"{level} {mode} {corner} {name} {check}: missing row")
                                continue
                            slack, start, end, kind = found[key]
                            if slack != "none":
                                slack = f"{float(slack):+.3f}"
                            rows.append([level, mode, corner, name, check, slack, start, end, kind])
        return rows

    rows = path_rows(CLASSES)
    group_rows = path_rows(GROUPS)

    # Whole level against sign-off
    compare = [["level", "mode", "corner", "check", "classes_ns", "signoff_ns", "difference_ns", "result"]]
    notes = []
    for level in LEVELS:
        report_path = os.path.join(args.signoff, level, "report.json")
        if not os.path.isfile(report_path):
            failures.append(f"{level}: no sign-off report {report_path}")
            continue
        figures = json.load(open(report_path)).get("figures", {})
        # A layout changed after sign-off is expected to differ from it
        layout = layouts.get(level, "")
        stale = os.path.isfile(layout) and os.path.getmtime(layout) > os.path.getmtime(report_path)
        if stale:
            notes.append(f"{level}: sign-off report is older than {layout}, differences not judged")
        for mode in MODES:
            for corner, corner_name in CORNERS.items():
                for check in CHECKS:
                    key = (level, mode, corner, "all", check)
                    figure = f"{check}_slack_{mode}_{corner_name}_ns"
                    if key not in found:
                        continue
                    if figure not in figures:
                        failures.append(f"{level}: sign-off report has no {figure}")
                        continue
                    ours = float(found[key][0])
                    theirs = float(figures[figure])
                    difference = round(ours - theirs, 4) + 0.0
                    result = "match" if abs(difference) <= MATCH_NS else "differs"
                    if result == "differs" and not stale:
                        failures.append(f"{level} {mode} {corner} {check}: {ours:+.4f} ns against "
                                        f"sign-off {theirs:+.4f} ns")
                    compare.append([level, mode, corner, check, f"{ours:+.4f}", f"{theirs:+.4f}",
                                    f"{difference:+.4f}", result])

    lines = []
    if failures:
        lines.append("path classes FAIL")
        lines.extend("  " + failure for failure in failures)
    else:
        lines.append("path classes done, %d sessions" % (len(LEVELS) * len(MODES) * len(CORNERS)))
    lines.append("")
    lines.append("Worst path of each class (slack in ns)")
    lines.append("")
    lines.append(table(rows))
    lines.append("")
    lines.append("Worst path of each group of top ports (slack in ns)")
    lines.append("")
    lines.append(table(group_rows))
    lines.append("")
    lines.append("Worst of each session against sign-off")
    lines.append("")
    lines.append(table(compare))
    lines.extend([""] + notes if notes else [])
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
