#!/usr/bin/env python3
"""SLVT and hold-buffer shares of each level's final layout, and the static drop of both levels added up."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# Targets of the specification: SLVT at most 25% of cells, hold buffers under 10% of cell area,
# and a static drop of at most 2.5% on each rail through both levels
LIMITS = {"slvt_pct": ("at most", 25.0), "hold_buffer_area_pct": ("under", 10.0), "ir_drop_pct": ("at most", 2.5)}
LEVELS = ("fde_beam", "fde_adapt", "fde_top")
PARTITIONS = ("fde_beam", "fde_adapt")
TOP = "fde_top"
RAILS = ("VDD", "VSS")
SUPPLY_V = 0.7

# The sign-off report gives a rail's drop as "0.52071 % (at most 0.75), 3.65 mV at ..."
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV")

# The report's percentage has five digits, its voltage file six decimals of a volt
AGREEMENT_PCT = 0.002


class Unjudged(Exception):
    pass


def passes(rule, value, limit):
    return value <= limit if rule == "at most" else value < limit


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: not understood: {line!r}")
        figures[words[0]] = float(words[1])
    return figures


# Worst drop of a rail in mV from the voltage at every node: below the supply on a power
# rail, above 0 V on a ground rail
def worst_drop_mv(path, rail):
    try:
        with path.open(newline="") as file:
            rows = csv.DictReader(file)
            if rows.fieldnames is None or "Voltage" not in rows.fieldnames:
                raise Unjudged(f"{path} has no Voltage column")
            volts = [float(row["Voltage"]) for row in rows]
    except OSError as error:
        raise Unjudged(str(error)) from error
    except (ValueError, TypeError) as error:
        raise Unjudged(f"{path}: {error}") from error
    if not volts:
        raise Unjudged(f"{path} holds no nodes")
    if rail == "VSS":
        return 1e3 * max(volts)
    return 1e3 * (SUPPLY_V - min(volts))


# Each rail's worst drop of one level's sign-off run, in mV, checked against the run's report
def level_drops(run_dir, level):
    report_path = run_dir / "report.json"
    try:
        report = json.loads(report_path.read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unjudged(f"no drop figures in {report_path}: {error!r}") from error
    # A speed grade's run of the level (fde_beam_1g1) stands for it, and so does an ECO's
    # configuration of either, named after it (fde_top_1g1-eco-2.2.1)
    name = (report.get("name") or "").split("-")[0]
    if name != level and not name.startswith(f"{level}_"):
        raise Unjudged(f"{report_path} is the run of {report.get('name')!r}")
    texts = {item.get("name"): item.get("text", "") for item in items if isinstance(item, dict)}

    drops = {}
    for rail in RAILS:
        text = texts.get(f"drop/{rail}")
        if text is None:
            raise Unjudged(f"{report_path} has no drop/{rail}")
        match = DROP_TEXT.match(text)
        if not match:
            raise Unjudged(f"{report_path} drop/{rail} not understood: {text!r}")
        reported_pct = float(match.group(1))
        millivolts = worst_drop_mv(run_dir / "ir" / f"{rail}.voltage.csv", rail)
        percent = 100.0 * millivolts / (1e3 * SUPPLY_V)
        if abs(percent - reported_pct) > AGREEMENT_PCT:
            raise Unjudged(f"{rail}: the voltage file gives {percent:.4f}%, the report {reported_pct}%")
        drops[rail] = millivolts
    return drops, name


# The limits of the configuration that the run was made with
def level_limit(config_dir, name):
    path = config_dir / f"{name}.limits.toml"
    try:
        return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unjudged(f"no ir_drop_pct in {path}: {error!r}") from error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build", type=Path)
    parser.add_argument("--signoff", type=Path, help="the sign-off runs, one folder a level (BUILD/signoff)")
    parser.add_argument("--config", type=Path, default=Path("signoff"), help="the levels' limits files")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help="another value for one of " + ", ".join(LIMITS))
    args = parser.parse_args()
    runs = args.signoff or args.build / "signoff"

    limits = dict(LIMITS)
    for text in args.limit:
        name, _, value = text.partition("=")
        if name not in limits:
            parser.error(f"no limit {name}")
        limits[name] = (limits[name][0], float(value))

    failures = 0
    for level in LEVELS:
        path = args.build / level / "reports" / "final.summary"
        try:
            figures = read_summary(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: cannot be judged: {error}")
            failures += 1
            continue
        for name in ("slvt_pct", "hold_buffer_area_pct"):
            rule, limit = limits[name]
            if name not in figures:
                print(f"FAIL {level} {name}: missing from {path}")
                failures += 1
                continue
            value = figures[name]
            passed = passes(rule, value, limit)
            print(f"{'pass' if passed else 'FAIL'} {level} {name}: {value:.2f} ({rule} {limit:g})")
            failures += not passed

    # Static drop of each level's own run, then the top's added to the worst partition's,
    # rail by rail, since a partition's supply enters through the top's grid
    drops = {}
    level_limits = {}
    for level in LEVELS:
        try:
            drops[level], name = level_drops(runs / level, level)
            level_limits[level] = level_limit(args.config, name)
        except (Unjudged, ValueError) as error:
            print(f"FAIL {level} ir: cannot be judged: {error}")
            failures += 1
            continue
        for rail in RAILS:
            millivolts = drops[level][rail]
            print(f"ir {level} {rail}: {millivolts:.3f} mV, {100.0 * millivolts / (1e3 * SUPPLY_V):.3f}%"
                  f" of {SUPPLY_V:g} V (level limit {level_limits[level]:g}%)")

    rule, limit = limits["ir_drop_pct"]
    if all(level in drops for level in LEVELS):
        for rail in RAILS:
            worst = max(PARTITIONS, key=lambda level: drops[level][rail])
            top_pct = 100.0 * drops[TOP][rail] / (1e3 * SUPPLY_V)
            partition_pct = 100.0 * drops[worst][rail] / (1e3 * SUPPLY_V)
            total = top_pct + partition_pct
            passed = passes(rule, total, limit)
            print(f"{'pass' if passed else 'FAIL'} ir_drop_pct {rail}: top {top_pct:.3f}% + {worst}"
                  f" {partition_pct:.3f}% = {total:.3f}% ({rule} {limit:g})")
            failures += not passed

        # The levels' own limits must share out the block's budget
        worst = max(PARTITIONS, key=lambda level: level_limits[level])
        total = round(level_limits[TOP] + level_limits[worst], 6)
        passed = passes(rule, total, limit)
        print(f"{'pass' if passed else 'FAIL'} ir_drop_pct limits: top {level_limits[TOP]:g}% + {worst}"
              f" {level_limits[worst]:g}% = {total:g}% ({rule} {limit:g})")
        failures += not passed
    else:
        print("FAIL ir_drop_pct: not every level has its figures")
        failures += 1

    print(f"level limits: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
