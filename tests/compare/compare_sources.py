#!/usr/bin/env python3
# ==========================================================================
# compare_sources.py  Prefixed reference copy and source list
# ==========================================================================

import argparse
import json
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)


# design.json beside the folder gives the compile order, else packages first
def ordered_files(folder):
    files = sorted(folder.glob("*.sv"))
    if not files:
        sys.exit(f"no SystemVerilog files in {folder}")
    description = folder.parent / "design.json"
    listed = []
    if description.exists():
        names = [pathlib.Path(f).name for f in json.loads(description.read_text())["files"]]
        listed = [folder / name for name in names if (folder / name).exists()]
    rest = [f for f in files if f not in listed]
    rest.sort(key=lambda f: (re.search(r"^\s*package\b", f.read_text(), re.MULTILINE) is None, f.name))
    return listed + rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref", required=True, type=pathlib.Path)
    parser.add_argument("--new", required=True, type=pathlib.Path)
    parser.add_argument("--prefix", default="ref_")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    reference = ordered_files(args.ref)
    names = set()
    for path in reference:
        names.update(DECLARATION.findall(path.read_text()))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    # every module and package of the reference gets the prefix
    copy_dir = args.out / "ref_rtl"
    copy_dir.mkdir(parents=True, exist_ok=True)
    for old in copy_dir.glob("*.sv"):
        old.unlink()
    copies = []
    for path in reference:
        target = copy_dir / (args.prefix + path.name)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), path.read_text()))
        copies.append(target)

    candidate = ordered_files(args.new)
    declared = {name for path in candidate for name in DECLARATION.findall(path.read_text())}
    clashes = {name for name in declared if name.startswith(args.prefix)}
    if clashes:
        sys.exit(f"candidate declares prefixed names: {' '.join(sorted(clashes))}")

    listing = [str(path.resolve()) for path in copies + candidate]
    (args.out / "sources.f").write_text("\n".join(listing) + "\n")
    print(f"{len(copies)} reference files renamed with {args.prefix}, {len(candidate)} candidate files")


if __name__ == "__main__":
    main()
