#!/usr/bin/env python3
# ==========================================================================
# eco_source.py  Patched copy of the sources for an ECO
# ==========================================================================
"""Copies the RTL, model, testbench and design descriptions into a folder,
applies the ECO patches to the copy, and points the copied design
descriptions at the copied files."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "model", "tb", "design.json", "designs"]
PATCHED_DIRS = ("rtl/", "model/", "tb/")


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
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # Each patch must apply exactly, without fuzz or offsets
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_source: {patch} does not apply cleanly")

    prefix = out.as_posix().rstrip("/") + "/"
    for description in [out / "design.json"] + sorted((out / "designs").glob("*.json")):
        data = json.loads(description.read_text())
        description.write_text(json.dumps(relocate(data, prefix), indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
