#!/usr/bin/env python3
"""Differences between two timing models of one block, arc by arc.

Each timing arc (pin, related pin, timing type, table) of the older model is set beside the same
arc of the newer one; an arc whose table moves by at least --ps anywhere, an arc that only one
model has, and a pin whose capacitance moves by at least --pct are listed. Exits 1 when a model
cannot be read or holds no arc.
"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def block_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_model(path):
    text = open(path).read()
    arcs = {}
    capacitance = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        pin = match.group(1)
        body = text[match.end():block_end(text, match.end())]
        found = re.search(r"\n\s*capacitance : ([-0-9.eE]+);", body)
        if found:
            capacitance[pin] = float(found.group(1))
        for timing in re.finditer(r"\n\s*timing\(\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end())]
            # An arc without a related pin is the clock pin's own insertion; without a type it
            # is combinational, as Liberty defines
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+);", group)
            related = related.group(1) if related else "-"
            kind = kind.group(1) if kind else "combinational"
            for table in re.finditer(r"\n\s*(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", group):
                if table.group(1) not in TABLES:
                    continue
                values = [float(value) for value in re.findall(r"[-0-9.eE]+", table.group(3).replace("\\", ""))]
                arcs[(pin, related, kind, table.group(1))] = values
    if not arcs:
        raise ValueError(f"{path}: no timing arc")
    return arcs, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--ps", type=float, default=0.5, help="least change of a table entry that is listed")
    parser.add_argument("--pct", type=float, default=1.0, help="least change of a pin capacitance that is listed")
    parser.add_argument("--all", action="store_true", help="every arc, not one line for each bus and arc type")
    args = parser.parse_args()
    try:
        old_arcs, old_caps = read_model(args.old)
        new_arcs, new_caps = read_model(args.new)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    rows = []
    for key in sorted(set(old_arcs) | set(new_arcs)):
        if key not in new_arcs:
            rows.append((float("inf"), key, "only in the older model"))
            continue
        if key not in old_arcs:
            rows.append((float("inf"), key, "only in the newer model"))
            continue
        old, new = old_arcs[key], new_arcs[key]
        if len(old) != len(new):
            # Different table axes: compare the ends of the range
            changes = [min(new) - min(old), max(new) - max(old)]
        else:
            changes = [b - a for a, b in zip(old, new)]
        worst = max(changes, key=abs)
        if abs(worst) >= args.ps:
            rows.append((abs(worst), key, f"{worst:+.2f} ps at most, from {min(old):.2f}..{max(old):.2f}"
                                          f" to {min(new):.2f}..{max(new):.2f}"))
    caps = []
    for pin in sorted(set(old_caps) | set(new_caps)):
        if pin not in old_caps or pin not in new_caps:
            caps.append(f"{pin}: capacitance only in the {'newer' if pin in new_caps else 'older'} model")
        elif abs(new_caps[pin] - old_caps[pin]) >= args.pct / 100.0 * old_caps[pin]:
            caps.append(f"{pin}: capacitance {old_caps[pin]:.4f} -> {new_caps[pin]:.4f} fF")

    print(f"{len(old_arcs)} arcs in {args.old}, {len(new_arcs)} in {args.new}; {len(rows)} differ by"
          f" {args.ps} ps or more, {len(caps)} pin capacitances by {args.pct}% or more")
    if args.all:
        for size, (pin, related, kind, table), text in sorted(rows, key=lambda row: -row[0]):
            print(f"  {pin:24} {related:6} {kind:14} {table:16} {text}")
        for line in caps:
            print(f"  {line}")
        return 0

    # One line for each bus, related pin and arc type: how many arcs moved and the largest move
    groups = {}
    for size, (pin, related, kind, table), text in rows:
        bus = re.sub(r"\[\d+\]$", "", pin)
        entry = groups.setdefault((bus, related, kind), [0, 0.0, ""])
        entry[0] += 1
        if size > abs(entry[1]) or entry[2] == "":
            entry[1] = size
            entry[2] = f"{pin} {table}: {text}"
    print(f"{'bus':16} {'clock':6} {'arc type':16} {'arcs':>5}  largest change")
    for (bus, related, kind), (count, size, text) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{bus:16} {related:6} {kind:16} {count:5d}  {text}")
    if caps:
        print(f"pin capacitance: {len(caps)} pins, such as {caps[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
