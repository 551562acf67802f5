#!/usr/bin/env python3
"""Group the setup endpoints that flow/endpoint_classes.tcl lists into classes by unit and path."""

import argparse
import collections
import pathlib
import re
import sys

REPO = pathlib.Path(__file__).resolve().parent.parent
TOP = "fde_top"

# Stage names of the registers that the lists meet most, by module
STAGES = {
    "fde_cmul": {
        "shifted_re": "rounded sums",
        "shifted_im": "rounded sums",
        "result": "saturated result",
        "product": "output register",
    },
    "fde_xform": {
        "operand": "multiplier operands",
        "coefficient": "multiplier coefficients",
        "lane": "lane registers",
        "token": "token pipeline",
    },
    "fde_err_energy": {
        "operand": "squarer operand",
        "square": "square",
        "sum": "window sum",
        "energy": "energy registers",
    },
}

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def instances_by_module(rtl_dir):
    """Map each module to {instance name: module} from its instantiations."""
    pattern = re.compile(r"^\s*(fde_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
    children = {}
    for source in sorted(rtl_dir.glob("*.sv")):
        text = source.read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if module:
            children[module.group(1)] = {name: kind for kind, name in pattern.findall(text)}
    return children


class Unit:
    """Where a path starts or ends: level, module, instance path and stage."""

    def __init__(self, children, pin, master, is_end):
        self.level = TOP
        self.partition = ""
        self.module = TOP
        if "/" not in pin:
            self.path = pin.split("[")[0]
            self.stage = "port " + self.path
            return
        cell = pin.rsplit("/", 1)[0]
        if "/" in cell:
            self.partition, cell = cell.split("/", 1)
            self.module = children[TOP].get(self.partition, "?")
            self.level = self.module
        name = re.sub(r"\$.*$", "", cell)
        steps = name.split(".")
        scope = []
        for step in steps[:-1]:
            scope.append(re.sub(r"\[\d+\]", "[*]", step))
            if step in children.get(self.module, {}):
                self.module = children[self.module][step]
        register = re.sub(r"(\[\d+\])+$", "", steps[-1])
        self.path = ".".join(scope + [register])
        if "fakeram" in master:
            self.stage = "SRAM inputs" if is_end else "SRAM read"
        else:
            self.stage = STAGES.get(self.module, {}).get(register, register)

    def label(self):
        return f"{self.module} {self.stage}"


def read_list(path):
    """Rows of one list: slack, endpoint, startpoint, levels, delays and cells."""
    rows = {}
    header = ""
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                header = header or line[1:].strip()
                continue
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 11:
                sys.exit(f"{path}: cannot read line: {line.strip()}")
            cells = [cell.rsplit(":", 1) for cell in fields[10].split(",")]
            rows[fields[1]] = {
                "slack": float(fields[0]),
                "end": fields[1],
                "start": fields[2],
                "levels": int(fields[3]),
                "data": float(fields[4]),
                "wire": float(fields[5]),
                "launch": float(fields[6]),
                "capture": float(fields[7]),
                "crpr": float(fields[8]),
                "setup": float(fields[9]),
                "cells": [(master, float(delay)) for master, delay in cells],
            }
    return header, rows


def vt_of(master):
    return VT_NAMES.get(master.rsplit("_", 1)[-1], "macro")


def path_notes(row):
    """Vt share of the logic delay, the masters with the most delay, and the clock skew."""
    logic = row["cells"][1:-1]
    start_master, start_delay = row["cells"][0]
    end_master = row["cells"][-1][0]
    share = collections.Counter()
    by_master = collections.Counter()
    for master, delay in logic:
        share[vt_of(master)] += delay
        by_master[re.sub(r"_(R|L|SL)$", "", master)] += delay
    total = sum(share.values()) or 1.0
    vt_mix = " ".join(f"{vt} {100 * share[vt] / total:.0f}%" for vt in ("RVT", "LVT", "SLVT") if share[vt])
    heaviest = ", ".join(f"{master} {delay:.0f}" for master, delay in by_master.most_common(3))
    skew = row["capture"] + row["crpr"] - row["launch"]
    return {
        "launch_cell": f"{start_master} ({start_delay:.0f} ps to output)",
        "capture_cell": end_master,
        "vt_mix": vt_mix,
        "heaviest": heaviest,
        "skew": skew,
    }


def adder_split(row):
    """Data path delay before, through and after the adder cells (FA, HA, MAJ) of a path."""
    logic = row["cells"][1:-1]
    adders = [index for index, (master, delay) in enumerate(logic) if re.match(r"(FA|HA|MAJ)", master)]
    if not adders:
        return None
    first, last = adders[0], adders[-1]
    return (sum(delay for master, delay in logic[:first]),
            sum(delay for master, delay in logic[first:last + 1]),
            sum(delay for master, delay in logic[last + 1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="endpoint list at 1.0 ns (GRADE=1g0)")
    parser.add_argument("other", nargs="?", help="endpoint list at 0.909 ns (GRADE=1g1)")
    parser.add_argument("--rtl", default=REPO / "rtl", type=pathlib.Path)
    parser.add_argument("--endpoints", help="write the joined endpoint list, with each endpoint's class, here")
    parser.add_argument("--source", help="the layouts' name for the joined list's first line (default: their folder)")
    parser.add_argument("--worst", type=int, default=50, help="classes of the worst N endpoints at 0.909 ns")
    args = parser.parse_args()

    children = instances_by_module(args.rtl)
    if TOP not in children:
        sys.exit(f"no module {TOP} in {args.rtl}")
    header, rows = read_list(args.list)
    other_header, other = read_list(args.other) if args.other else ("", {})
    if other:
        missing = len(set(rows) ^ set(other))
        if missing:
            print(f"warning: {missing} endpoints are in one list only", file=sys.stderr)

    # Classes by level, start unit and end unit, the four beams together
    classes = collections.defaultdict(list)
    for row in rows.values():
        start = Unit(children, row["start"], row["cells"][0][0], False)
        end = Unit(children, row["end"], row["cells"][-1][0], True)
        row["crosses"] = start.partition != end.partition
        row["fast"] = other[row["end"]]["slack"] if row["end"] in other else None
        row["registers"] = (start.path, end.path)
        classes[(end.level, start.label(), end.label())].append(row)

    ranked = sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1]))
    names = {}
    print(f"# {header}")
    if other_header:
        print(f"# {other_header}")
    print()
    print(f"{'class':5} {'level':9} {'ends':>5} {'fail':>5} {'1.0 ns':>7} {'0.909 ns':>8} {'levels':>6}  path")
    for number, (key, members) in enumerate(ranked, 1):
        level, start_label, end_label = key
        names[key] = f"C{number}"
        for row in members:
            row["class"] = f"C{number}"
        worst = min(members, key=lambda row: row["slack"])
        fast = [row["fast"] for row in members if row["fast"] is not None]
        fast_text = f"{min(fast):8.2f}" if fast else f"{'-':>8}"
        failing = f"{sum(slack < 0 for slack in fast):5d}" if fast else f"{'-':>5}"
        levels = sorted(row["levels"] for row in members)
        print(f"C{number:<4} {level:9} {len(members):5d} {failing} {worst['slack']:7.2f} {fast_text} "
              f"{levels[0]:>2}-{levels[-1]:<3}  {start_label} -> {end_label}")

    print()
    for key, members in ranked:
        worst = min(members, key=lambda row: row["slack"])
        starts = sorted({row["registers"][0] for row in members})
        ends = sorted({row["registers"][1] for row in members})
        notes = path_notes(worst)
        partitions = collections.Counter(row["end"].split("/")[0] for row in members if row["end"].count("/") > 1)
        spread = ""
        if partitions:
            counts = set(partitions.values())
            each = f" ({counts.pop()} each)" if len(counts) == 1 and len(partitions) > 1 else ""
            spread = f" over {', '.join(sorted(partitions))}{each}"
        plural = "" if len(members) == 1 else "s"
        print(f"{names[key]}: {key[1]} -> {key[2]}, {len(members)} endpoint{plural}{spread}")
        print(f"  registers   {' '.join(starts)} -> {' '.join(ends)}")
        print(f"  worst       {worst['slack']:.2f} ps: {worst['start']} -> {worst['end']}")
        print(f"  path        {worst['levels']} levels, {worst['data']:.1f} ps from the launch clock pin, "
              f"{worst['wire']:.1f} ps of it in wires, "
              f"{'across a partition boundary' if worst['crosses'] else 'inside one level'}")
        print(f"  cells       launch {notes['launch_cell']}, capture {notes['capture_cell']} "
              f"({worst['setup']:.1f} ps setup), "
              f"logic {notes['vt_mix']} of delay; most delay in {notes['heaviest']} ps")
        print(f"  clock       launch {worst['launch']:.1f} ps, capture {worst['capture']:.1f} ps, "
              f"reconvergence {worst['crpr']:.1f} ps, skew for the path {notes['skew']:+.1f} ps")
        print()

    if other:
        ordered = sorted((row for row in rows.values() if row["fast"] is not None), key=lambda row: row["fast"])
        worst = ordered[:args.worst]
        if worst:
            print(f"Worst {len(worst)} endpoints at 0.909 ns ({worst[0]['fast']:.2f} to {worst[-1]['fast']:.2f} ps):")
            for name, count in collections.Counter(row["class"] for row in worst).most_common():
                print(f"  {name}: {count}")
            levels = sorted(row["levels"] for row in worst)
            wires = sorted(row["wire"] for row in worst)
            launch = collections.Counter(vt_of(row["cells"][0][0]) for row in worst)
            capture = collections.Counter(vt_of(row["cells"][-1][0]) for row in worst)
            crossing = sum(row["crosses"] for row in worst)
            splits = [split for split in map(adder_split, worst) if split]
            if splits:
                mean = [sum(part) / len(splits) for part in zip(*splits)]
                launch_delay = sum(row["cells"][0][1] for row in worst) / len(worst)
                setup = sum(row["setup"] for row in worst) / len(worst)
                print(f"  mean delay: launch clock to output {launch_delay:.0f} ps, logic before the first adder cell "
                      f"{mean[0]:.0f} ps, through the adder cells {mean[1]:.0f} ps, after the last {mean[2]:.0f} ps, "
                      f"setup {setup:.0f} ps ({len(splits)} of {len(worst)} paths have adder cells)")
            print(f"  levels {levels[0]} to {levels[-1]} (median {levels[len(levels) // 2]}), wires {wires[0]:.1f} "
                  f"to {wires[-1]:.1f} ps, launch flops {dict(launch)}, capture flops {dict(capture)}, "
                  f"{crossing} across a partition boundary")

    if args.endpoints:
        layout = re.search(r"LAYOUT=(\S+)", header)
        source = args.source or (layout.group(1) if layout else "unknown layouts")
        lists = " and ".join(pathlib.Path(name).name for name in (args.list, args.other) if name)
        with open(args.endpoints, "w") as file:
            file.write(f"# flow/endpoint_classes.py on {lists}, written by flow/endpoint_classes.tcl from {source}\n")
            for line in (header, other_header):
                if line:
                    file.write(f"# {line}\n")
            file.write("# class slack_1g0_ps slack_1g1_ps endpoint startpoint levels data_ps wire_ps\n")
            for row in sorted(rows.values(), key=lambda row: (row["slack"], row["end"])):
                fast = f"{row['fast']:.2f}" if row["fast"] is not None else "-"
                file.write(f"{row['class']} {row['slack']:.2f} {fast} {row['end']} {row['start']} "
                           f"{row['levels']} {row['data']:.1f} {row['wire']:.1f}\n")


if __name__ == "__main__":
    main()
