#!/usr/bin/env python3
# ==========================================================================
# def_compare.py  Base layers and changed wiring between two DEFs
# ==========================================================================
"""Compares a metal-only fix with its start. The die, rows, pins and every
component must be equal. Routing is compared statement by statement for
each net, and the report gives the layers and cut layers whose wiring
changed and the nets that changed. Exits 1 when the base layers differ or
a held layer changed, 2 when a file can't be read."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf'^{name} \d+ ;\n(.*?)^END {name}', text, re.S | re.M)
        if not match:
            raise ValueError(f"no {name} section")
        found[name] = match.group(1)
    for name in ("DIEAREA",):
        match = re.search(rf'^{name} .*?;', text, re.M)
        if not match:
            raise ValueError(f"no {name}")
        found[name] = match.group(0)
    found["ROWS"] = "\n".join(re.findall(r'^ROW .*?;', text, re.M))
    return found


def entries(section):
    """Each '- name ... ;' entry, keyed by its name."""
    result = {}
    for entry in re.split(r'\n\s*-\s+', "\n" + section):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split(None, 1)[0]
        result[name] = " ".join(entry.split())
    return result


def cut_layer(via):
    match = re.match(r'(TopVia\d|Via\d)', via)
    return match.group(1) if match else "via"


def wiring(entry):
    """Routing statements of a net as (layer, text) pairs, vias by their cut layer."""
    statements = []
    for part in re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ', entry)[1:]:
        part = part.split(" + ")[0].rstrip(" ;")
        tokens = part.split()
        if not tokens:
            continue
        statements.append((tokens[0], part))
        for token in tokens[1:]:
            if re.match(r'(Via\d|TopVia\d)', token):
                statements.append((cut_layer(token), part + " @" + token))
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--held", action="append", default=[], help="a layer that must not change")
    args = parser.parse_args()

    try:
        start = sections(Path(args.start).read_text())
        final = sections(Path(args.final).read_text())
    except (OSError, ValueError) as error:
        print(f"def_compare FAIL {error}")
        return 2

    faults = []
    for name in ("DIEAREA", "ROWS"):
        if start[name] != final[name]:
            faults.append(f"{name} differs")
    for name in ("COMPONENTS", "PINS"):
        old, new = entries(start[name]), entries(final[name])
        for key in sorted(set(old) | set(new)):
            if old.get(key) != new.get(key):
                faults.append(f"{name} {key}: {old.get(key, 'absent')} -> {new.get(key, 'absent')}")

    changed_layers = defaultdict(int)
    changed_nets = []
    for name in ("NETS", "SPECIALNETS"):
        old, new = entries(start[name]), entries(final[name])
        for key in sorted(set(old) | set(new)):
            before = wiring(old.get(key, ""))
            after = wiring(new.get(key, ""))
            if sorted(before) == sorted(after):
                continue
            changed_nets.append(key)
            remaining = list(after)
            gone = []
            for statement in before:
                if statement in remaining:
                    remaining.remove(statement)
                else:
                    gone.append(statement)
            for layer, _ in gone + remaining:
                changed_layers[layer] += 1
            if name == "SPECIALNETS":
                faults.append(f"supply net {key} changed its wiring")

    for layer in args.held:
        if changed_layers.get(layer):
            faults.append(f"held layer {layer} changed in {changed_layers[layer]} statements")

    verdict = "FAIL" if faults else "PASS"
    print(f"def_compare {verdict} {len(faults)} base or held-layer differences, "
          f"{len(changed_nets)} nets rewired on {len(changed_layers)} layers")
    print()
    print("layers whose wiring changed (statements added or removed):")
    for layer in sorted(changed_layers):
        print(f"  {layer:12s} {changed_layers[layer]:6d}")
    print()
    for fault in faults[:40]:
        print(f"fault: {fault}")
    print(f"nets rewired: {len(changed_nets)}")
    for net in changed_nets:
        print(f"  {net}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
