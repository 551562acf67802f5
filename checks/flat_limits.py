#!/usr/bin/env python3
"""Flat timing and the sample clock tree against the specification's limits, with each level's own figures beside them."""

import argparse
import pathlib
import sys

SCENES = ["func_slow", "func_typical", "func_fast", "shift_slow", "shift_fast"]
LEVELS = ["fde_top", "fde_beam", "fde_adapt"]
PARTITIONS = {"fde_beam": ["u_beam0", "u_beam1", "u_beam2", "u_beam3"], "fde_adapt": ["u_adapt"]}

# Setup at SS, hold at SS and FF, in both modes; skew and insertion of the sample clock at SS and FF
LIMITS = {
    "setup_slack_ps_func_slow": (">=", 0.0),
    "setup_slack_ps_shift_slow": (">=", 0.0),
    "hold_slack_ps_func_slow": (">=", 0.0),
    "hold_slack_ps_func_fast": (">=", 0.0),
    "hold_slack_ps_shift_slow": (">=", 0.0),
    "hold_slack_ps_shift_fast": (">=", 0.0),
    "clock_skew_ps_slow": ("<=", 100.0),
    "clock_skew_ps_fast": ("<=", 100.0),
    "clock_insertion_ps_slow": ("<=", 595.0),
    "clock_insertion_ps_fast": ("<=", 595.0),
}

# Margins that the layout keeps above the specification's limits at both grades: setup at SS,
# which binds at 1.1 GHz, and hold at SS and FF in both modes
MARGINS = {
    "setup_slack_ps_func_slow": 10.0,
    "hold_slack_ps_func_slow": 5.0,
    "hold_slack_ps_func_fast": 5.0,
    "hold_slack_ps_shift_slow": 5.0,
    "hold_slack_ps_shift_fast": 5.0,
}

# Figures that the specification sets no limit for, reported for comparison with the hand-off
# views: timing at TT, and the fabric clock's tree. A missing one fails all the same.
REPORTED = [
    "setup_slack_ps_func_typical",
    "hold_slack_ps_func_typical",
    "hclk_skew_ps_slow",
    "hclk_skew_ps_fast",
    "hclk_insertion_ps_slow",
    "hclk_insertion_ps_fast",
]


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


# Worst slack by (boundary, scene, check, key); the key is the endpoint of a path into a
# partition and the startpoint of one out of it, both without the instance name
def read_ends(path):
    ends = {}
    for line in path.read_text().splitlines():
        boundary, scene, check, slack, start, end = line.split()
        instance, direction = boundary.rsplit("_", 1)
        pin = end if direction == "in" else start
        if instance != "port":
            pin = pin.split("/", 1)[1]
        key = (instance, direction, scene, check, pin)
        ends[key] = min(float(slack), ends.get(key, float("inf")))
    return ends


