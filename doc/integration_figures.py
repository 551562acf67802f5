#!/usr/bin/env python3
"""Figures of the integration notes, read from a build of this checkout."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["fde_beam", "fde_adapt", "fde_top"]
PARTITIONS = {"fde_beam": ["u_beam0", "u_beam1", "u_beam2", "u_beam3"], "fde_adapt": ["u_adapt"]}
INSTANCES = [instance for instances in PARTITIONS.values() for instance in instances]
SCENES = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# The release's speed grades, each signed off by configurations of its own. Every table and
# check below runs over this one list.
GRADES = ["1g0", "1g1"]
GRADE_NAMES = {"1g0": "1.0 GHz", "1g1": "1.1 GHz"}
CONFIG_SUFFIX = {"1g0": "_portrait", "1g1": "_portrait_1g1"}


def config_name(level, grade):
    return level + CONFIG_SUFFIX[grade]


# Where the top's configurations, layouts, flat timing and sign-off runs are: the release's own,
# or a metal-only ECO's (--eco), whose runs carry the configuration's name after a dash
TOP = {"configs": ROOT / "signoff", "build": None}


def config_path(level, grade):
    folder = TOP["configs"] if level == "fde_top" else ROOT / "signoff"
    return folder / f"{config_name(level, grade)}.toml"


class InputError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def relative(path):
    absolute = pathlib.Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(absolute)


# Source tree

def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, check=True,
                                capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, check=True,
                                capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot read the commit: {error}")
    if not commit:
        raise InputError("git rev-parse gave no commit")
    return commit + (" with uncommitted changes" if status.strip() else "")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")


# Port entries of a sign-off configuration and of the files it includes, in the order read
def port_entries(path):
    config = read_toml(path)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    entries = []
    for name in included:
        entries += port_entries(ROOT / name)
    for entry in config.get("timing", {}).get("port", []):
        if "name" not in entry:
            raise InputError(f"{path}: a [[timing.port]] entry has no name")
        entries.append((relative(path), entry))
    return entries


def source_latency(path):
    text = read_text(path)
    found = re.findall(r"^\s*set_clock_latency\s+-source\s+([-\d.]+)\s+\[get_clocks\s+(\w+)\]", text, re.M)
    if not found:
        raise InputError(f"{path}: no set_clock_latency -source")
    return [(clock, float(value)) for value, clock in found]


# Layout

def parse_def(path):
    die = None
    units = None
    declared = None
    pins = {}
    statement = []
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "PINS":
                    declared = int(words[1])
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if words[-1] == ";":
                name, pin = parse_pin(statement, path, number)
                pins[name] = pin
                statement = []
        else:
            raise InputError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    if statement:
        raise InputError(f"{path}: unfinished pin statement at END PINS")
    if len(pins) != declared:
        raise InputError(f"{path}: PINS {declared} declared, {len(pins)} read")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for pin in pins.values():
        pin["boxes"] = [(layer, [value * scale for value in box]) for layer, box in pin["boxes"]]
    return die, pins


def parse_pin(words, path, number):
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"{path}:{number}: pin statement does not begin with '- NAME'")
    name = words[1]
    pin = {"direction": None, "use": None, "special": False, "boxes": []}
    ports = [[]]
    placements = [None]
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise InputError(f"{path}:{number}: pin {name}: '{words[index]}' where '+' was expected")
        keyword = words[index + 1]
        if keyword == "NET":
            index += 3
        elif keyword == "SPECIAL":
            pin["special"] = True
            index += 2
        elif keyword == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif keyword == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif keyword == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
            index += 2
        elif keyword == "LAYER":
            layer = words[index + 2]
            corners = words[index + 3:index + 11]
            if len(corners) < 8 or corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                raise InputError(f"{path}:{number}: pin {name}: LAYER {layer} without two points")
            box = [int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])]
            ports[-1].append((layer, box))
            index += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point = words[index + 2:index + 6]
            if len(point) < 4 or point[0] != "(" or point[3] != ")":
                raise InputError(f"{path}:{number}: pin {name}: {keyword} without a point")
            orientation = words[index + 6]
            if orientation != "N":
                raise InputError(f"{path}:{number}: pin {name}: orientation {orientation} is not handled")
            placements[-1] = (int(point[1]), int(point[2]))
            index += 7
        else:
            raise InputError(f"{path}:{number}: pin {name}: unknown keyword {keyword}")
    for boxes, placement in zip(ports, placements):
        if boxes and placement is None:
            raise InputError(f"{path}:{number}: pin {name} has a port without a placement")
        for layer, box in boxes:
            x, y = placement
            pin["boxes"].append((layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y]))
    if not pin["boxes"]:
        raise InputError(f"{path}:{number}: pin {name} has no shape")
    return name, pin


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# Signal pins on the two edges, each as (name, y, direction, layer, width, height), north to
# south
def edge_pins(die, pins):
    west = []
    east = []
    for name, pin in pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            raise InputError(f"signal pin {name} has {len(pin['boxes'])} shapes")
        layer, (left, bottom, right, top) = pin["boxes"][0]
        row = (name, (bottom + top) / 2, pin["direction"], layer, right - left, top - bottom)
        if left <= die[0] + 1e-6:
            west.append(row)
        elif right >= die[2] - 1e-6:
            east.append(row)
        else:
            raise InputError(f"signal pin {name} is on neither the west nor the east edge")
    west.sort(key=lambda row: -row[1])
    east.sort(key=lambda row: -row[1])
    return west, east


def bus_of(name):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def west_group(name):
    match = re.match(r"(bin|bout)(\d)_", name)
    if match:
        return f"beam {match.group(2)} {'input' if match.group(1) == 'bin' else 'output'}"
    if name.startswith("lpbk_"):
        return "loop-back"
    raise InputError(f"west pin {name} belongs to no stream group")


# The beam router's order of the west edge, one pin a name, north to south
def west_pin_order(path):
    order = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", text)
        if not match:
            raise InputError(f"{path}:{number}: not a pin or bus: {text!r}")
        if match.group(2) is None:
            order.append(match.group(1))
        else:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            order += [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    if not order:
        raise InputError(f"{path}: no pins")
    return order


# Consecutive pins that share a key, north to south; a stream group seen in two runs is an error
def runs_of(rows, key):
    runs = []
    for row in rows:
        if runs and runs[-1][0] == key(row[0]):
            runs[-1][1].append(row)
        else:
            runs.append((key(row[0]), [row]))
    keys = [name for name, _ in runs]
    for name in keys:
        if keys.count(name) > 1 and key is west_group:
            raise InputError(f"the pins of {name} are not contiguous on the west edge")
    return runs


# Buses of a run written north to south, bit ranges in the order the bits appear
def bus_list(rows):
    parts = []
    for bus, members in runs_of(rows, lambda name: bus_of(name)[0]):
        bits = [bus_of(row[0])[1] for row in members]
        if bits[0] is None:
            parts.append(f"``{bus}``")
        else:
            parts.append(f"``{bus}[{bits[0]}:{bits[-1]}]``")
    return ", ".join(parts)


def supply_pins(pins):
    supplies = {}
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {}
        for layer, box in pin["boxes"]:
            layers.setdefault(layer, []).append(box)
        supplies[name] = layers
    if not supplies:
        raise InputError("the DEF has no supply pins")
    return supplies


# Reports of the flat timing

def read_figures(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}:{number}: not 'name value': {line!r}")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise InputError(f"{path}:{number}: {words[1]!r} is no number")
    if not figures:
        raise InputError(f"{path}: no figures")
    return figures


def need(figures, name, source):
    if name not in figures:
        raise InputError(f"{source}: no figure {name}")
    return figures[name]


GROUP_ROW = re.compile(r"(.+?)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(?:\s+([-\d.]+))?")
SKEW_ROW = re.compile(r"skew ([-\d.]+) ps \((\S+) at ([-\d.]+), (\S+) at ([-\d.]+)\), insertion ([-\d.]+) ps, (\d+) sinks")
PORT_ROW = re.compile(r"(\S+/clk)\s+(\S+)\s+(\S+)((?:\s+[-\d.]+)+)")
SRAM_ROW = re.compile(r"(\S+)((?:\s+[-\d.]+)+)")
CLOCK_CORNERS = ("SS", "TT", "FF")


def parse_clock_report(path):
    lines = read_text(path).splitlines()
    report = {"ports": [], "srams": [], "sinks": {}, "skew": {}}
    section = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{path}:{number}"
        if not text:
            section = None
            continue
        if text.startswith("Partition clock ports"):
            section = "ports"
            corners = None
        elif text.startswith("SRAM clock pins"):
            section = "srams"
        elif text.startswith("Sinks at "):
            corner = text.split()[2]
            if corner not in CLOCK_CORNERS:
                raise InputError(f"{where}: unknown corner {corner}")
            section = ("sinks", corner)
            report["sinks"][corner] = []
        elif text.startswith(("port ", "pin ", "group ")):
            # The header names the corners of each column group, SS and FF at least
            corners = [word for word in text.split() if word in CLOCK_CORNERS]
            if text.startswith("port "):
                corners = corners[:len(corners) // 2]
            if "SS" not in corners or "FF" not in corners:
                if not text.startswith("group "):
                    raise InputError(f"{where}: the header names no SS and FF columns")
            continue
        elif section == "ports":
            match = PORT_ROW.fullmatch(text)
            values = [float(value) for value in match.group(4).split()] if match else []
            if not match or not corners or len(values) != 2 * len(corners):
                raise InputError(f"{where}: cannot read the partition clock port row {text!r}")
            driver = dict(zip(corners, values[:len(corners)]))
            inside = dict(zip(corners, values[len(corners):]))
            report["ports"].append({"port": match.group(1), "driver": match.group(2), "inside": match.group(3),
                                    "driver_ss": driver["SS"], "driver_ff": driver["FF"],
                                    "inside_ss": inside["SS"], "inside_ff": inside["FF"]})
        elif section == "srams":
            match = SRAM_ROW.fullmatch(text)
            values = [float(value) for value in match.group(2).split()] if match else []
            if not match or not corners or len(values) != len(corners):
                raise InputError(f"{where}: cannot read the SRAM clock pin row {text!r}")
            by_corner = dict(zip(corners, values))
            report["srams"].append((match.group(1), by_corner["SS"], by_corner["FF"]))
        elif isinstance(section, tuple):
            corner = section[1]
            skew = SKEW_ROW.fullmatch(text)
            group = GROUP_ROW.fullmatch(text)
            if skew:
                report["skew"][corner] = {"skew": float(skew.group(1)), "early": skew.group(2),
                                          "early_ps": float(skew.group(3)), "late": skew.group(4),
                                          "late_ps": float(skew.group(5)), "insertion": float(skew.group(6)),
                                          "sinks": int(skew.group(7))}
                section = None
            elif group:
                report["sinks"][corner].append({
                    "group": group.group(1), "count": int(group.group(2)), "min": float(group.group(3)),
                    "mean": float(group.group(4)), "max": float(group.group(5)),
                    "offset": None if group.group(6) is None else float(group.group(6))})
            else:
                raise InputError(f"{where}: cannot read the sink row {text!r}")
        elif number <= 2:
            continue
        else:
            raise InputError(f"{where}: line outside any table: {text!r}")
    if not report["ports"] or not report["srams"]:
        raise InputError(f"{path}: no partition clock ports or no SRAM clock pins")
    for corner in ("SS", "FF"):
        if not report["sinks"].get(corner) or corner not in report["skew"]:
            raise InputError(f"{path}: no sink table or no skew line at {corner}")
    return report


# Sign-off reports

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise InputError(f"{path}: no '{key}'")
    return report


def check_items(report, check, path):
    if check not in report["checks"]:
        raise InputError(f"{path}: no check '{check}'")
    return {item["name"]: item for item in report["checks"][check].get("items", [])}


SLACK_TEXT = re.compile(r"([-\d.e]+) ns \(at least [-\d.]+\), (.+) to (.+)")
DROP_TEXT = re.compile(r"([-\d.e]+) % \(at most ([-\d.]+)\), ([-\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
SKEW_TEXT = re.compile(r"([-\d.e]+) ns \(at most ([-\d.]+)\), (\S+) at ([-\d.]+), mean ([-\d.]+); (\d+) of (\d+) port registers over")
FEED_NOTE = re.compile(r"(VDD|VSS) (?:at the (\d+) points of power\.sources|over its (\d+) pin shapes on (\w+))")
COUNTED_NOTE = re.compile(r"each (\w+) counts with the ([-\d.]+) mW of its own run")


def slack_item(items, name, path):
    if name not in items:
        raise InputError(f"{path}: no slack item {name}")
    match = SLACK_TEXT.fullmatch(items[name]["text"])
    if not match:
        raise InputError(f"{path}: cannot read slack item {name}: {items[name]['text']!r}")
    return float(match.group(1)) * 1000, match.group(2), match.group(3)


CHAIN_HEADER = re.compile(r"chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\w+) (\d+)")


def read_chains(path):
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        header = CHAIN_HEADER.fullmatch(line)
        if header:
            chains.append({"in": int(header.group(1)), "out": int(header.group(2)), "clock": header.group(3),
                           "length": int(header.group(4)), "flops": 0})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"] += 1
        else:
            raise InputError(f"{path}:{number}: not a chain line: {line!r}")
    if not chains:
        raise InputError(f"{path}: no chains")
    for chain in chains:
        if chain["flops"] != chain["length"]:
            raise InputError(f"{path}: chain scan_in[{chain['in']}] gives {chain['length']} flops and lists "
                             f"{chain['flops']}")
    return chains


def scan_section(layouts):
    lines = heading("Scan chains")
    chains = {level: read_chains(layouts / level / "reports" / "scan_chains.txt") for level in LEVELS}
    base = {"fde_beam": [8 * index for index in range(4)], "fde_adapt": [32], "fde_top": [0]}
    ports = []
    rows = []
    for level in LEVELS:
        for chain in chains[level]:
            top_ports = [offset + chain["in"] for offset in base[level]]
            if any(offset + chain["out"] != port for offset, port in zip(base[level], top_ports)):
                raise InputError(f"{level}: chain scan_in[{chain['in']}] ends at another bit")
            ports += top_ports
            rows.append([code(level), chain["in"], ", ".join(str(port) for port in top_ports), code(chain["clock"]),
                         chain["length"], "inverted" if chain["length"] % 2 else "true"])
    if sorted(ports) != list(range(len(ports))):
        raise InputError("the chains do not cover the top's scan ports once each")
    lines.append(f"The block has {len(ports)} chains (``scan_in[{len(ports) - 1}:0]`` to "
                 f"``scan_out[{len(ports) - 1}:0]``), listed flop by flop in "
                 f"``{relative(layouts)}/LEVEL/reports/scan_chains.txt``. A partition's chain *i* reaches the top's "
                 "scan ports at the bits given. Every scan flop inverts, so the data at ``scan_out`` is the "
                 "inverse of what entered ``scan_in`` when the chain length is odd.")
    lines.append("")
    lines += list_table(["Level", "Chain", "Top's scan bits", "Clock", "Flops", "At scan_out"], rows,
                        [12, 7, 16, 8, 8, 10])
    return lines


# reStructuredText

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value) if str(value) else
                         ("   * -" if index == 0 else "     -"))
    lines.append("")
    return lines


def heading(text):
    return [text, "~" * len(text), ""]


def ps(value):
    return f"{value:.1f}"


def um(value):
    return f"{value:.3f}"


def code(text):
    return f"``{text}``"


def budget_range(entry, key):
    if key not in entry:
        return ""
    low, high = entry[key]
    return f"{low:g} to {high:g}"


def budget_rows(entries):
    rows = []
    for source, entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        modes = ", ".join(entry.get("modes", ["all"]))
        rows.append([", ".join(code(name) for name in names), modes, budget_range(entry, "input_ns"),
                     budget_range(entry, "output_ns"), code(entry["driver"]) if "driver" in entry else "",
                     f"{entry['load_ff']:g}" if "load_ff" in entry else "", code(source)])
    return rows


# Sections of the fragment

def outline_section(die, west, east, supplies, def_path):
    lines = heading("Outline and pins")
    width = die[2] - die[0]
    height = die[3] - die[1]
    lines.append(f"The die of ``fde_top`` is {width:.3f} um wide and {height:.3f} um high "
                 f"({width * height:,.0f} um2, width over height {width / height:.4f}), from the DIEAREA of "
                 f"``{def_path}``. Pin positions are the y of each pin's centre from the south edge of the die.")
    lines.append("")
    shapes = sorted({(row[3], round(row[4], 3), round(row[5], 3)) for row in west + east})
    lines.append("Every signal pin is a " + " or ".join(f"{w:.3f} by {h:.3f} um rectangle on {layer}"
                                                         for layer, w, h in shapes)
                 + f", on the edge itself. The west edge holds {len(west)} pins and the east edge "
                   f"{len(east)}. The north and south edges hold none.")
    lines.append("")

    lines += ["West edge, north to south, in the order of ``flow/west_pin_order.txt``. Within a bus the bits "
              "run in the order given, so ``[0:15]`` puts bit 0 furthest north. Pitch is the mean step from "
              "the first pin to the last, and the steps between neighbours vary because every pin sits on an "
              "M4 track.", ""]
    rows = []
    for group, members in runs_of(west, west_group):
        ys = [row[1] for row in members]
        steps = [a - b for a, b in zip(ys, ys[1:])]
        pitch = (ys[0] - ys[-1]) / (len(ys) - 1) if len(ys) > 1 else 0.0
        step_text = f"{min(steps):.3f} to {max(steps):.3f}" if steps else ""
        rows.append([group, bus_list(members), len(members), um(ys[0]), um(ys[-1]), um(pitch), step_text])
    lines += list_table(["Group", "Pins, north to south", "Count", "First y (um)", "Last y (um)", "Pitch (um)",
                         "Steps (um)"], rows, [10, 40, 6, 9, 9, 8, 12])

    lines += ["East edge, north to south:", ""]
    rows = []
    for _, members in runs_of(east, lambda name: bus_of(name)[0]):
        ys = [row[1] for row in members]
        rows.append([bus_list(members), len(members), members[0][2].lower(), um(ys[0]), um(ys[-1])])
    lines += list_table(["Pins", "Count", "Direction", "First y (um)", "Last y (um)"], rows, [40, 8, 10, 10, 10])

    lines += ["Supply pins:", ""]
    rows = []
    for net in sorted(supplies):
        for layer in sorted(supplies[net]):
            boxes = supplies[net][layer]
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            widths = sorted({round(box[2] - box[0], 3) for box in boxes})
            if layer == "M9":
                steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
                where = (f"vertical straps {', '.join(f'{w:.3f}' for w in widths)} um wide, x {centres[0]:.3f} to "
                         f"{centres[-1]:.3f} um, pitch {', '.join(f'{s:.3f}' for s in steps)} um")
            else:
                places = {}
                for box in boxes:
                    at_west = box[0] <= die[0] + 1e-6
                    at_east = box[2] >= die[2] - 1e-6
                    place = ("across the die" if at_west and at_east else "at the west edge" if at_west
                             else "at the east edge" if at_east else "inside the die")
                    places[place] = places.get(place, 0) + 1
                where = ", ".join(f"{count} {place}" for place, count in places.items())
            rows.append([code(net), layer, len(boxes), where])
    lines += list_table(["Net", "Layer", "Shapes", "Where"], rows, [8, 8, 8, 60])

    lines += ["Every west pin, north to south:", "",
              ".. csv-table::", "   :header: Order, Pin, Direction, y (um)", "   :widths: 8, 20, 12, 12", ""]
    for order, row in enumerate(west):
        lines.append(f"   {order}, {row[0]}, {row[2].lower()}, {row[1]:.3f}")
    lines.append("")
    return lines


# Both grades in one table

def graded(label, unit=None):
    return [f"{label} at {GRADE_NAMES[grade]}" + (f" ({unit})" if unit else "") for grade in GRADES]


# One text where the grades agree, else each grade's own; None where a grade has none
def alike(texts):
    if None not in texts and len(set(texts)) == 1:
        return texts[0]
    return "; ".join(f"{text} at {GRADE_NAMES[grade]}" for grade, text in zip(GRADES, texts) if text is not None)


PERIOD_TEXT = re.compile(r"the workload (.+) runs (\w+) at ([\d.]+) ns, and the mode (\w+) signs it off at ([\d.]+) ns"
                         r"(?:; .*)?")


# Periods of the workload run and of sign-off, by clock, from a report's power check
def periods(report, path):
    found = {}
    for name, item in check_items(report, "power", path).items():
        if not name.startswith("period/"):
            continue
        match = PERIOD_TEXT.fullmatch(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: cannot read power item {name}: {item.get('text')!r}")
        found[match.group(2)] = (float(match.group(3)), float(match.group(5)))
    if "clk" not in found:
        raise InputError(f"{path}: no power item period/clk")
    return found


RAILS = ("VDD", "VSS")


# A power figure
def power_cell(reports, report_paths, grade, level, name):
    figures = reports[grade][level]["figures"]
    return f"{need(figures, name, report_paths[grade][level]):.2f}"


# Partitions as the top counts them, each with the power of its own run at the same grade
def counted_partitions(reports, report_paths):
    path = report_paths["fde_top"]
    notes = " ".join(reports["fde_top"]["checks"].get("power", {}).get("notes", []))
    counted = dict(COUNTED_NOTE.findall(notes))
    partitions = {name: need(reports[name]["figures"], "power_mw", report_paths[name]) for name in PARTITIONS}
    if set(counted) != set(PARTITIONS):
        raise InputError(f"{path}: the power notes do not say how each partition counts")
    for name, text in counted.items():
        places = len(text.partition(".")[2])
        if abs(partitions[name] - float(text)) > 0.5 * 10 ** -places + 1e-9:
            raise InputError(f"{path}: counts each {name} with {text} mW, but "
                             f"{relative(report_paths[name])} gives {partitions[name]:.2f} mW")
    return partitions


# Liberty power of one level's run, the sum of its instances (the top's lists the partitions at
# none), and the specification's SRAM estimates that its drop analysis added on top:
# power.macro_mw of the configuration times that macro's instances. The two must make up the
# run's power_mw.
def liberty_power(report, path, grade, level):
    tsv = path.parent / "power" / "instances.tsv"
    rows = read_text(tsv).splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"] or rows[0].split("\t")[-1] != "total_w":
        raise InputError(f"{relative(tsv)}: not an instance table")
    estimates = read_toml(config_path(level, grade)).get("power", {}).get("macro_mw", {})
    liberty = 0.0
    added = 0.0
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            liberty += float(fields[-1]) * 1000
        except (ValueError, IndexError):
            raise InputError(f"{relative(tsv)}:{number}: cannot read {row!r}")
        added += estimates.get(fields[1], 0.0)
    total = need(report["figures"], "power_mw", path)
    return liberty, added, total


# The block's Liberty power and added estimates: the top's own, and each partition's run as
# many times as it is placed
def block_liberty_power(reports, report_paths, grade):
    liberty, added, total = liberty_power(reports[grade]["fde_top"], report_paths[grade]["fde_top"], grade, "fde_top")
    for name, instances in PARTITIONS.items():
        part = liberty_power(reports[grade][name], report_paths[grade][name], grade, name)
        if abs(part[0] + part[1] - part[2]) > 0.01:
            raise InputError(f"{relative(report_paths[grade][name])}: its instances ({part[0]:.2f} mW) and "
                             f"the added estimates ({part[1]:.2f} mW) do not make up power_mw ({part[2]:.2f})")
        liberty += part[0] * len(instances)
        added += part[1] * len(instances)
    if abs(liberty + added - total) > 0.05:
        raise InputError(f"{relative(report_paths[grade]['fde_top'])}: Liberty power {liberty:.2f} mW and the "
                         f"added estimates {added:.2f} mW do not make up power_mw ({total:.2f})")
    return liberty, added


# The top's own power: its total less the partitions
def top_own_power(reports, report_paths, grade):
    partitions = counted_partitions(reports[grade], report_paths[grade])
    total = need(reports[grade]["fde_top"]["figures"], "power_mw", report_paths[grade]["fde_top"])
    own = total - sum(value * len(PARTITIONS[name]) for name, value in partitions.items())
    return f"{own:.2f}", partitions


def port_register_items(report, path):
    found = {}
    for name, item in check_items(report, "clocks", path).items():
        if not re.fullmatch(r"port_skew/func/(SS|TT|FF)/\w+", name):
            continue
        match = SKEW_TEXT.fullmatch(item["text"])
        if not match:
            raise InputError(f"{path}: cannot read {name}: {item['text']!r}")
        found[name] = {"offset": float(match.group(1)) * 1000, "limit": float(match.group(2)) * 1000,
                       "mean": float(match.group(5)) * 1000, "registers": int(match.group(7))}
    if not found:
        raise InputError(f"{path}: no port_skew items")
    return found


def sink_group(clock, corner, group, clock_path):
    for row in clock["sinks"][corner]:
        if row["group"] == group:
            return row
    raise InputError(f"{clock_path}: no sink group '{group}' at {corner}")


# Sections of the fragment

def grades_section(reports, report_paths, flat, clocks, clock_paths):
    lines = heading("Main figures")
    lines.append("The main figures of the final run at "
                 + " and ".join(GRADE_NAMES[grade] for grade in GRADES)
                 + ". Sign-off figures are those of each level alone, flat figures those of both levels with "
                   "their extracted parasitics.")
    lines.append("")
    rows = []

    def row(label, values):
        rows.append([label] + values)

    row("``clk`` period of sign-off in ``func`` (ns)",
        [f"{periods(reports[grade]['fde_top'], report_paths[grade]['fde_top'])['clk'][1]:.3f}" for grade in GRADES])
    for level in LEVELS:
        row(f"verdict of ``{level}``", [reports[grade][level]["verdict"] for grade in GRADES])
    for check, scene, label in (("setup", "func_slow", "setup, func at SS"), ("hold", "func_slow", "hold, func at SS"),
                                ("hold", "func_fast", "hold, func at FF")):
        row(f"flat worst {label} (ps)",
            [ps(need(flat[grade], f"{check}_slack_ps_{scene}", f"{grade}/flat.figures"))
             for grade in GRADES])
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        cells = []
        for grade in GRADES:
            slacks = [(need(reports[grade][level]["figures"], f"{check}_slack_func_{corner}_ns",
                            report_paths[grade][level]) * 1000, level) for level in LEVELS]
            slack, level = min(slacks)
            cells.append(f"{ps(slack)} (``{level}``)")
        row(f"least {check} slack of a level alone, func at {corner} (ps)", cells)
    cells = []
    for grade in GRADES:
        items = port_register_items(reports[grade]["fde_top"], report_paths[grade]["fde_top"])
        means = []
        for corner in ("SS", "FF"):
            name = f"port_skew/func/{corner}/clk"
            if name not in items:
                raise InputError(f"{report_paths[grade]['fde_top']}: no clocks item {name}")
            means.append(ps(items[name]["mean"]))
        cells.append(" / ".join(means))
    row("mean arrival of ``clk`` at the top's port registers in sign-off, SS / FF (ps)", cells)
    row("mean arrival of ``clk`` at the top's flops in flat timing, SS / FF (ps)",
        [" / ".join(ps(sink_group(clocks[grade], corner, "top flops", clock_paths[grade])["mean"])
                    for corner in ("SS", "FF")) for grade in GRADES])
    row("skew and insertion delay of ``clk`` over both levels at SS (ps)",
        [f"{ps(need(flat[grade], 'clock_skew_ps_slow', 'flat.figures'))} and "
         f"{ps(need(flat[grade], 'clock_insertion_ps_slow', 'flat.figures'))}" for grade in GRADES])
    row("``clk`` and ``hclk`` periods of the workload run for power (ns)",
        [" and ".join(f"{periods(reports[grade]['fde_top'], report_paths[grade]['fde_top'])[clock][0]:.3f}"
                      for clock in ("clk", "hclk")) for grade in GRADES])
    row("power of the whole block at TT (mW)",
        [power_cell(reports, report_paths, grade, "fde_top", "power_mw") for grade in GRADES])
    row("of which the top's own logic, clock tree and SRAMs (mW)",
        [top_own_power(reports, report_paths, grade)[0] for grade in GRADES])
    row("static IR drop of the top, worst rail (%)",
        [f"{need(reports[grade]['fde_top']['figures'], 'ir_drop_pct', report_paths[grade]['fde_top']):.3f}"
         for grade in GRADES])
    lines += list_table(["Figure"] + [GRADE_NAMES[grade] for grade in GRADES], rows,
                        [52] + [48 // len(GRADES)] * len(GRADES))
    return lines


def clock_section(clocks, flat, clock_paths):
    lines = heading("Sample clock")
    lines.append("Arrival of ``clk`` in the flat timing of the final run, in ps after the edge at the ``clk`` pin, "
                 "as the mean of early and late, with the extracted parasitics of both levels. The reports are "
                 + " and ".join(f"``{relative(clock_paths[grade])}``" for grade in GRADES)
                 + ", written by ``checks/flat_timing.tcl`` through ``make flat-timing``.")
    lines.append("")
    rows = []
    for corner in ("slow", "fast"):
        cells = [CORNER_NAMES[corner]]
        cells += [ps(need(flat[grade], f"clock_skew_ps_{corner}", "flat.figures")) for grade in GRADES] + ["100"]
        cells += [ps(need(flat[grade], f"clock_insertion_ps_{corner}", "flat.figures")) for grade in GRADES] + ["595"]
        rows.append(cells)
    lines += list_table(["Corner"] + graded("Skew", "ps") + ["Limit"] + graded("Insertion", "ps") + ["Limit"], rows)

    # Arrival times do not depend on the period, so where there are several grades their reports must
    # agree
    first = GRADES[0]
    for grade in GRADES[1:]:
        if clocks[grade] != clocks[first]:
            raise InputError(f"{relative(clock_paths[first])} and {relative(clock_paths[grade])} differ in their "
                             f"arrivals, so they were not timed on one set of layouts")
    clock = clocks[first]
    if len(GRADES) > 1:
        lines.append("The reports agree in every arrival, since the period enters none of them, and the tables "
                     "below hold for every grade.")
        lines.append("")
    rows = [[code(port["port"]), code(port["driver"]), ps(port["driver_ss"]), ps(port["driver_ff"]),
             code(port["inside"]), ps(port["inside_ss"]), ps(port["inside_ff"])] for port in clock["ports"]]
    lines += list_table(["Partition clock port", "Top's driver", "SS", "FF", "First cell inside", "SS", "FF"],
                        rows, [12, 20, 7, 7, 22, 7, 7])

    for corner in ("SS", "FF"):
        skew = clock["skew"][corner]
        lines.append(f"At {corner} the sinks of both levels spread over {ps(skew['skew'])} ps, from "
                     f"{code(skew['early'])} at {ps(skew['early_ps'])} ps to {code(skew['late'])} at "
                     f"{ps(skew['late_ps'])} ps, and the largest insertion delay is {ps(skew['insertion'])} ps "
                     f"over {skew['sinks']:,} flop and SRAM clock pins.")
        lines.append("")

    lines += ["Sink groups, in ps. The own-tree columns give the mean arrival at a partition's sinks less "
              "the arrival at its first clock cell inside, which is the insertion delay of the partition's "
              "own tree.", ""]
    ss = {row["group"]: row for row in clock["sinks"]["SS"]}
    ff = {row["group"]: row for row in clock["sinks"]["FF"]}
    if set(ss) != set(ff):
        raise InputError(f"{relative(clock_paths[first])}: the sink groups at SS and FF differ")
    rows = []
    for group in ss:
        cells = [group, ss[group]["count"]]
        for row in (ss[group], ff[group]):
            cells += [f"{ps(row['min'])} / {ps(row['mean'])} / {ps(row['max'])}",
                      ps(row["offset"]) if row["offset"] is not None else ""]
        rows.append(cells)
    lines += list_table(["Group", "Sinks", "SS min / mean / max", "SS own tree", "FF min / mean / max",
                         "FF own tree"],
                        rows, [14, 7, 20, 8, 20, 8])

    lines += ["SRAM clock pins, earliest and latest in each partition:", ""]
    rows = []
    owners = {}
    for pin, ss_value, ff_value in clock["srams"]:
        owner = pin.split("/", 1)[0]
        if owner not in INSTANCES:
            owner = "top"
        owners.setdefault(owner, []).append((pin, ss_value, ff_value))
    for owner, members in owners.items():
        early = min(members, key=lambda row: row[1])
        late = max(members, key=lambda row: row[1])
        inside = (lambda pin: pin.split("/", 1)[1]) if owner != "top" else (lambda pin: pin)
        rows.append([code(owner) if owner != "top" else "top", len(members),
                     f"{ps(early[1])} ({code(inside(early[0]))})",
                     f"{ps(late[1])} ({code(inside(late[0]))})",
                     f"{ps(min(row[2] for row in members))} to {ps(max(row[2] for row in members))}"])
    lines += list_table(["Level", "SRAMs", "Earliest at SS (ps)", "Latest at SS (ps)", "Range at FF (ps)"],
                        rows, [10, 6, 30, 30, 14])
    return lines


def entry_key(entry):
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    return (tuple(names), tuple(entry.get("modes", ["all"])), entry.get("driver"), entry.get("load_ff"))


def budget_section(top_entries, partition_entries, latencies, flat, alone, reports, report_paths):
    lines = heading("Budgets and the final run against them")
    lines.append("Port budgets are the delay outside the block or partition, in ns, counted from the mean clock "
                 "arrival at the registers behind the ports, as minimum to maximum. An entry without modes "
                 "holds in every mode, and where two entries match a port in one mode the first listed binds.")
    lines.append("")

    # The top's budgets are the same in time at every grade
    first = GRADES[0]
    for grade in GRADES[1:]:
        if [entry for _, entry in top_entries[grade]] != [entry for _, entry in top_entries[first]]:
            raise InputError(f"the top's [[timing.port]] entries differ between "
                             f"{relative(config_path('fde_top', first))} and "
                             f"{relative(config_path('fde_top', grade))} with their includes")
    lines += ["The top, as the chip sees it, from "
              + " and ".join(f"``{relative(config_path('fde_top', grade))}``" for grade in GRADES)
              + " and the files that it includes:", ""]
    header = ["Ports", "Modes", "Input (ns)", "Output (ns)", "Driver", "Load (fF)", "From"]
    lines += list_table(header, budget_rows(top_entries[first]), [22, 9, 10, 10, 18, 7, 24])

    header = ["Ports", "Modes"] + graded("Input", "ns") + graded("Output", "ns") + ["Driver", "Load (fF)"]
    for level in PARTITIONS:
        entries = {grade: partition_entries[grade][level] for grade in GRADES}
        for grade in GRADES[1:]:
            if [entry_key(entry) for _, entry in entries[grade]] != [entry_key(entry) for _, entry in entries[first]]:
                raise InputError(f"{relative(config_path(level, first))} and {relative(config_path(level, grade))} "
                                 f"do not list the same ports, modes, drivers and loads")
        rows = []
        for group in zip(*(entries[grade] for grade in GRADES)):
            names, modes, driver, load = entry_key(group[0][1])
            rows.append([", ".join(code(name) for name in names), ", ".join(modes)]
                        + [budget_range(entry, "input_ns") for _, entry in group]
                        + [budget_range(entry, "output_ns") for _, entry in group]
                        + [code(driver) if driver else "", f"{load:g}" if load is not None else ""])
        sources = [", ".join(code(source) for source in dict.fromkeys(source for source, _ in entries[grade]))
                   + f" at {GRADE_NAMES[grade]}" for grade in GRADES]
        clocks = ", ".join(f"{ps(value)} ps on ``{clock}``" for clock, value in latencies[level])
        lines += [f"``{level}``, from {' and '.join(sources)}, with a source latency of {clocks} assumed at its "
                  f"clock port (``constraints/{level}.sdc``):", ""]
        lines += list_table(header, rows, [16, 10] + [11] * (2 * len(GRADES)) + [20, 10])

    lines += ["Worst slack in ps across each partition boundary in mode ``func``, from the flat timing: "
              "through the pins of each instance with both levels flat, and each partition alone under its "
              "own budgets.", ""]
    rows = []
    for master, instances in PARTITIONS.items():
        for instance in instances + [master]:
            for direction in ("in", "out"):
                cells = [code(instance) if instance != master else f"``{master}`` alone",
                         "input" if direction == "in" else "output"]
                for check, scene in (("setup", "func_slow"), ("hold", "func_slow"), ("hold", "func_fast")):
                    for grade in GRADES:
                        if instance == master:
                            value = need(alone[grade][master], f"port_{direction}_{check}_ps_{scene}",
                                         f"{grade}/{master}.figures")
                        else:
                            value = need(flat[grade], f"{instance}_{direction}_{check}_ps_{scene}",
                                         f"{grade}/flat.figures")
                        cells.append(f"{value:.2f}")
                rows.append(cells)
    lines += list_table(["Boundary", "Ports"] + graded("Setup SS") + graded("Hold SS") + graded("Hold FF"),
                        rows, [16, 8] + [10] * (3 * len(GRADES)))

    lines += ["In mode ``shift``, where both clocks run at 10 ns, the same boundaries keep setup slack at SS "
              "of:", ""]
    rows = []
    for master, instances in PARTITIONS.items():
        for instance in instances + [master]:
            cells = [code(instance) if instance != master else f"``{master}`` alone"]
            for direction in ("in", "out"):
                for grade in GRADES:
                    if instance == master:
                        value = need(alone[grade][master], f"port_{direction}_setup_ps_shift_slow",
                                     f"{grade}/{master}.figures")
                    else:
                        value = need(flat[grade], f"{instance}_{direction}_setup_ps_shift_slow",
                                     f"{grade}/flat.figures")
                    cells.append(f"{value:.2f}")
            rows.append(cells)
    lines += list_table(["Boundary"] + graded("Input", "ps") + graded("Output", "ps"), rows)

    top_paths = {grade: report_paths[grade]["fde_top"] for grade in GRADES}
    lines += ["Port paths of the top in sign-off ("
              + " and ".join(f"``{relative(top_paths[grade])}``" for grade in GRADES)
              + "). Setup and hold include the top's input paths together with its internal paths, while the "
                "output items cover the output ports alone.", ""]
    items = {grade: check_items(reports[grade]["fde_top"], "slack", top_paths[grade]) for grade in GRADES}
    rows = []
    for kind in ("setup", "hold", "output_setup", "output_hold"):
        for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")):
            found = [slack_item(items[grade], f"{kind}/{mode}/{corner}", top_paths[grade]) for grade in GRADES]
            rows.append([kind.replace("_", " "), mode, corner] + [f"{slack:.1f}" for slack, _, _ in found]
                        + [alike([f"{code(start)} to {code(end)}" for _, start, end in found])])
    lines += list_table(["Check", "Mode", "Corner"] + graded("Slack", "ps") + ["Worst path"], rows,
                        [11, 6, 6] + [8] * len(GRADES) + [61])

    lines += ["Spread of the port registers' clock arrival about the mean, in mode ``func`` at SS, "
              "from each level's sign-off:", ""]
    rows = []
    for level in LEVELS:
        found = {grade: port_register_items(reports[grade][level], report_paths[grade][level]) for grade in GRADES}
        for name in sorted(found[first]):
            if not name.startswith("port_skew/func/SS/"):
                continue
            for grade in GRADES[1:]:
                if name not in found[grade]:
                    raise InputError(f"{relative(report_paths[grade][level])}: no clocks item {name}")
            pair = [found[grade][name] for grade in GRADES]
            rows.append([code(level), code(name.rsplit("/", 1)[1]), alike([str(item["registers"]) for item in pair])]
                        + [ps(item["mean"]) for item in pair] + [ps(item["offset"]) for item in pair]
                        + [alike([f"{item['limit']:.0f}" for item in pair])])
    lines += list_table(["Level", "Clock", "Port registers"] + graded("Mean arrival", "ps")
                        + graded("Largest offset", "ps") + ["Limit (ps)"], rows)
    return lines


def power_section(reports, report_paths):
    lines = heading("Power and IR drop")
    lines.append("Power is that of the testbench's workload run (``+test=workload``) at the typical corner in "
                 "mode ``func``, with ``clk`` at the period of sign-off and ``hclk`` at 2.0 ns. It is an estimate, "
                 "because the SRAM models give typical figures only and the activity comes from a run without "
                 "cell delays, so glitch power is left out.")
    for grade in GRADES:
        for clock, (run, signed) in sorted(periods(reports[grade]["fde_top"],
                                                   report_paths[grade]["fde_top"]).items()):
            if abs(run - signed) > 1e-6:
                lines[-1] += (f" At {GRADE_NAMES[grade]} the workload runs ``{clock}`` at {run:g} ns, against the "
                              f"{signed:g} ns of sign-off, so that clock's share of the power comes out "
                              f"{'high' if run < signed else 'low'}.")
    lines.append("")

    parts = [("power_mw", "Total"), ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
             ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
             ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macros")]
    rows = []
    for name, label in parts:
        rows.append([label] + [power_cell(reports, report_paths, grade, level, name)
                               for level in LEVELS for grade in GRADES])
    lines += list_table(["Power (mW)"]
                        + [f"``{level}`` at {GRADE_NAMES[grade]}" for level in LEVELS for grade in GRADES], rows)

    owns = {grade: top_own_power(reports, report_paths, grade) for grade in GRADES}
    text = ("The top's total is the whole block: under ``Macros`` it counts each of the four beam "
            "partitions with the power of its own run at the same grade, and the adaptation partition "
            "likewise ("
            + "; ".join(", ".join(f"``{name}`` {value:.2f} mW" for name, value in owns[grade][1].items())
                        + f" at {GRADE_NAMES[grade]}" for grade in GRADES)
            + ").")
    text += (" That leaves "
             + " and ".join(f"{owns[grade][0]} mW at {GRADE_NAMES[grade]}" for grade in GRADES)
             + " for the top's own logic, its clock tree and the reference-delay SRAMs.")
    lines += [text, ""]

    blocks = {grade: block_liberty_power(reports, report_paths, grade) for grade in GRADES}
    text = ("Sign-off's drop analysis adds the specification's estimate to each SRAM "
            "(``power.macro_mw`` of each configuration), so that no gated macro counts for less than "
            "the estimate, and the figures above include it. The block's Liberty power, the sum of "
            "every instance's, is "
            + " and ".join(f"{blocks[grade][0]:.2f} mW at {GRADE_NAMES[grade]} ({blocks[grade][1]:.2f} mW "
                           f"of estimates added)" for grade in GRADES)
            + ".")
    lines += [text, ""]

    lines += ["Static IR drop of each rail, against each level's share of the block's 2.5%:", ""]
    rows = []
    for level in LEVELS:
        found = {}
        for grade in GRADES:
            report = reports[grade][level]
            path = report_paths[grade][level]
            items = check_items(report, "ir", path)
            notes = " ".join(report["checks"]["ir"].get("notes", []))
            feeds = {match[0]: match for match in FEED_NOTE.findall(notes)}
            for rail in ("VDD", "VSS"):
                name = f"drop/{rail}"
                if name not in items:
                    raise InputError(f"{path}: no IR item {name}")
                match = DROP_TEXT.fullmatch(items[name]["text"])
                if not match or rail not in feeds:
                    raise InputError(f"{path}: cannot read {name} or its supply note")
                feed = feeds[rail]
                found[grade, rail] = (match, f"{feed[1]} via sites on M6" if feed[1]
                                      else f"{feed[2]} pin shapes on {feed[3]}")
            need(report["figures"], "ir_drop_pct", path)
            need(report["figures"], "ir_drop_mv", path)
        for rail in RAILS:
            pair = [found[grade, rail] for grade in GRADES]
            percents = []
            millivolts = []
            for found_rail in pair:
                percents.append(f"{float(found_rail[0].group(1)):.3f}")
                millivolts.append(found_rail[0].group(3))
            known = pair
            rows.append([code(level), code(rail)] + percents + millivolts
                        + [alike([match.group(2) if match else None for match, _ in known]),
                           alike([f"{code(match.group(4))} ({match.group(5)}, {match.group(6)})" if match else None
                                  for match, _ in known]),
                           alike([fed for _, fed in known])])
    lines += list_table(["Level", "Rail"] + graded("Drop", "%") + graded("Drop", "mV")
                        + ["Share (%)", "Worst at (um)", "Fed at"], rows,
                        [9, 5] + [7] * (2 * len(GRADES)) + [7, 31, 20])

    return lines


def timing_section(reports, report_paths, flat, flat_paths):
    lines = heading("Timing summary")
    lines.append("Worst slack in ps of each level's sign-off, with the partitions alone under their budgets and "
                 "the top on the partitions' timing views, and of the flat timing of the whole block.")
    lines.append("")
    columns = [(level, grade) for level in LEVELS for grade in GRADES]
    rows = [["verdict"] + [reports[grade][level]["verdict"] for level, grade in columns] + ["" for _ in GRADES]]
    for check, mode, corner in (("setup", "func", "SS"), ("hold", "func", "SS"), ("hold", "func", "FF"),
                                ("setup", "shift", "SS"), ("hold", "shift", "SS"), ("hold", "shift", "FF")):
        cells = [f"{check} {mode} {corner}"]
        for level, grade in columns:
            value = need(reports[grade][level]["figures"], f"{check}_slack_{mode}_{corner}_ns",
                         report_paths[grade][level])
            cells.append(f"{value * 1000:.1f}")
        scene = f"{mode}_{'slow' if corner == 'SS' else 'fast'}"
        cells += [f"{need(flat[grade], f'{check}_slack_ps_{scene}', f'{grade}/flat.figures'):.1f}" for grade in GRADES]
        rows.append(cells)
    lines += list_table(["Check"] + [f"``{level}`` at {GRADE_NAMES[grade]}" for level, grade in columns]
                        + graded("flat"), rows)

    misses = []
    for grade in GRADES:
        for check in ("hold", "setup"):
            for scene in SCENES:
                count = need(flat[grade], f"{check}_failing_endpoints_{scene}", f"{grade}/flat.figures")
                tns = need(flat[grade], f"{check}_tns_ps_{scene}", f"{grade}/flat.figures")
                if count:
                    misses.append(f"{scene} {check} at {GRADE_NAMES[grade]} ({count:.0f} "
                                  f"{'endpoint' if count == 1 else 'endpoints'}, total {tns:.1f} ps)")
    if misses:
        lines.append("Flat timing misses in " + ", ".join(misses) + ". The failing endpoints are listed in "
                     + " and ".join(f"``{relative(flat_paths[grade] / 'flat.timing.rpt')}``" for grade in GRADES)
                     + ".")
    else:
        lines.append("Flat timing has no failing endpoint in any scene.")
    lines.append("")
    return lines


FLOORPLAN_LINE = re.compile(r"floorplan: core ([\d.]+) x ([\d.]+) um, cells (\d+) um2, macros (\d+) um2, "
                            r"utilization ([\d.]+)%, ([\d.]+)% with (\d+) spare islands \(([\d.]+) um2\)")


# A partition's utilization at the floorplan, with its planned spare islands, from the line that the
# floorplan stage writes into its log
def floorplan_utilization(path):
    found = [match for match in map(FLOORPLAN_LINE.fullmatch, read_text(path).splitlines()) if match]
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} floorplan utilization lines, not one")
    match = found[0]
    return {"core": (float(match.group(1)), float(match.group(2))), "percent": float(match.group(6)),
            "islands": int(match.group(7))}


def utilization_section(layouts, reports, report_paths):
    lines = heading("Utilization")
    lines.append("Utilization of each partition: cells, taps and SRAMs over the core. At the floorplan every flop "
                 "counts as the scan flop that replaces it and the spare islands that global placement adds "
                 "are counted too. The placed and routed figures are the flow's own at the end of detailed "
                 "placement and of the final stage, and the last column is sign-off's on the final layout.")
    lines.append("")
    rows = []
    for level in PARTITIONS:
        folder = layouts[GRADES[0]] / level
        plan = floorplan_utilization(folder / "logs" / "floorplan.log")
        placed = read_figures(folder / "reports" / "place_detail.summary")
        routed = read_figures(folder / "reports" / "final.summary")
        signed = [need(reports[grade][level]["figures"], "utilisation_pct", report_paths[grade][level])
                  for grade in GRADES]
        rows.append([code(level), f"{plan['core'][0]:.2f} x {plan['core'][1]:.2f}", plan["islands"],
                     f"{plan['percent']:.2f}",
                     f"{need(placed, 'utilization_pct', folder / 'reports' / 'place_detail.summary'):.1f}",
                     f"{need(routed, 'utilization_pct', folder / 'reports' / 'final.summary'):.1f}",
                     alike([f"{value:.2f}" for value in signed])])
    lines += list_table(["Level", "Core (um)", "Spare islands", "Floorplan (%)", "Placed (%)", "Routed (%)",
                         "Sign-off (%)"], rows)
    return lines


def generate(build, commit):
    top_build = TOP["build"] or build
    layouts = {grade: top_build / "release" / grade for grade in GRADES}
    flat_paths = {grade: top_build / "flat" / grade for grade in GRADES}
    clock_paths = {grade: flat_paths[grade] / "flat.clock.rpt" for grade in GRADES}
    report_paths = {grade: {level: (top_build if level == "fde_top" else build) / "signoff" / config_name(level, grade)
                            / "report.json" for level in LEVELS} for grade in GRADES}
    reports = {grade: {level: read_report(path) for level, path in report_paths[grade].items()} for grade in GRADES}
    for grade in GRADES:
        for level, report in reports[grade].items():
            name = report.get("name") or ""
            if name != config_name(level, grade) and not (TOP["build"] and level == "fde_top"
                                                          and name.startswith(config_name(level, grade) + "-")):
                raise InputError(f"{relative(report_paths[grade][level])} is the report of "
                                 f"{report.get('name')!r}, not of {config_name(level, grade)}")

    # Every grade links one set of layouts
    first = GRADES[0]
    for level in LEVELS:
        digest = file_digest(layouts[first] / level / "final.def")
        for grade in GRADES[1:]:
            if file_digest(layouts[grade] / level / "final.def") != digest:
                raise InputError(f"{relative(layouts[first] / level)} and {relative(layouts[grade] / level)} hold "
                                 f"different layouts")

    # Each top configuration gives the DEF that its report judged, by its path in the checkout
    def_path = layouts[first] / "fde_top" / "final.def"
    digest = file_digest(def_path)
    unmatched = []
    for grade in GRADES:
        top_config = config_path("fde_top", grade)
        judged_def = read_toml(top_config).get("files", {}).get("def")
        if judged_def is None:
            raise InputError(f"{top_config}: no files.def")
        judged = reports[grade]["fde_top"]["inputs"].get(judged_def)
        if judged is None:
            raise InputError(f"{report_paths[grade]['fde_top']}: no digest of {judged_def} among its inputs")
        if judged != digest:
            unmatched.append(relative(report_paths[grade]["fde_top"]))

    die, pins = parse_def(def_path)
    west, east = edge_pins(die, pins)
    order_path = ROOT / "flow" / "west_pin_order.txt"
    order = west_pin_order(order_path)
    placed = [row[0] for row in west]
    if placed != order:
        wrong = next((index for index, (a, b) in enumerate(zip(placed, order)) if a != b), min(len(placed), len(order)))
        raise InputError(f"the west pins of {relative(def_path)} do not follow {relative(order_path)}: "
                         f"{placed[wrong] if wrong < len(placed) else 'nothing'} stands where "
                         f"{order[wrong] if wrong < len(order) else 'nothing'} is listed (pin {wrong}, "
                         f"{len(placed)} placed, {len(order)} listed)")
    supplies = supply_pins(pins)
    clocks = {grade: parse_clock_report(clock_paths[grade]) for grade in GRADES}
    flat = {grade: read_figures(flat_paths[grade] / "flat.figures") for grade in GRADES}
    alone = {grade: {level: read_figures(flat_paths[grade] / f"{level}.figures") for level in PARTITIONS}
             for grade in GRADES}

    top_entries = {grade: port_entries(config_path("fde_top", grade))
                   for grade in GRADES}
    partition_entries = {grade: {level: port_entries(config_path(level, grade))
                                 for level in PARTITIONS} for grade in GRADES}
    latencies = {level: source_latency(ROOT / "constraints" / f"{level}.sdc") for level in PARTITIONS}
    for grade in GRADES:
        for level, entries in [("fde_top", top_entries[grade])] + list(partition_entries[grade].items()):
            if not entries:
                raise InputError(f"signoff/{config_name(level, grade)}.toml: no [[timing.port]] entry")

    where = relative(build)
    top_where = relative(top_build)
    lines = [f".. Generated by doc/integration_figures.py from the build of commit {commit}; do not edit.", ""]
    lines.append(f"These figures come from ``{where}`` at commit {commit}: the layouts that "
                 + " and ".join(f"``{top_where}/release/{grade}``" for grade in GRADES)
                 + " link, the flat timing in "
                 + " and ".join(f"``{top_where}/flat/{grade}``" for grade in GRADES)
                 + f", and the sign-off runs ``{where}/signoff/CONFIG/report.json``. CONFIG is "
                 + "; ".join(", ".join(f"``{config_name(level, grade)}``" for level in LEVELS)
                             + f" at {GRADE_NAMES[grade]} (grade {grade})" for grade in GRADES)
                 + (f"; the top's runs are those of the configurations in ``{relative(TOP['configs'])}``, in "
                    f"``{top_where}/signoff/CONFIG/report.json``" if TOP["build"] else "")
                 + ". The final DEF of the top "
                 + ("is the layout that the top's sign-off judged." if not unmatched else
                    "is NOT the layout that " + " and ".join(f"``{path}``" for path in unmatched)
                    + " judged, so the sign-off figures of that run belong to another layout."))
    lines.append("")
    lines += grades_section(reports, report_paths, flat, clocks, clock_paths)
    lines += outline_section(die, west, east, supplies, relative(def_path))
    lines += utilization_section(layouts, reports, report_paths)
    lines += clock_section(clocks, flat, clock_paths)
    lines += budget_section(top_entries, partition_entries, latencies, flat, alone, reports, report_paths)
    lines += scan_section(layouts[first])
    lines += power_section(reports, report_paths)
    lines += timing_section(reports, report_paths, flat, flat_paths)
    while lines and not lines[-1]:
        lines.pop()
    return "\n".join(lines) + "\n", unmatched, def_path


def main():
    parser = argparse.ArgumentParser(description="Write the figures of doc/integration.rst from a build.")
    parser.add_argument("build", nargs="?", default="build", type=pathlib.Path,
                        help="build folder with signoff/, flat/ and release/ (default build)")
    parser.add_argument("--build-commit", help="the commit that made the build folder, where another checkout made it")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "doc" / "integration_figures.rst")
    parser.add_argument("--eco", nargs=2, type=pathlib.Path, metavar=("CONFIGS", "ECO_BUILD"),
                        help="the top of a metal-only ECO: its configurations' folder and its build folder "
                             "(release/, flat/ and signoff/ of the top)")
    parser.add_argument("--allow-unmatched", action="store_true",
                        help="write the figures even when the top's DEF is not the one that sign-off judged")
    args = parser.parse_args()
    build = args.build if args.build.is_absolute() else (pathlib.Path.cwd() / args.build)
    if args.eco:
        configs, eco_build = args.eco
        TOP["configs"] = configs if configs.is_absolute() else pathlib.Path.cwd() / configs
        TOP["build"] = eco_build if eco_build.is_absolute() else pathlib.Path.cwd() / eco_build

    try:
        commit = source_commit()
        if args.build_commit:
            # A build made by another checkout, such as a release's clean run: name both
            commit = f"{args.build_commit} (read by this script at {commit})"
        text, unmatched, def_path = generate(build, commit)
        if unmatched and not args.allow_unmatched:
            raise InputError(f"{relative(def_path)} differs from the DEF that {' and '.join(unmatched)} judged "
                             f"(--allow-unmatched writes it anyway)")
    except InputError as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1
    except (KeyError, ValueError, IndexError, TypeError) as error:
        print(f"integration_figures: an input has an unexpected form ({type(error).__name__}: {error})",
              file=sys.stderr)
        return 1

    # Written beside the target and renamed, so a failed run never leaves half a file
    args.out.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=args.out.parent, prefix=args.out.name + ".")
    with os.fdopen(handle, "w") as file:
        file.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, args.out)
    print(f"integration_figures: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
