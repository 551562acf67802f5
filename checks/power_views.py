#!/usr/bin/env python3
"""Top's power on the partitions' power views against the block's Liberty power.

python3 checks/power_views.py ANALYSIS_DIR TOP_RUN PARTITION_RUN.. [--tolerance PCT]
"""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COUNTED_NOTE = re.compile(r"each (\w+) counts with the ([-\d.]+) mW of its own run")


def fail(message):
    print(f"FAIL power-views: {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(header), rule] + [line(row) for row in rows])


# One sign-off run: its report, its instances' Liberty power in mW, its instance count by cell,
# and the SRAM estimates that its configuration adds
def read_run(folder):
    folder = Path(folder)
    report = read_json(folder / "report.json")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{folder / 'report.json'}: the power check did not pass ({power.get('status')})")
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        fail(f"{folder / 'report.json'} has no figure power_mw")

    tsv = folder / "power" / "instances.tsv"
    liberty_mw = 0.0
    cells = {}
    try:
        with open(tsv) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if not {"instance", "cell", "total_w"} <= set(reader.fieldnames or []):
                fail(f"{tsv}: not an instance table")
            for number, row in enumerate(reader, 2):
                try:
                    liberty_mw += float(row["total_w"]) * 1e3
                except (TypeError, ValueError):
                    fail(f"{tsv}:{number}: unreadable power for {row.get('instance')}")
                cells[row["cell"]] = cells.get(row["cell"], 0) + 1
    except OSError as error:
        fail(f"{tsv}: {error}")
    if not cells:
        fail(f"{tsv} lists no instance")

    config = ROOT / "signoff" / f"{folder.name}.toml"
    try:
        with open(config, "rb") as stream:
            estimates = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    except (OSError, ValueError) as error:
        fail(f"{config}: {error}")
    added_mw = sum(milliwatts * cells.get(macro, 0) for macro, milliwatts in estimates.items())
    return {"name": folder.name, "top": report.get("top"), "power_mw": float(power_mw), "liberty_mw": liberty_mw,
            "added_mw": added_mw, "cells": cells, "notes": " ".join(power.get("notes", []))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("analysis", type=Path)
    parser.add_argument("top_run")
    parser.add_argument("partition_runs", nargs="+")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent")
    args = parser.parse_args()

    # Sign-off's composition of the top: its own instances, its SRAM estimates, and each
    # partition instance at its own run's power_mw, estimates included
    top = read_run(args.top_run)
    partitions = {}
    for folder in args.partition_runs:
        run = read_run(folder)
        partitions[run["top"]] = run
    counted = dict(COUNTED_NOTE.findall(top["notes"]))
    composed = top["liberty_mw"] + top["added_mw"]
    block_mw = top["liberty_mw"]
    for name, run in partitions.items():
        count = top["cells"].get(name, 0)
        if count == 0:
            fail(f"{top['name']} holds no {name}")
        if name not in counted or abs(float(counted[name]) - run["power_mw"]) > 0.006:
            fail(f"{top['name']} does not count {name} with the {run['power_mw']:.2f} mW of {run['name']}")
        composed += count * run["power_mw"]
        block_mw += count * run["liberty_mw"]
    missing = [name for name in counted if name not in partitions]
    if missing:
        fail(f"no run given for {', '.join(missing)}")
    if abs(composed - top["power_mw"]) > 0.05:
        fail(f"{top['name']}: its parts make {composed:.3f} mW, its report gives {top['power_mw']:.3f} mW")

    # The analysis with the power views
    summary = args.analysis / "summary.txt"
    try:
        lines = summary.read_text().splitlines()
    except OSError as error:
        fail(f"{summary}: {error}")
    counts = {}
    instances = {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("pins", "annotated"):
            counts[words[0]] = int(words[1])
        elif len(words) == 3 and words[0] == "instance":
            instances[words[1]] = words[2]
        else:
            fail(f"{summary}: cannot read {line!r}")
    if set(counts) != {"pins", "annotated"} or counts["pins"] == 0:
        fail(f"{summary}: no pin counts")
    share = 100.0 * counts["annotated"] / counts["pins"]
    if share < 95.0:
        fail(f"activity on {counts['annotated']} of {counts['pins']} pins ({share:.1f}%), at least 95% needed")

    design = read_json(args.analysis / "design.json")
    try:
        total_mw = float(design["Total"]["total"]) * 1e3
        macro_mw = float(design["Macro"]["total"]) * 1e3
    except (KeyError, TypeError, ValueError):
        fail(f"{args.analysis / 'design.json'}: no total")
    listed = read_json(args.analysis / "partitions.json")
    analysed = {}
    try:
        for entry in listed:
            analysed[entry["name"]] = float(entry["total"]) * 1e3
    except (KeyError, TypeError, ValueError):
        fail(f"{args.analysis / 'partitions.json'}: cannot read an instance")
    if set(analysed) != set(instances):
        fail(f"{args.analysis}: partition instances differ between the summary and the power report")

    # Each partition instance against its own run, then the block
    rows = []
    for instance, cell in sorted(instances.items()):
        if cell not in partitions:
            fail(f"no run given for {cell} ({instance})")
        expected = partitions[cell]["liberty_mw"]
        rows.append([instance, cell, f"{analysed[instance]:.3f}", f"{expected:.3f}",
                     f"{100.0 * (analysed[instance] - expected) / expected:+.2f}"])
    own_mw = total_mw - sum(analysed.values())
    rows.append(["own cells", top["name"], f"{own_mw:.3f}", f"{top['liberty_mw']:.3f}",
                 f"{100.0 * (own_mw - top['liberty_mw']) / top['liberty_mw']:+.2f}"])
    difference = 100.0 * (total_mw - block_mw) / block_mw
    rows.append(["block", "", f"{total_mw:.3f}", f"{block_mw:.3f}", f"{difference:+.2f}"])
    print(f"Power at TT with the power views ({args.analysis}) against the Liberty power of sign-off's runs")
    print(table(["Instance", "Cell", "Analysis mW", "Sign-off mW", "Difference %"], rows))
    print(f"{top['name']}: sign-off's power_mw {top['power_mw']:.2f} mW less "
          f"{top['power_mw'] - block_mw:.2f} mW of SRAM estimates is {block_mw:.2f} mW; "
          f"activity on {counts['annotated']} of {counts['pins']} pins; macros {macro_mw:.2f} mW of the analysis")
    if abs(difference) > args.tolerance:
        fail(f"the analysis gives {total_mw:.2f} mW, {difference:+.2f}% from the block's {block_mw:.2f} mW "
             f"(at most {args.tolerance:g}%)")
    print(f"power-views: pass, {total_mw:.2f} mW against {block_mw:.2f} mW ({difference:+.2f}%)")


main()
