#!/usr/bin/env python3
"""SLVT share of cells and hold-buffer share of cell area on each level's final layout."""

import sys
from pathlib import Path

# Targets of the specification: SLVT at most 25% of cells, hold buffers under 10% of cell area
LIMITS = {"slvt_pct": ("at most", 25.0), "hold_buffer_area_pct": ("under", 10.0)}
LEVELS = ("fde_beam", "fde_adapt", "fde_top")


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: not understood: {line!r}")
        figures[words[0]] = float(words[1])
    return figures


def main(build):
    failures = 0
    for level in LEVELS:
        path = Path(build) / level / "reports" / "final.summary"
        try:
            figures = read_summary(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: cannot be judged: {error}")
            failures += 1
            continue
        for name, (rule, limit) in LIMITS.items():
            if name not in figures:
                print(f"FAIL {level} {name}: missing from {path}")
                failures += 1
                continue
            value = figures[name]
            passed = value <= limit if rule == "at most" else value < limit
            print(f"{'pass' if passed else 'FAIL'} {level} {name}: {value:.2f} ({rule} {limit:g})")
            failures += not passed
    print(f"level limits: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build"))
