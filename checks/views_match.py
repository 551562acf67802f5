#!/usr/bin/env python3
"""Hand-off views against the signed-off layout: LEF against DEF, Liberty against netlist, copies
against the build's, and the product line that opens each view."""

import argparse
import hashlib
import math
import os
import re
import sys

# DEF pin orientations as (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


# The product line that opens a hand-off view, in the comment syntax of its format
PRODUCT_LINES = {
    ".lef": "# {}",
    ".sdc": "# {}",
    ".lib": "/* {} */",
    ".spef": "// {}",
    ".v": "// {}",
}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def read_lef(path, dbu):
    """Macro name, size in database units, and each pin's direction, use and shapes."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise ViewError(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE":
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif keyword == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
            raise ViewError(f"{path}:{number}: origin {words[1]} {words[2]} is not 0 0")
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif in_obs or pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [round(float(word) * dbu) for word in words[-4:]]
            pin["shapes"].append((layer, normal_rect(*values)))
        elif keyword in ("POLYGON", "VIA"):
            raise ViewError(f"{path}:{number}: pin shape {keyword} is not compared")
    if macro is None or size is None:
        raise ViewError(f"{path}: no macro with a size")
    return macro, size, pins


def read_def(path):
    """Design name, database units, die size and each pin's direction, use and shapes."""
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise ViewError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if min(xs) != 0 or min(ys) != 0:
        raise ViewError(f"{path}: die starts at {min(xs)} {min(ys)}, not at 0 0")

    pins = {}
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] == "-":
            name = tokens[1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[name] = pin
            shapes = []
            tokens = tokens[2:]
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "DIRECTION":
                pin["direction"] = tokens[position + 1]
            elif token == "USE":
                pin["use"] = tokens[position + 1]
            elif token == "PORT":
                shapes = []
            elif token == "LAYER":
                layer = tokens[position + 1]
                try:
                    start = tokens.index("(", position)
                    box = [int(tokens[start + offset]) for offset in (1, 2, 5, 6)]
                except (ValueError, IndexError):
                    raise ViewError(f"{path}: pin {name} has a shape without a box")
                shapes.append((layer, box))
            elif token in ("POLYGON", "VIA"):
                raise ViewError(f"{path}: pin {name} shape {token} is not compared")
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y = int(tokens[position + 2]), int(tokens[position + 3])
                orient = ORIENTATIONS[tokens[position + 5]]
                for layer, (left, bottom, right, top) in shapes:
                    corners = [orient(left, bottom), orient(right, top)]
                    pin["shapes"].append((layer, normal_rect(corners[0][0] + x, corners[0][1] + y,
                                                             corners[1][0] + x, corners[1][1] + y)))
                shapes = []
            position += 1
    if len(pins) != int(section.group(1)):
        raise ViewError(f"{path}: {len(pins)} pins read, the PINS section counts {section.group(1)}")
    return design.group(1), int(units.group(1)), (max(xs), max(ys)), pins


def normal_rect(left, bottom, right, top):
    return (min(left, right), min(bottom, top), max(left, right), max(bottom, top))


def read_liberty(path, cell_name):
    """Bit-level pin directions of one cell; buses without bit pins take their type's range."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    types = {}
    stack = []
    groups = []
    for line in text.splitlines():
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            group = {"kind": opened.group(1), "name": opened.group(2), "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(group)
            else:
                groups.append(group)
            stack.append(group)
        else:
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
        for _ in range(line.count("}")):
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
    if stack or not groups:
        raise ViewError(f"{path}: not a complete Liberty file")

    library = groups[0]
    for group in library["children"]:
        if group["kind"] == "type":
            types[group["name"]] = group["attributes"]
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == cell_name]
    if not cells:
        raise ViewError(f"{path}: no cell {cell_name}")

    pins = {}
    for group in cells[0]["children"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            direction = group["attributes"].get("direction")
            bits = [child for child in group["children"] if child["kind"] == "pin"]
            for bit in bits:
                pins[bit["name"]] = bit["attributes"].get("direction", direction)
            if not bits:
                bus_type = types.get(group["attributes"].get("bus_type"))
                if bus_type is None:
                    raise ViewError(f"{path}: bus {group['name']} has no type")
                low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
                for index in range(low, high + 1):
                    pins[f"{group['name']}[{index}]"] = direction
    return pins


def read_netlist_ports(path, module):
    """Bit-level port directions of one module of a Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    found = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        raise ViewError(f"{path}: no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", found.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: module {module} has no ports")
    return ports


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def sha256_body(path, product):
    """Digest of a hand-off view after its product line."""
    expected = product_line(path, product)
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            first = file.readline().decode("utf-8", "replace").rstrip("\n")
            if first != expected:
                raise ViewError(f"{path} does not open with the product line")
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def product_line(path, product):
    extension = os.path.splitext(path)[1]
    if extension not in PRODUCT_LINES:
        raise ViewError(f"{path}: no comment syntax known for {extension or 'a file without extension'}")
    return PRODUCT_LINES[extension].format(product)


def check_product(path, product, failures):
    try:
        expected = product_line(path, product)
        with open(path, "rb") as file:
            first = file.readline().decode("utf-8", "replace").rstrip("\n")
    except ViewError as error:
        failures.append(str(error))
        return
    except OSError as error:
        failures.append(f"cannot read {path}: {error.strerror}")
        return
    if first != expected:
        failures.append(f"{path}: first line {first[:60]!r}, not the product line {expected!r}")


def time_unit_ps(path):
    found = re.search(r'^\s*time_unit\s*:\s*"1(ps|ns)"\s*;', read_text(path), re.M)
    if not found:
        raise ViewError(f"{path}: no time_unit of 1ps or 1ns")
    return 1.0 if found.group(1) == "ps" else 1000.0


def group_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_arcs(path):
    """Every delay, transition and constraint table of a Liberty view by pin, related pin, type,
    condition and table, and each pin's capacitance. A pin can hold several timing groups that
    differ in condition only, so each key also counts its repeats."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    arcs = {}
    capacitance = {}
    for match in re.finditer(r'\n\s*pin\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        pin = match.group(1)
        body = text[match.end():group_end(text, match.end())]
        found = re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", body)
        if found:
            capacitance[pin] = float(found.group(1))
        for timing in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", body):
            group = body[timing.end():group_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            condition = re.search(r'(?:sdf_cond|when)\s*:\s*"([^"]*)"', group)
            head = (pin, related.group(1) if related else "-", kind.group(1) if kind else "combinational",
                    condition.group(1) if condition else "-")
            for table in re.finditer(r"\n\s*(\w+)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", group):
                values = [float(value) for value in re.findall(r"[-+0-9.eE]+", table.group(2).replace("\\", " "))]
                key = head + (table.group(1),)
                repeat = 0
                while key + (repeat,) in arcs:
                    repeat += 1
                arcs[key + (repeat,)] = values
    if not arcs:
        raise ViewError(f"{path}: no timing arc")
    return arcs, capacitance


def arc_text(key):
    pin, related, kind, condition, table, repeat = key
    return f"{pin} from {related} {kind}{'' if condition == '-' else ' when ' + condition} {table}" + \
        (f" (group {repeat + 1})" if repeat else "")


def compare_arcs(copy, original, tolerance_ps, failures):
    """Every arc of the original in the copy and no other, each table within the tolerance. Gives
    the largest move, or None on a failure."""
    copy_arcs, copy_caps = read_arcs(copy)
    original_arcs, original_caps = read_arcs(original)
    copy_scale = time_unit_ps(copy)
    original_scale = time_unit_ps(original)
    before = len(failures)
    for key in sorted(set(original_arcs) - set(copy_arcs)):
        failures.append(f"{copy}: arc {arc_text(key)} of {original} is missing")
    for key in sorted(set(copy_arcs) - set(original_arcs)):
        failures.append(f"{copy}: arc {arc_text(key)} is not in {original}")
    worst = (0.0, None)
    for key in sorted(set(copy_arcs) & set(original_arcs)):
        values = copy_arcs[key]
        reference = original_arcs[key]
        if len(values) != len(reference):
            failures.append(f"{copy}: arc {arc_text(key)} has {len(values)} entries, {original} {len(reference)}")
            continue
        move = max((abs(value * copy_scale - base * original_scale) for value, base in zip(values, reference)),
                   default=0.0)
        if move > worst[0]:
            worst = (move, key)
    if worst[0] > tolerance_ps:
        failures.append(f"{copy}: arc {arc_text(worst[1])} moves by {worst[0]:.2f} ps from {original}, "
                        f"at most {tolerance_ps:g} ps")
    for pin in sorted(set(copy_caps) ^ set(original_caps)):
        failures.append(f"{copy}: pin {pin} has a capacitance in only one of the two models")
    for pin in sorted(set(copy_caps) & set(original_caps)):
        if not math.isclose(copy_caps[pin], original_caps[pin], rel_tol=1e-6):
            failures.append(f"{copy}: pin {pin} capacitance {copy_caps[pin]}, {original} {original_caps[pin]}")
    if len(failures) > before:
        return None
    return worst[0]


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def compare_supply_sites(name, lef_pin, def_pin, dbu, failures):
    """A partition's supply pin drawn at its feed sites: every LEF shape lies inside a DEF pin
    shape of its layer, and every DEF shape on that layer holds at least one LEF shape."""
    layers = {layer for layer, _ in lef_pin["shapes"]}
    stray = [shape for shape in lef_pin["shapes"]
             if not any(layer == shape[0] and inside(shape[1], box) for layer, box in def_pin["shapes"])]
    if stray:
        failures.append(f"pin {name}: {len(stray)} LEF shapes lie on no DEF pin shape, first {shape_text(stray[0], dbu)}")
    empty = [shape for shape in def_pin["shapes"] if shape[0] in layers
             and not any(layer == shape[0] and inside(box, shape[1]) for layer, box in lef_pin["shapes"])]
    if empty:
        failures.append(f"pin {name}: {len(empty)} DEF pin shapes hold no LEF shape, first {shape_text(empty[0], dbu)}")
    if not layers:
        failures.append(f"pin {name} has no shape in the LEF")


def compare_lef_def(lef_path, def_path, failures, supply_sites=False):
    design, dbu, die, def_pins = read_def(def_path)
    macro, size, lef_pins = read_lef(lef_path, dbu)
    if macro != design:
        failures.append(f"LEF macro {macro} is not the DEF's design {design}")
    if size != die:
        failures.append(f"LEF size {size[0] / dbu} x {size[1] / dbu} um, DEF die {die[0] / dbu} x {die[1] / dbu} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is in the LEF but not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        if def_pin["direction"] and lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"pin {name} is {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if supply_sites and lef_pin["use"] in ("POWER", "GROUND"):
            compare_supply_sites(name, lef_pin, def_pin, dbu, failures)
        elif sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            extra = sorted(set(lef_pin["shapes"]) - set(def_pin["shapes"]))
            missing = sorted(set(def_pin["shapes"]) - set(lef_pin["shapes"]))
            details = []
            if len(lef_pin["shapes"]) != len(def_pin["shapes"]):
                details.append(f"{len(lef_pin['shapes'])} shapes in the LEF against {len(def_pin['shapes'])} in the DEF")
            if extra:
                details.append(f"LEF has {shape_text(extra[0], dbu)}")
            if missing:
                details.append(f"DEF has {shape_text(missing[0], dbu)}")
            failures.append(f"pin {name} differs: {', '.join(details)}")
    signal = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    layers = sorted({layer for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")
                     for layer, _ in pin["shapes"]})
    return macro, size, dbu, lef_pins, signal, layers


def shape_text(shape, dbu):
    layer, box = shape
    return f"{layer} " + " ".join(f"{value / dbu:g}" for value in box)


def count(items, noun, plural=None):
    return f"{len(items)} {noun if len(items) == 1 else plural or noun + 's'}"


def compare_ports(label, pins, ports, failures):
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"{label}: port {name} of the netlist is missing")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{label}: pin {name} is not a port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if (pins[name] or "").lower() != ports[name]:
            failures.append(f"{label}: pin {name} is {pins[name]}, the netlist has {ports[name]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--same", action="append", default=[], metavar="COPY=ORIGINAL",
                        help="a hand-off copy that must equal its original byte for byte")
    parser.add_argument("--same-body", action="append", default=[], metavar="COPY=ORIGINAL",
                        help="a hand-off view that must equal its original byte for byte after its product line")
    parser.add_argument("--same-arcs", action="append", default=[], metavar="COPY=ORIGINAL",
                        help="a hand-off Liberty with the arcs and pin capacitances of ORIGINAL")
    parser.add_argument("--supply-sites", action="store_true",
                        help="supply pins drawn at feed sites: each LEF shape on a DEF pin shape, each DEF shape of "
                             "the LEF's layers holding one")
    parser.add_argument("--tolerance-ps", type=float, default=1.0,
                        help="largest move of a table entry under --same-arcs")
    parser.add_argument("--view", action="append", default=[], metavar="FILE",
                        help="a further hand-off view, checked for its product line")
    parser.add_argument("--product", metavar="TEXT",
                        help="product line that must open every view given (LEF, Liberty, netlist, --same-body, "
                             "--same-arcs and --view files)")
    arguments = parser.parse_args()
    if (arguments.same_body or arguments.view) and not arguments.product:
        parser.error("--same-body and --view need --product")

    failures = []
    summary = []
    try:
        macro, size, dbu, lef_pins, signal, supply_layers = compare_lef_def(arguments.lef, arguments.def_file, failures, arguments.supply_sites)
        summary.append(f"LEF {macro} {size[0] / dbu:g} x {size[1] / dbu:g} um, {len(lef_pins)} pins "
                       f"({len(signal)} signal, supply on {' '.join(supply_layers)}) as in the DEF")
    except ViewError as error:
        failures.append(str(error))
        macro = None

    ports = None
    if macro is not None:
        try:
            ports = read_netlist_ports(arguments.netlist, macro)
        except ViewError as error:
            failures.append(str(error))
    if ports is not None:
        compare_ports("LEF", {name: lef_pins[name]["direction"] for name in signal}, ports, failures)
        for item in arguments.lib:
            corner, _, path = item.partition("=")
            try:
                compare_ports(f"Liberty {corner}", read_liberty(path, macro), ports, failures)
            except ViewError as error:
                failures.append(str(error))
        summary.append(f"Liberty {', '.join(item.partition('=')[0] for item in arguments.lib)}: "
                       f"{len(ports)} pins as in the netlist")

    for item in arguments.same:
        copy, _, original = item.partition("=")
        try:
            if sha256(copy) != sha256(original):
                failures.append(f"{copy} differs from {original}")
        except ViewError as error:
            failures.append(str(error))
    if arguments.same:
        summary.append(f"{count(arguments.same, 'copy', 'copies')} equal to the build's")

    for item in arguments.same_body:
        copy, _, original = item.partition("=")
        try:
            if sha256_body(copy, arguments.product) != sha256(original):
                failures.append(f"{copy} differs from {original} after its product line")
        except ViewError as error:
            failures.append(str(error))
    if arguments.same_body:
        summary.append(f"{count(arguments.same_body, 'view')} equal to the build's after the product line")

    worst = 0.0
    for item in arguments.same_arcs:
        copy, _, original = item.partition("=")
        try:
            result = compare_arcs(copy, original, arguments.tolerance_ps, failures)
        except ViewError as error:
            failures.append(str(error))
            continue
        if result is not None:
            worst = max(worst, result)
    if arguments.same_arcs:
        summary.append(f"{count(arguments.same_arcs, 'Liberty view')} with the build's arcs, "
                       f"tables within {worst:.2f} ps")

    if arguments.product:
        views = [arguments.lef, arguments.netlist] + [item.partition("=")[2] for item in arguments.lib]
        views += [item.partition("=")[0] for item in arguments.same_body + arguments.same_arcs]
        views += arguments.view
        views = list(dict.fromkeys(views))
        for path in views:
            check_product(path, arguments.product, failures)
        summary.append(f"{count(views, 'view')} open with the product line")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("views match: " + "; ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
