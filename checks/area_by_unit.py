#!/usr/bin/env python3
"""Cell area of a synthesized netlist by unit and threshold voltage.

usage: area_by_unit.py [--depth N] [--within UNIT] [--libs GLOB..] NETLIST [NETLIST_AFTER]

Registers, clock gates and macros carry the path of their unit in their names,
while synthesis gives combinational cells made-up names. A combinational cell
is therefore counted where the registers, macros and ports are that its output
reaches through other combinational cells, its area split equally between
those places (each the full path of a register's module). Two netlists give a before and after table and the difference.
"""
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

VTS = ("L", "R", "SL")
LIB_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def fail(message):
    sys.exit(f"area_by_unit: {message}")


def default_libs():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set; give --libs")
    folder = os.path.join(flow, "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIB_GROUPS:
        for vt in ("LVT", "RVT", "SLVT"):
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {vt} SS library in {folder}, found {len(found)}")
            files += found
    return files + sorted(glob.glob(os.path.join(folder, "fakeram*.lib")))


# Area, output pins and sequential function of each cell; pins and buses alike
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        macro = os.path.basename(path).startswith("fakeram")
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    fail(f"{path}: cell {name} is not closed")
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[match.end():position]
            area = re.search(r"\n\s*area\s*:\s*([\d.eE+-]+)", body)
            if area is None:
                fail(f"{path}: cell {name} has no area")
            outputs = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs.add(pin.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[name] = {"area": float(area.group(1)), "outputs": outputs,
                           "sequential": sequential or macro, "macro": macro}
    return cells


def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        parts = [part.strip() for part in connection.strip("{} ").split(",")]
    else:
        parts = [connection]
    return [part for part in parts if part and not re.match(r"^\d+'[bhd]", part)]


def read_netlist(path, library):
    with open(path) as stream:
        text = stream.read()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index("\n", text.index("module ")):]

    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if match.group(1) is None:
            outputs.add(match.group(3))
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for index in range(min(high, low), max(high, low) + 1):
                outputs.add(f"{match.group(3)}[{index}]")
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path}: assign statements are not read")

    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if cell not in library:
            fail(f"{path}: cell {cell} of {name} is in no library read")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins):
            connections[pin.group(1)] = bits(pin.group(2))
        instances.append((cell, name.lstrip("\\"), connections))
    return instances, outputs


# Unit path of a register, clock gate or macro: its name without the last part, or with the
# register's own name, its bit index dropped
def scope(name, by_register=False):
    name = name.split("$")[0]
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", name)
    if by_register:
        return ".".join(parts[:-1] + [re.sub(r"\[\d+\]$", "", parts[-1])])
    return ".".join(parts[:-1])


def truncate(path, depth, fold):
    if path in ("(ports)", "(none)"):
        return path
    parts = path.split(".") if path else []
    kept = []
    levels = 0
    for part in parts:
        kept.append(re.sub(r"\[\d+\]", "[*]", part) if fold else part)
        if not re.match(r"(g|gen)_", part):
            levels += 1
        if levels == depth:
            break
    return ".".join(kept) if kept else "(top)"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


def owners_of_logic(instances, library, outputs, by_register):
    drivers_of = {}
    sinks_of = defaultdict(list)
    for index, (cell, _, connections) in enumerate(instances):
        info = library[cell]
        for pin, nets in connections.items():
            for net in nets:
                if pin in info["outputs"]:
                    drivers_of[net] = index
                else:
                    sinks_of[net].append(index)

    endpoint = {}
    for index, (cell, name, _) in enumerate(instances):
        if library[cell]["sequential"]:
            endpoint[index] = scope(name, by_register and not library[cell]["macro"])

    # Forward cone of each combinational cell to its endpoints, children first
    owners = {}
    for start in range(len(instances)):
        if start in endpoint or start in owners:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in owners:
                continue
            cell, _, connections = instances[index]
            nets = [net for pin, nets in connections.items() if pin in library[cell]["outputs"]
                    for net in nets]
            children = [sink for net in nets for sink in sinks_of.get(net, ()) if sink not in endpoint]
            if not expanded:
                stack.append((index, True))
                stack.extend((child, False) for child in children if child not in owners)
                continue
            found = set()
            for net in nets:
                if net in outputs:
                    found.add("(ports)")
                for sink in sinks_of.get(net, ()):
                    if sink in endpoint:
                        found.add(endpoint[sink])
                    elif sink in owners:
                        found |= owners[sink]
                    else:
                        fail(f"combinational loop through {instances[sink][1]}")
            owners[index] = frozenset(found) if found else frozenset(["(none)"])
    return endpoint, owners


