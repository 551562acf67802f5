#!/usr/bin/env python3
"""The registers of an equivalence run's points.txt against an expected list; exits 1 where the
two differ or a line can't be read.

  equiv_points.py EXPECTED.txt RUN_DIR
"""
import re
import sys

POINT = re.compile(r"^(?:differs registers|unmatched registers|only in the final netlist:) (\S+)$")


def main():
    if len(sys.argv) != 3:
        print("usage: equiv_points.py EXPECTED.txt RUN_DIR")
        return 2
    expected = {line.strip() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")}
    path = f"{sys.argv[2]}/equiv/points.txt"
    try:
        lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    except OSError as error:
        print(f"FAIL equiv points: {error}")
        return 1
    found = set()
    for number, line in enumerate(lines, 1):
        point = POINT.match(line)
        if not point:
            print(f"FAIL equiv points: {path}:{number}: not a register point: {line}")
            return 1
        found.add(point.group(1))
    status = 0
    for name in sorted(found - expected):
        print(f"FAIL equiv points: {name} differs and is not on the list")
        status = 1
    for name in sorted(expected - found):
        print(f"FAIL equiv points: {name} is on the list and does not differ")
        status = 1
    if status == 0:
        print(f"PASS equiv points: the {len(found)} registers of the list differ, and no other")
    return status


if __name__ == "__main__":
    sys.exit(main())
