#!/usr/bin/env python3
"""Redraws the supply pins of a partition's abstract where the top connects to them.

The abstract as written gives each supply net its M6 straps, which run the whole width of the
partition, and stubs of lower straps at its edge. The top's drop analysis takes a hardened
instance's current at the centre of each of its supply pin shapes, so straps that all centre on
one line draw the whole partition's current there. This script keeps, for each supply net, one
pin shape at each feed site (where the top's M7 straps land on the partition's M6 straps, as the
committed feed file lists them): the crossing of the M7 strap, STRAP_WIDTH um wide, with the M6
strap that holds the site. Every other supply shape leaves the pins; the abstract's obstruction
already covers each of those layers over the whole partition, so the strap between the sites
stays blocked for the top's router.

Usage: abstract_supply.py LEF FEEDS.toml STRAP_WIDTH
The LEF is rewritten in place; the script fails where a site lies on no strap of its net, or a
strap holds no site.
"""

import re
import sys
import tomllib


def fail(message):
    sys.exit(f"abstract_supply.py: {message}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, feeds_path, width_text = sys.argv[1:]
    half = float(width_text) / 2
    with open(feeds_path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    with open(lef_path) as handle:
        lines = handle.read().split("\n")

    out = []
    index = 0
    done = set()
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^  PIN (\S+)$", line)
        if not match or match.group(1) not in sources:
            out.append(line)
            index += 1
            continue
        net = match.group(1)
        end = lines.index(f"  END {net}", index)
        body = lines[index:end + 1]
        if not any(re.match(r"^    USE (POWER|GROUND) ;$", text) for text in body):
            fail(f"pin {net} of {lef_path} is not a supply pin")
        sites = sources[net]
        layers = {site[0] for site in sites}
        if len(layers) != 1:
            fail(f"the sites of {net} lie on several layers: {sorted(layers)}")
        layer = layers.pop()

        # Straps of the net on the sites' layer
        straps = []
        current = None
        for text in body:
            layer_match = re.match(r"^      LAYER (\S+) ;$", text)
            if layer_match:
                current = layer_match.group(1)
                continue
            rect = re.match(r"^        RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", text)
            if rect and current == layer:
                straps.append(tuple(float(value) for value in rect.groups()))
        if not straps:
            fail(f"pin {net} has no shape on {layer}")

        shapes = []
        used = set()
        for _, x, y in sites:
            holding = [strap for strap in straps if strap[0] <= x - half and x + half <= strap[2] and strap[1] <= y <= strap[3]]
            if len(holding) != 1:
                fail(f"the {net} site at ({x}, {y}) lies on {len(holding)} straps of {layer}")
            strap = holding[0]
            used.add(strap)
            shapes.append((x - half, strap[1], x + half, strap[3]))
        unused = [strap for strap in straps if strap not in used]
        if unused:
            fail(f"{len(unused)} {net} straps on {layer} hold no site, first at y {unused[0][1]}")

        header = [text for text in body if re.match(r"^    (DIRECTION|USE|SHAPE) ", text)]
        out.append(line)
        out.extend(header)
        out.append("    PORT")
        out.append(f"      LAYER {layer} ;")
        for shape in sorted(shapes, key=lambda box: (box[1], box[0])):
            out.append("        RECT  " + " ".join(f"{value:.3f}" for value in shape) + " ;")
        out.append("    END")
        out.append(f"  END {net}")
        done.add(net)
        index = end + 1

    missing = sorted(set(sources) - done)
    if missing:
        fail(f"{lef_path} has no pin {', '.join(missing)}")
    with open(lef_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"abstract_supply.py: {lef_path}: " +
          ", ".join(f"{net} {len(sources[net])} site pins" for net in sorted(sources)))


if __name__ == "__main__":
    main()
