#!/usr/bin/env python3
"""Verdict on a placed level from the log of flow/scripts/check_place.tcl.

Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
placement, an unconnected supply, and on a log that lacks any of the checks.
"""
import re
import sys

EXPECTED = ["unconstrained", "macros", "placement", "supply"]
UNMATCHED = re.compile(r"\[WARNING (STA-\d+)\] (.*(not found|no valid objects).*)")


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1

    failures = []
    results = {}
    in_constraints = False
    for line in lines:
        if line.startswith("read_sdc "):
            in_constraints = True
        elif line.startswith("TIMING ") or line.startswith("CHECK "):
            in_constraints = False
        match = UNMATCHED.search(line)
        if in_constraints and match:
            failures.append(f"constraint matches nothing: {match.group(2)}")
        if line.startswith("CHECK "):
            _, name, verdict, detail = line.split(" ", 3)
            results[name] = (verdict, detail)
        if line.startswith("TIMING "):
            print(line)

    for name in EXPECTED:
        if name not in results:
            failures.append(f"check {name} did not run")
        elif results[name][0] != "PASS":
            failures.append(f"check {name}: {results[name][1]}")
        else:
            print(f"PASS {name}: {results[name][1]}")
    if not any(line.startswith("read_sdc ") for line in lines):
        failures.append("the constraints were not read")

    for failure in failures:
        print(f"FAIL {failure}")
    passed = len(EXPECTED) + 1 - len(failures)
    print(f"{max(passed, 0)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
