#!/usr/bin/env python3
"""Map of the top's static drop from a sign-off run's voltage file, as a PNG: each pixel takes
the largest drop of the instance terminals in it, and each hardened partition is painted over
its outline with the drop at its own terminal, which is where the top's analysis draws its
current. Blue is no drop and red is FULL_SCALE mV; grey is a place without a terminal.

Usage: ir_map.py TOP.def VOLTAGE.csv OUT.png FULL_SCALE_MV
Runs in a Python that has the klayout module (PixelBuffer writes the PNG).
"""

import csv
import re
import sys

import klayout.lay as klay

SIZES = {"fde_beam": (191.16, 54.0), "fde_adapt": (138.78, 105.30)}
PIXEL_UM = 1.08


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 200, 255), (0, 200, 0), (255, 230, 0), (255, 0, 0)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    red, green, blue = (round(a + (b - a) * part) for a, b in zip(stops[index], stops[index + 1]))
    return 0xFF000000 | (red << 16) | (green << 8) | blue


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, voltage_path, out, full_scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    units, die, places = 1000, None, {}
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s*- (\S+) (fde_beam|fde_adapt) .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            if line.startswith("END COMPONENTS"):
                break
    if die is None or not places:
        sys.exit(f"ir_map.py: no DIEAREA or no partition in {def_path}")
    ground = "VSS" in voltage_path.rsplit("/", 1)[-1]
    width = int((die[2] - die[0]) / PIXEL_UM) + 1
    height = int((die[3] - die[1]) / PIXEL_UM) + 1
    drops = {}
    partition_drop = {}
    with open(voltage_path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (volts if ground else 0.7 - volts) * 1000
            if row["Instance"] in places:
                partition_drop[row["Instance"]] = drop
                continue
            key = (int((float(row["X location"]) - die[0]) / PIXEL_UM), int((float(row["Y location"]) - die[1]) / PIXEL_UM))
            drops[key] = max(drop, drops.get(key, 0.0))
    missing = sorted(set(places) - set(partition_drop))
    if missing:
        sys.exit(f"ir_map.py: no terminal of {', '.join(missing)} in {voltage_path}")
    image = klay.PixelBuffer(width, height)
    image.fill(0xFFC8C8C8)
    for name, (master, x, y) in places.items():
        size_x, size_y = SIZES[master]
        paint = colour(partition_drop[name] / full_scale)
        for px in range(int((x - die[0]) / PIXEL_UM), min(width, int((x + size_x - die[0]) / PIXEL_UM))):
            for py in range(int((y - die[1]) / PIXEL_UM), min(height, int((y + size_y - die[1]) / PIXEL_UM))):
                image.set_pixel(px, height - 1 - py, paint)
    for (px, py), drop in drops.items():
        if 0 <= px < width and 0 <= py < height:
            image.set_pixel(px, height - 1 - py, colour(drop / full_scale))
    image.write_png(out)
    worst = max(list(drops.values()) + list(partition_drop.values()))
    print(f"{out}: {width} x {height} pixels of {PIXEL_UM} um, worst {worst:.2f} mV, full scale {full_scale:g} mV")


if __name__ == "__main__":
    main()
