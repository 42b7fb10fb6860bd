#!/usr/bin/env python3
# ==========================================================================
# grade_source.py  Source tree of the 125 MHz grade
# ==========================================================================
"""Builds the grade's tree: the committed flow, scripts and sources, with the
release 1.1 patches applied and the grade's own files laid over them. Files
are rewritten only when their content changes, and the tree's build folder
is left alone."""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

COPIED = ["Makefile", "design.json", "designs", "rtl", "model", "tb", "flow", "scripts",
          "constraints", "tests", "tools", "signoff"]
PATCHED_DIRS = ("rtl/", "model/", "tb/", "constraints/")



def tracked(names):
    result = subprocess.run(["git", "ls-files", "-z", "--", *names], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"grade_source: git ls-files failed: {result.stderr.strip()}")
    return [Path(name) for name in result.stdout.split("\0") if name]


def relocate(value, prefix):
    if isinstance(value, str) and value.startswith(PATCHED_DIRS):
        return prefix + value
    if isinstance(value, list):
        return [relocate(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="the grade's tree, whose build folder is kept")
    parser.add_argument("--designs", required=True, help="folder for the design descriptions read from the project root")
    parser.add_argument("--overlay", action="append", default=[], help="OVERLAY=TARGET, a folder laid over the tree")
    parser.add_argument("--rename", action="append", default=[],
                        help="SOURCE=TARGET, a file copied to another name in the tree, such as a grade's limits over release 1.0's")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    tree = Path(args.tree)
    staging = Path(tempfile.mkdtemp(prefix="grade_source_"))
    try:
        for path in tracked(COPIED):
            target = staging / path
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, target)

        # Each patch must apply exactly, without fuzz or offsets
        for patch in args.patches:
            result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "-d", str(staging),
                                     "-i", str(Path(patch).resolve())], capture_output=True, text=True)
            if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
                print(result.stdout + result.stderr, end="", file=sys.stderr)
                sys.exit(f"grade_source: {patch} does not apply cleanly")

        # An overlay that lays nothing is a mistake in the call, not a no-op
        laid = 0
        for item in args.overlay:
            source, _, target = item.partition("=")
            if not source or not target:
                sys.exit(f"grade_source: overlay {item!r} is not OVERLAY=TARGET")
            paths = tracked([source])
            if not paths:
                sys.exit(f"grade_source: overlay {source} holds no tracked file")
            for path in paths:
                destination = staging / target / path.relative_to(source)
                destination.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(path, destination)
                laid += 1
        for item in args.rename:
            source, _, target = item.partition("=")
            if not Path(source).is_file() or not target:
                sys.exit(f"grade_source: rename {item!r} names no file to copy")
            shutil.copy2(source, staging / target)

        # Copy changed files only, and remove files that left the tree
        wanted = set()
        for path in staging.rglob("*"):
            if path.is_file():
                relative = path.relative_to(staging)
                wanted.add(relative)
                destination = tree / relative
                if destination.exists() and filecmp.cmp(path, destination, shallow=False):
                    continue
                destination.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(path, destination)
        if tree.exists():
            for path in tree.rglob("*"):
                relative = path.relative_to(tree)
                if relative.parts[0] == "build" or not path.is_file():
                    continue
                if relative not in wanted:
                    path.unlink()
    finally:
        shutil.rmtree(staging)

    # Descriptions for runs from the project root name the tree's files
    designs = Path(args.designs)
    designs.mkdir(parents=True, exist_ok=True)
    prefix = tree.as_posix().rstrip("/") + "/"
    for name in ["design.json", "designs/dpt_lane.json"]:
        data = json.loads((tree / name).read_text())
        (designs / Path(name).name).write_text(json.dumps(relocate(data, prefix), indent=2) + "\n")
    print(f"grade_source: {len(args.patches)} patches and {laid} grade files in {tree}")


if __name__ == "__main__":
    main()