def tally(path, library, depth, within, fold, by_register):
    instances, outputs = read_netlist(path, library)
    endpoint, owners = owners_of_logic(instances, library, outputs, by_register)
    areas = defaultdict(lambda: defaultdict(float))
    macros = defaultdict(lambda: [0, 0.0])
    made_up = 0
    for index, (cell, name, _) in enumerate(instances):
        info = library[cell]
        if info["macro"]:
            macros[cell][0] += 1
            macros[cell][1] += info["area"]
            continue
        vt = vt_of(cell)
        if vt is None:
            fail(f"{path}: no threshold voltage in the name of {cell}")
        if index in endpoint:
            kind = "flops"
            places = [endpoint[index]]
            made_up += "." not in name
        else:
            kind = "logic"
            places = list(owners[index])
        share = info["area"] / len(places)
        for place in places:
            if within and place != within and not place.startswith((within + ".", within + "[")):
                continue
            areas[truncate(place, depth, fold)][(kind, vt)] += share
    return areas, macros, made_up, len(instances)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


COLUMNS = [(kind, vt) for kind in ("logic", "flops") for vt in VTS]


def area_table(areas):
    rows = []
    totals = defaultdict(float)
    for unit in sorted(areas, key=lambda unit: -sum(areas[unit].values())):
        values = areas[unit]
        rows.append([unit] + [f"{values[column]:.1f}" for column in COLUMNS] +
                    [f"{sum(values.values()):.1f}"])
        for column in COLUMNS:
            totals[column] += values[column]
    rows.append(["total"] + [f"{totals[column]:.1f}" for column in COLUMNS] +
                [f"{sum(totals.values()):.1f}"])
    header = ["Unit"] + [f"{kind} {vt}" for kind, vt in COLUMNS] + ["Total"]
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Cell area by unit and threshold voltage")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy to keep")
    parser.add_argument("--within", default="", help="only the cells counted in this unit")
    parser.add_argument("--fold", action="store_true", help="sum over the indices of generate loops")
    parser.add_argument("--by-register", action="store_true",
                        help="end each path with the register's name, so that depth can reach it")
    parser.add_argument("--libs", nargs="+", help="Liberty files (default: the kit's SS cells and SRAMs)")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    arguments = parser.parse_args()
    if len(arguments.netlists) > 2:
        fail("give one netlist, or two to compare")
    for path in arguments.netlists:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    library = read_liberty(arguments.libs or default_libs())
    results = [tally(path, library, arguments.depth, arguments.within, arguments.fold,
                     arguments.by_register)
               for path in arguments.netlists]

    scope_note = f" within {arguments.within}" if arguments.within else ""
    for path, (areas, macros, made_up, count) in zip(arguments.netlists, results):
        print(f"{path}: {count} instances, cell area in um2 by unit{scope_note} (depth {arguments.depth})\n")
        print(area_table(areas))
        if macros and not arguments.within:
            print("\nMacros, apart: " + ", ".join(f"{count} {cell} ({area:.1f} um2)"
                                                  for cell, (count, area) in sorted(macros.items())))
        if made_up:
            print(f"\n{made_up} registers lie at the top level of the netlist, outside every unit")
        print()

    if len(results) == 2:
        before, after = results[0][0], results[1][0]
        rows = []
        units = set(before) | set(after)
        for unit in sorted(units, key=lambda unit: -(sum(after[unit].values()) - sum(before[unit].values()))):
            old = sum(before[unit].values())
            new = sum(after[unit].values())
            changes = [after[unit][column] - before[unit][column] for column in COLUMNS]
            rows.append([unit, f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"] +
                        [f"{change:+.1f}" for change in changes])
        old = sum(sum(values.values()) for values in before.values())
        new = sum(sum(values.values()) for values in after.values())
        changes = [sum(after[unit][column] for unit in units) - sum(before[unit][column] for unit in units)
                   for column in COLUMNS]
        rows.append(["total", f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"] +
                    [f"{change:+.1f}" for change in changes])
        header = ["Unit", "Before", "After", "Change"] + [f"{kind} {vt}" for kind, vt in COLUMNS]
        print(f"Change{scope_note}, um2\n")
        print(table(header, rows))


main()
