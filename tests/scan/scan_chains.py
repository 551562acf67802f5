#!/usr/bin/env python3
"""Chain table for the scan shift testbench, from each level's chain list and netlist.

  scan_chains.py OUT.sv TOP_LIST TOP_NETLIST BEAM_LIST BEAM_NETLIST ADAPT_LIST ADAPT_NETLIST

OUT.sv holds the package scan_chain_pkg (for each top-level scan port: its chain's length and
name) and the module scan_flops, which shows the QN of every listed flop in chain order.
"""
import re
import sys

HEADER = re.compile(r"^chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\w+) (\d+)$")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\(")
# Spare flops stay off every chain, so that a metal-only fix can take one without breaking a
# chain; checks/spares.tcl holds them to that
SPARE_FLOP = re.compile(r"^spare_.+_flop\d+$")


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            scan_in, scan_out, clock, length = header.groups()
            chains.append({"in": int(scan_in), "out": int(scan_out), "clock": clock,
                           "length": int(length), "flops": []})
        elif line.startswith("  ") and chains:
            # The list writes database names, with brackets escaped
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            sys.exit(f"{path}:{number}: not a chain line: {line}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain scan_in[{chain['in']}] gives {chain['length']} flops "
                     f"and lists {len(chain['flops'])}")
    return chains


def scan_flops(netlist):
    names = set()
    for line in open(netlist):
        match = SCAN_FLOP.match(line)
        if match:
            name = match.group(1)
            names.add(name[1:] if name.startswith("\\") else name)
    return names


def check_coverage(label, chains, netlist):
    """Every scan flop of the netlist is listed once, and every listed flop is one."""
    present = {flop for flop in scan_flops(netlist) if not SPARE_FLOP.match(flop)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    problems = []
    if len(set(listed)) != len(listed):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    missing = sorted(set(listed) - present)
    if missing:
        problems.append(f"{len(missing)} listed flops are no scan flops of the netlist, "
                        f"such as {missing[0]}")
    unlisted = sorted(present - set(listed))
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain, such as {unlisted[0]}")
    for problem in problems:
        print(f"{label}: {problem}")
    return not problems


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def package_constants():
    text = open("rtl/fde_pkg.sv").read()
    return {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    out_path = sys.argv[1]
    top_list, top_netlist, beam_list, beam_netlist, adapt_list, adapt_netlist = sys.argv[2:]
    constants = package_constants()
    beam_chains = constants["BEAM_CHAINS"]
    adapt_chains = constants["ADAPT_CHAINS"]
    top_chains = constants["TOP_CLK_CHAINS"] + constants["TOP_HCLK_CHAINS"]
    ports = 4 * beam_chains + adapt_chains + top_chains

    top = read_chains(top_list)
    beam = read_chains(beam_list)
    adapt = read_chains(adapt_list)
    covered = all([check_coverage("top", top, top_netlist),
                   check_coverage("beam", beam, beam_netlist),
                   check_coverage("adaptation", adapt, adapt_netlist)])

    # Top ports in the order of fde_top: the beams' chains, the adaptation partition's, then
    # the top's own, whose list already gives top port numbers
    entries = []
    for index in range(4):
        for chain in beam:
            entries.append((f"u_beam{index}", chain, index * beam_chains))
    for chain in adapt:
        entries.append(("u_adapt", chain, 4 * beam_chains))
    for chain in top:
        entries.append(("", chain, 0))

    by_port = {}
    for instance, chain, base in entries:
        scan_in = base + chain["in"]
        scan_out = base + chain["out"]
        if scan_in in by_port:
            sys.exit(f"two chains start at scan_in[{scan_in}]")
        by_port[scan_in] = (instance, chain, scan_out)
    if sorted(by_port) != list(range(ports)):
        sys.exit(f"chains start at {len(by_port)} of the {ports} scan inputs")
    if sorted(entry[2] for entry in by_port.values()) != list(range(ports)):
        sys.exit("the chains do not end at one scan output each")

    longest = max(chain["length"] for _, chain, _ in by_port.values())
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/1ps\n\npackage scan_chain_pkg;\n\n")
        out.write(f"  localparam int PORTS = {ports};\n")
        out.write(f"  localparam int LONGEST = {longest};\n\n")
        outputs = ", ".join(str(by_port[port][2]) for port in range(ports))
        lengths = ", ".join(str(by_port[port][1]["length"]) for port in range(ports))
        out.write(f"  localparam int CHAIN_OUT [PORTS] = '{{{outputs}}};\n")
        out.write(f"  localparam int CHAIN_LENGTH [PORTS] = '{{{lengths}}};\n")
        names = []
        for port in range(ports):
            instance, chain, _ = by_port[port]
            where = f"{instance} " if instance else ""
            names.append(f'"{where}scan_in[{chain["in"]}] on {chain["clock"]}"')
        out.write("  localparam string CHAIN_NAME [PORTS] = '{\n    ")
        out.write(",\n    ".join(names) + "\n  };\n\n")
        out.write("endpackage\n\n")

        out.write("module scan_flops\n  import scan_chain_pkg::*;\n(\n")
        out.write("  output wire qn [PORTS][LONGEST]\n);\n\n")
        for port in range(ports):
            instance, chain, _ = by_port[port]
            path = "scan_tb.dut." + (f"{instance}." if instance else "")
            for position, flop in enumerate(chain["flops"]):
                out.write(f"  assign qn[{port}][{position}] = {path}{identifier(flop)}.QN;\n")
        out.write("\nendmodule\n")
    total = sum(chain["length"] for _, chain, _ in by_port.values())
    print(f"{out_path}: {ports} chains, {total} flops, longest {longest}")
    if not covered:
        sys.exit(1)


if __name__ == "__main__":
    main()
