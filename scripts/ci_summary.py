#!/usr/bin/env python3
# ==========================================================================
# ci_summary.py  Count continuous integration results
# ==========================================================================
import sys

path = sys.argv[1]
expected = int(sys.argv[2]) if len(sys.argv) > 2 else 0
passed = 0
failed = 0
with open(path) as results:
    for line in results:
        words = line.split()
        if len(words) != 2 or words[1] not in ("pass", "fail"):
            print(f"unreadable result line: {line.rstrip()}")
            failed += 1
            continue
        print(f"{words[0]:24s} {words[1]}")
        if words[1] == "pass":
            passed += 1
        else:
            failed += 1

if passed + failed == 0:
    print("no result was written")
    failed = 1
if expected and passed + failed != expected:
    print(f"{passed + failed} results for {expected} steps")
    failed += max(expected - passed - failed, 1)

print(f"ci: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
