#!/usr/bin/env python3
"""Power-bearing typical view of a hardened partition at one speed grade.

python3 flow/power_views.py --timing TYPICAL_LIB --run SIGNOFF_DIR --config CONFIG_TOML --out LIB [--product TEXT]
"""
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

PERIOD_TEXT = re.compile(r"the workload (.+) runs (\w+) at ([\d.]+) ns, and the mode (\w+) signs it off at ([\d.]+) ns"
                         r"(?:; .*)?")
UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def fail(message):
    sys.exit(f"power_views: {message}")


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


# Liberty unit such as "1pW" or "1mA" as a factor to the SI unit
def unit(text, name, suffix):
    match = re.search(rf"^\s*{name}\s*:\s*\"?(\d+(?:\.\d+)?)([fpnum]?){suffix}\"?\s*;", text, re.MULTILINE | re.IGNORECASE)
    if not match:
        fail(f"the timing view states no {name}")
    return float(match.group(1)) * UNIT_SCALE[match.group(2)]


# Sum of internal, switching and leakage power over the run's instances, in watts, and how many
# instances of each cell it holds
def instance_power(path):
    sums = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
    cells = {}
    try:
        with open(path) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            missing = [name for name in ["instance", "cell", *sums] if name not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path} has no column {', '.join(missing)}")
            for number, row in enumerate(reader, 2):
                try:
                    values = {name: float(row[name]) for name in sums}
                except (TypeError, ValueError):
                    fail(f"{path}:{number}: unreadable power for {row.get('instance')}")
                parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
                if not math.isclose(parts, values["total_w"], rel_tol=1e-6, abs_tol=1e-15):
                    fail(f"{path}:{number}: the parts of {row['instance']} do not add up to its total")
                for name in sums:
                    sums[name] += values[name]
                cells[row["cell"]] = cells.get(row["cell"], 0) + 1
    except OSError as error:
        fail(f"{path}: {error}")
    if not cells:
        fail(f"{path} lists no instance")
    return sums, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, type=Path)
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--product")
    args = parser.parse_args()

    # Sign-off's run at the grade
    report_path = args.run / "report.json"
    report = read_json(report_path)
    figures = report.get("figures", {})
    power_check = report.get("checks", {}).get("power", {})
    if power_check.get("status") != "pass":
        fail(f"{report_path}: the power check did not pass ({power_check.get('status')})")
    sums, cells = instance_power(args.run / "power" / "instances.tsv")

    # The run's Liberty power is its instances' sum. Its power_mw adds the configuration's SRAM
    # estimates for the drop analysis, and those must make up the whole difference, because
    # none of them may reach the view.
    config = read_toml(args.config)
    estimates = config.get("power", {}).get("macro_mw", {})
    added_mw = sum(milliwatts * cells.get(macro, 0) for macro, milliwatts in estimates.items())
    liberty_mw = sums["total_w"] * 1e3
    for name, key in (("power_mw", None), ("internal_power_mw", "internal_w"), ("switching_power_mw", "switching_w"),
                      ("leakage_power_mw", "leakage_w")):
        figure = figures.get(name)
        if not isinstance(figure, (int, float)):
            fail(f"{report_path} has no figure {name}")
        expected = liberty_mw + added_mw if key is None else sums[key] * 1e3
        if abs(figure - expected) > 0.01:
            fail(f"{report_path}: {name} is {figure:.3f} mW, the instances and estimates give {expected:.3f} mW")

    # Period of the sample clock in the workload run, which must be the grade's
    periods = {}
    for item in power_check.get("items", []):
        name = item.get("name", "")
        if name.startswith("period/"):
            match = PERIOD_TEXT.fullmatch(item.get("text", ""))
            if not match:
                fail(f"{report_path}: cannot read power item {name}")
            periods[match.group(2)] = (float(match.group(3)), float(match.group(5)))
    if "clk" not in periods:
        fail(f"{report_path}: no power item period/clk")
    # The energy of a cycle is the run's power times the period it ran at. The simulator rounds
    # 0.909 ns to 0.91 ns, so a view at that grade gives 0.1% more than its run at 0.909 ns.
    run_ns, signed_ns = periods["clk"]
    if abs(run_ns - signed_ns) > 0.01 * signed_ns:
        fail(f"{report_path}: the workload ran clk at {run_ns} ns, sign-off times it at {signed_ns} ns")

    # Timing view of the partition at the grade. A hand-off view's product line moves up, to open
    # the power view too.
    try:
        text = args.timing.read_text()
    except OSError as error:
        fail(f"{args.timing}: {error}")
    product = f"/* {args.product} */\n" if args.product else ""
    if product and text.startswith(product):
        text = text[len(product):]
    cell_match = re.search(r"^([ \t]*)cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[ \t]*\n", text, re.MULTILINE)
    if not cell_match or len(re.findall(r"^\s*cell\s*\(", text, re.MULTILINE)) != 1:
        fail(f"{args.timing}: expected exactly one cell")
    if re.search(r"cell_leakage_power|leakage_power\s*\(|internal_power\s*\(", text):
        fail(f"{args.timing}: already carries power")
    clock_pins = re.findall(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*\n\s*direction\s*:\s*input\s*;\s*\n\s*clock\s*:\s*true\s*;",
                            text, re.MULTILINE)
    if len(clock_pins) != 1:
        fail(f"{args.timing}: expected one clock pin, found {len(clock_pins)}")
    clock_pin = clock_pins[0]

    # Leakage as the cell's, and the rest (internal power of every cell and SRAM, and switching
    # of every net inside the partition) as energy per rising edge of the clock pin
    leakage_unit = unit(text, "leakage_power_unit", "W")
    energy_unit = unit(text, "voltage_unit", "V") * unit(text, "current_unit", "A") * unit(text, "time_unit", "s")
    leakage = sums["leakage_w"] / leakage_unit
    dynamic_w = sums["internal_w"] + sums["switching_w"]
    energy = dynamic_w * run_ns * 1e-9 / energy_unit

    indent = cell_match.group(1) + "  "
    leakage_lines = (f"{indent}/* leakage of the workload run, {sums['leakage_w'] * 1e3:.4f} mW */\n"
                     f"{indent}cell_leakage_power : {leakage:.1f};\n")
    pin_pattern = re.compile(rf"^([ \t]*)pin\s*\(\s*\"?{re.escape(clock_pin)}\"?\s*\)\s*\{{\s*\n", re.MULTILINE)
    pin_match = pin_pattern.search(text)
    pin_indent = pin_match.group(1) + "  "
    energy_lines = "\n".join([
        f"{pin_indent}/* internal and switching power of the workload run, {dynamic_w * 1e3:.4f} mW with the clock at",
        f"{pin_indent}   {run_ns:g} ns, as energy per cycle on the rising edge */",
        f"{pin_indent}internal_power() {{",
        f"{pin_indent}  rise_power(scalar) {{",
        f"{pin_indent}    values(\"{energy:.1f}\");",
        f"{pin_indent}  }}",
        f"{pin_indent}  fall_power(scalar) {{",
        f"{pin_indent}    values(\"0\");",
        f"{pin_indent}  }}",
        f"{pin_indent}}}",
        ""])

    text = text[:pin_match.end()] + energy_lines + text[pin_match.end():]
    text = text[:cell_match.end()] + leakage_lines + text[cell_match.end():]
    header = (f"/* Generated by flow/power_views.py from {args.timing}, {args.run / 'power' / 'instances.tsv'} "
              f"and {args.config}; do not edit. Typical corner only. Power of the workload run without the "
              f"{added_mw:.2f} mW of SRAM estimates that sign-off adds for its drop analysis. */\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(product + header + text)
    print(f"{args.out}: {cell_match.group(2)} leakage {sums['leakage_w'] * 1e3:.3f} mW, {energy * energy_unit * 1e12:.3f} pJ "
          f"a cycle on {clock_pin} ({dynamic_w * 1e3:.3f} mW at {run_ns:g} ns), {added_mw:.2f} mW of estimates left out")


main()
