#!/usr/bin/env python3
"""Where each hardened partition's current enters the top's grid, from the sign-off drop
analysis of the top: its current file (NET.current.csv, one row an edge of the solver's grid
with the current through it) and its voltage file (NET.voltage.csv, one row an instance
terminal). For each partition instance the script gives the drop at its terminal, the current
through the M6 to M7 vias inside it, the share of that current within 10.8 um and 21.6 um of
the instance's middle line, and the largest current on each layer of the grid, with where it
flows; then the worst terminals of the net.

Usage: ir_cause.py TOP.def IR_DIR NET [NET ...]
TOP.def gives the partition instances' places (components whose master is fde_beam or
fde_adapt); IR_DIR is a sign-off run's ir/ folder.
"""

import csv
import math
import re
import sys

PARTITIONS = ("fde_beam", "fde_adapt")


def instances(def_path):
    """Partition instances of the top's DEF: name -> (master, x, y) in um, all placed R0"""
    places = {}
    units = 1000
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+) (fde_beam|fde_adapt) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            if line.startswith("END COMPONENTS"):
                break
    return places


# Outlines of the partitions (specification, Floorplan)
SIZES = {"fde_beam": (191.16, 54.0), "fde_adapt": (138.78, 105.30)}


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, ir_dir, nets = sys.argv[1], sys.argv[2], sys.argv[3:]
    places = instances(def_path)
    if not places:
        sys.exit(f"ir_cause.py: no partition instance in {def_path}")
    boxes = {}
    for name, (master, x, y) in places.items():
        width, height = SIZES[master]
        boxes[name] = (x, y, x + width, y + height)

    for net in nets:
        print(f"== {net}")
        terminal = {}
        worst = []
        with open(f"{ir_dir}/{net}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = volts if net.upper().startswith("VSS") else 0.7 - volts
                worst.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
                if row["Instance"] in boxes:
                    terminal[row["Instance"]] = (drop, float(row["X location"]), float(row["Y location"]))
        missing = sorted(set(boxes) - set(terminal))
        if missing:
            sys.exit(f"ir_cause.py: no terminal of {', '.join(missing)} in {net}.voltage.csv")

        via = {name: [] for name in boxes}
        peak = {}
        with open(f"{ir_dir}/{net}.current.csv") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                layer0, x0, y0, layer1, x1, y1, amps = row
                x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), float(amps)
                key = layer0 if layer0 == layer1 else f"{layer0}-{layer1}"
                if key not in peak or amps > peak[key][0]:
                    peak[key] = (amps, x0, y0, x1, y1)
                if {layer0, layer1} == {"M6", "M7"}:
                    for name, (bx0, by0, bx1, by1) in boxes.items():
                        if bx0 <= x0 <= bx1 and by0 <= y0 <= by1:
                            via[name].append((x0, amps))

        print("instance    drop at terminal (mV, at x um)   M6-M7 via current (mA)   within 10.8 um   within 21.6 um of its middle")
        for name in sorted(boxes):
            bx0, _, bx1, _ = boxes[name]
            middle = (bx0 + bx1) / 2
            total = sum(amps for _, amps in via[name])
            if total == 0:
                sys.exit(f"ir_cause.py: no M6-M7 via current inside {name}")
            near = sum(amps for x, amps in via[name] if abs(x - middle) <= 10.8)
            wide = sum(amps for x, amps in via[name] if abs(x - middle) <= 21.6)
            drop, x, _ = terminal[name]
            print(f"{name:10s}  {drop * 1000:7.3f} at {x:7.2f}                 {total * 1000:7.2f}                 "
                  f"{100 * near / total:5.1f}%           {100 * wide / total:5.1f}%   (middle {middle:.2f})")
        print("largest current on each layer and via layer of the grid (mA, from -> to um)")
        for key in sorted(peak, key=lambda text: (len(text), text)):
            amps, x0, y0, x1, y1 = peak[key]
            print(f"  {key:6s} {amps * 1000:7.3f}  ({x0:.2f} {y0:.2f}) -> ({x1:.2f} {y1:.2f})")
        worst.sort(reverse=True)
        print("worst terminals (mV drop, instance, x, y)")
        for drop, name, x, y in worst[:5]:
            print(f"  {drop * 1000:7.3f}  {name}  {x:.2f} {y:.2f}")


if __name__ == "__main__":
    main()
