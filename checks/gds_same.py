#!/usr/bin/env python3
"""Two GDS files hold the same cells, layers and shapes, whatever their dates; exits 1 where not."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: gds_same.py A.gds B.gds")
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    diff = db.LayoutDiff()
    same = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Silent)
    cells = sum(1 for _ in layouts[0].each_cell())
    shapes = sum(cell.shapes(layer).size() for cell in layouts[0].each_cell() for layer in layouts[0].layer_indexes())
    print(f"{'same' if same else 'DIFFERENT'}: {sys.argv[1]} and {sys.argv[2]} ({cells} cells, {shapes} shapes in the first)")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
