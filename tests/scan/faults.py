#!/usr/bin/env python3
"""Broken copies of a level's scan inputs, on which the scan shift simulation must fail.

  faults.py swap LIST OUT_LIST        two neighbouring flops of the first chain swapped
  faults.py rewire LIST NETLIST OUT   one flop's SI joined to the previous flop's scan input,
                                      so that its chain skips a flop
"""
import re
import sys

POSITION = 10


def first_chain(path):
    lines = open(path).read().splitlines()
    flops = []
    for number, line in enumerate(lines[1:], 1):
        if not line.startswith("  "):
            break
        flops.append((number, line.strip().replace("\\", "")))
    return lines, flops


def swap(list_path, out_path):
    lines, flops = first_chain(list_path)
    first, second = flops[POSITION - 1][0], flops[POSITION][0]
    lines[first], lines[second] = lines[second], lines[first]
    open(out_path, "w").write("\n".join(lines) + "\n")
    print(f"{out_path}: flops {POSITION} and {POSITION + 1} of the first chain swapped")


def rewire(list_path, netlist_path, out_path):
    _, flops = first_chain(list_path)
    previous, flop = flops[POSITION - 1][1], flops[POSITION][1]
    text = open(netlist_path).read()

    def instance(name):
        match = re.search(r"^ \w+ \\?" + re.escape(name) + r" +\(.*?\);$", text, re.S | re.M)
        if not match:
            sys.exit(f"{netlist_path}: no instance {name}")
        return match

    previous_input = re.search(r"\.SI\(([^)]*)\)", instance(previous).group(0)).group(1)
    target = instance(flop)
    changed = re.sub(r"\.SI\([^)]*\)", f".SI({previous_input})", target.group(0))
    open(out_path, "w").write(text[:target.start()] + changed + text[target.end():])
    print(f"{out_path}: SI of {flop} joined to {previous_input}, the scan input of {previous}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "swap":
        swap(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "rewire":
        rewire(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)
