#!/usr/bin/env python3
"""Power tables of sign-off runs: python3 checks/power_table.py SIGNOFF_DIR..

Each SIGNOFF_DIR is one configuration's sign-off folder (report.json and
power/instances.tsv). A top's hardened partitions are matched to the folders
given with the same grade suffix (fde_top_1g1 takes fde_beam_1g1).
"""
import csv
import json
import os
import re
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
SRAMS = ["fakeram7_64x28", "fakeram7_128x64", "fakeram7_256x34", "fakeram_256x128", "fakeram_256x64"]
PARTITIONS = ["fde_beam", "fde_adapt"]


def fail(message):
    sys.exit(f"power_table: {message}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def read_run(folder):
    report_file = os.path.join(folder, "report.json")
    instances_file = os.path.join(folder, "power", "instances.tsv")
    for path in (report_file, instances_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    with open(report_file) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{report_file} has no figure {name}")
        values[name] = float(value)
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{report_file}: the power check did not pass ({power.get('status')})")

    # Instances in watts; a hardened partition is listed with no power of its own
    cells = {}
    with open(instances_file) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in (reader.fieldnames or []):
                fail(f"{instances_file} has no column {column}")
        for row in reader:
            try:
                total = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                fail(f"{instances_file}: unreadable power for {row['instance']}")
            cells.setdefault(row["cell"], []).append((row["instance"], total))
    if not cells:
        fail(f"{instances_file} lists no instance")

    name = os.path.basename(os.path.normpath(folder))
    return {"name": name, "top": report.get("top"), "grade": name[len(report.get("top", "")):],
            "figures": values, "cells": cells, "notes": power.get("notes", []),
            "own_mw": sum(total for entries in cells.values() for _, total in entries)}


def main():
    if len(sys.argv) < 2:
        fail("usage: power_table.py SIGNOFF_DIR..")
    runs = [read_run(folder) for folder in sys.argv[1:]]
    by_name = {run["name"]: run for run in runs}

    # Everything is read and checked before anything is printed
    out = []
    emit = out.append
    emit("Power at TT on the workload (mW)\n")
    header = ["Run"] + [name.removesuffix("_mw").removesuffix("_power") for name in FIGURES]
    emit(table(header, [[run["name"]] + [f"{run['figures'][name]:.2f}" for name in FIGURES]
                         for run in runs]))

    emit("\nSRAMs by macro, from power/instances.tsv\n")
    rows = []
    for run in runs:
        for macro in SRAMS:
            entries = run["cells"].get(macro, [])
            if entries:
                total = sum(power for _, power in entries)
                rows.append([run["name"], macro, len(entries), f"{total:.3f}",
                             f"{total / len(entries):.4f}"])
        if not any(macro in run["cells"] for macro in SRAMS):
            fail(f"{run['name']}: no SRAM in power/instances.tsv")
    emit(table(["Run", "Macro", "Count", "Total mW", "mW each"], rows))

    # A top counts each hardened partition with the power of that partition's own run
    tops = [run for run in runs if not run["top"] in PARTITIONS]
    for top in tops:
        emit(f"\n{top['name']}: the top's own cells and its partitions (mW)\n")
        rows = [["own instances (instances.tsv)", 1, f"{top['own_mw']:.3f}", f"{top['own_mw']:.3f}"]]
        total = top["own_mw"]
        srams = sum(power for macro in SRAMS for _, power in top["cells"].get(macro, []))
        sram_count = sum(len(top["cells"].get(macro, [])) for macro in SRAMS)
        for partition in PARTITIONS:
            entries = top["cells"].get(partition, [])
            if not entries:
                continue
            listed = sum(power for _, power in entries)
            if listed != 0.0:
                fail(f"{top['name']}: instances.tsv gives {partition} {listed} mW, expected none")
            source = by_name.get(partition + top["grade"])
            if source is None:
                fail(f"{top['name']}: the folder of {partition}{top['grade']} was not given")
            each = source["figures"]["power_mw"]
            noted = [note for note in top["notes"] if re.search(rf"each {partition} counts with", note)]
            if not noted or f"{each:.2f} mW" not in noted[0]:
                fail(f"{top['name']}: its notes do not count {partition} with {each:.2f} mW")
            rows.append([f"{partition} ({source['name']} power_mw)", len(entries), f"{each:.3f}",
                         f"{each * len(entries):.3f}"])
            total += each * len(entries)
            srams += len(entries) * sum(power for macro in SRAMS
                                        for _, power in source["cells"].get(macro, []))
            sram_count += len(entries) * sum(len(source["cells"].get(macro, [])) for macro in SRAMS)
        rows.append(["sum", "", "", f"{total:.3f}"])
        rows.append(["report power_mw", "", "", f"{top['figures']['power_mw']:.3f}"])
        emit(table(["Part", "Count", "mW each", "mW"], rows))
        if abs(total - top["figures"]["power_mw"]) > 0.01:
            fail(f"{top['name']}: the parts sum to {total:.3f} mW, the report gives "
                 f"{top['figures']['power_mw']:.3f} mW")
        emit(f"\n{top['name']}: {sram_count} SRAMs draw {srams:.2f} mW, "
              f"{100 * srams / total:.1f}% of the block; the rest draws {total - srams:.2f} mW")

    sys.stdout.write("\n".join(out) + "\n")


main()