def cell(figures, name):
    return f"{figures[name]:9.2f}" if name in figures else f"{'-':>9}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help="another value for the limits whose names begin with NAME")
    parser.add_argument("--margin", action="append", default=[], metavar="NAME=VALUE",
                        help="another value for the margin of that name")
    args = parser.parse_args()

    margins = dict(MARGINS)
    for text in args.margin:
        name, value = text.split("=")
        if name not in margins:
            parser.error(f"no margin {name}")
        margins[name] = float(value)

    limits = dict(LIMITS)
    for text in args.limit:
        prefix, value = text.split("=")
        matched = [name for name in limits if name.startswith(prefix)]
        if not matched:
            parser.error(f"no limit begins with {prefix}")
        for name in matched:
            limits[name] = (limits[name][0], float(value))

    flat_file = args.folder / "flat.figures"
    if not flat_file.exists():
        print(f"FAIL flat timing: no figures in {flat_file}")
        return 1
    flat = read_figures(flat_file)
    alone = {level: read_figures(args.folder / f"{level}.figures")
             for level in LEVELS if (args.folder / f"{level}.figures").exists()}
    lines = []
    quiet = set()

    # Whole design, flat against each level alone
    lines.append("Worst slack (ps) by scene: flat, then each level alone")
    lines.append(f"{'scene':12} {'check':6} {'flat':>9} {'flat TNS':>9} {'failing':>8}"
                 + "".join(f" {level:>9}" for level in LEVELS))
    for scene in SCENES:
        for check in ("setup", "hold"):
            name = f"{check}_slack_ps_{scene}"
            row = f"{scene:12} {check:6} {cell(flat, name)} {cell(flat, f'{check}_tns_ps_{scene}')}"
            row += f" {flat.get(f'{check}_failing_endpoints_{scene}', float('nan')):8.0f}"
            row += "".join(f" {cell(alone.get(level, {}), name)}" for level in LEVELS)
            lines.append(row)

    # Each boundary: the flat path against the top's and the partition's own share
    quiet.update(range(len(lines), len(lines) + 3))
    lines.append("")
    lines.append("Worst path across each partition boundary (ps): flat, the top alone on the partition's"
                 " view, the partition alone under its port budgets")
    lines.append(f"{'boundary':12} {'scene':12} {'check':6} {'flat':>9} {'top':>9} {'partition':>9}")
    for scene in SCENES:
        for check in ("setup", "hold"):
            for master, instances in PARTITIONS.items():
                for instance in instances:
                    for direction in ("in", "out"):
                        name = f"{instance}_{direction}_{check}_ps_{scene}"
                        own = f"port_{direction}_{check}_ps_{scene}"
                        quiet.add(len(lines))
                        lines.append(f"{instance + '_' + direction:12} {scene:12} {check:6} {cell(flat, name)}"
                                     f" {cell(alone.get('fde_top', {}), name)}"
                                     f" {cell(alone.get(master, {}), own)}")

    # Port registers: where the partition alone is closest to a miss, and where flat is
    flat_ends_file = args.folder / "flat.boundary_ends"
    if flat_ends_file.exists():
        flat_ends = read_ends(flat_ends_file)
        misses = sorted((slack, key) for key, slack in flat_ends.items() if slack < 0)
        lines.append("")
        lines.append(f"Flat paths across a boundary that miss: {len(misses)}")
        for slack, (instance, direction, scene, check, pin) in misses:
            lines.append(f"  {instance}/{pin} {direction} {scene} {check} {slack:.2f} ps")
        for master, instances in PARTITIONS.items():
            own_file = args.folder / f"{master}.boundary_ends"
            if not own_file.exists():
                continue
            own_ends = read_ends(own_file)
            for scene in SCENES:
                for direction in ("in", "out"):
                    ranked = sorted((slack, key[4]) for key, slack in own_ends.items()
                                    if key[1] == direction and key[2] == scene and key[3] == "hold")
                    first = len(lines)
                    lines.append("")
                    lines.append(f"Hold at {master}'s {'input' if direction == 'in' else 'output'} port"
                                 f" registers, {scene}: five closest alone, then flat in each instance (ps)")
                    lines.append(f"{'register pin':48} {'alone':>8}" + "".join(f" {i:>8}" for i in instances))
                    for slack, pin in ranked[:5]:
                        row = f"{pin:48} {slack:8.2f}"
                        for instance in instances:
                            value = flat_ends.get((instance, direction, scene, "hold", pin))
                            row += f" {value:8.2f}" if value is not None else f" {'-':>8}"
                        lines.append(row)
                    # The console shows FF in func, where hold is closest; the file has every scene
                    if scene != "func_fast":
                        quiet.update(range(first, len(lines)))

    # Sample clock: the flat report's figures
    lines.append("")
    for corner in ("slow", "typical", "fast"):
        ports = " ".join(f"{instance} {flat[f'clock_port_{instance}_ps_{corner}']:.1f}"
                         for instances in PARTITIONS.values() for instance in instances
                         if f"clock_port_{instance}_ps_{corner}" in flat)
        lines.append(f"Sample clock at {corner}: skew {cell(flat, f'clock_skew_ps_{corner}').strip()} ps,"
                     f" insertion {cell(flat, f'clock_insertion_ps_{corner}').strip()} ps; partition clock ports {ports}")

    for corner in ("slow", "typical", "fast"):
        lines.append(f"Fabric clock at {corner}: skew {cell(flat, f'hclk_skew_ps_{corner}').strip()} ps,"
                     f" insertion {cell(flat, f'hclk_insertion_ps_{corner}').strip()} ps,"
                     f" {flat.get(f'hclk_sinks_{corner}', 0):.0f} flops")

    # Verdict
    lines.append("")
    passed = 0
    failed = 0
    for name in REPORTED:
        if name not in flat:
            lines.append(f"FAIL {name}: no figure")
            failed += 1
        else:
            lines.append(f"REPORTED {name}: {flat[name]:.2f} (no limit in the specification)")
    for name, (relation, limit) in limits.items():
        if name not in flat:
            lines.append(f"FAIL {name}: no figure")
            failed += 1
            continue
        value = flat[name]
        good = value >= limit if relation == ">=" else value <= limit
        lines.append(f"{'PASS' if good else 'FAIL'} {name}: {value:.2f} ({relation} {limit:g})")
        passed += good
        failed += not good
    for name, margin in margins.items():
        if name not in flat:
            lines.append(f"FAIL margin {name}: no figure")
            failed += 1
            continue
        good = flat[name] >= margin
        lines.append(f"{'PASS' if good else 'FAIL'} margin {name}: {flat[name]:.2f} (>= {margin:g})")
        passed += good
        failed += not good
    lines.append(f"flat timing: {passed} passed, {failed} failed")

    (args.folder / "comparison.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(line for number, line in enumerate(lines) if number not in quiet))
    print(f"(each boundary in {args.folder / 'comparison.rpt'})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
