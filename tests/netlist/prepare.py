#!/usr/bin/env python3
"""Inputs of the netlist simulations.

  prepare.py cells OUT.v             the kit's cell models for every Vt flavor
  prepare.py netlist IN.v OUT.v      a netlist without its physical-only cells
"""
import os
import re
import sys

MODULE = re.compile(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

# Fill, tap and decap cells have no ports, and over a million of them only slow elaboration
PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP\w*)_ASAP7_75t_\w+\s+\S+\s*\(\);\s*$")


# A flop's output changes 10 ps after its clock edge. With zero-delay flops, one whose clock
# passes more buffers of the tree than its neighbour's would already see the neighbour's new
# value, and a chain would shift two places. Latches and clock gates keep zero delay.
def delay_flop(match):
    module = match.group(0)
    if re.match(r"module (DFF|SDF)", module):
        module = FLOP_OUTPUT.sub(r"\1buf #(0.01) (\2, \3);", module)
    return module


def write_cells(out_path):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = sorted(name for name in os.listdir(kit)
                     if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if not sources:
        sys.exit(f"no cell models in {kit}")
    with open(out_path, "w") as out:
        for name in sources:
            text = MODULE.sub(delay_flop, open(os.path.join(kit, name)).read())
            out.write(text + "\n")

            # The kit has RVT models only, and the LVT and SLVT cells have the same function
            for flavor in ("L", "SL"):
                out.write("`timescale 1ns/10ps\n`celldefine\n")
                for module in MODULE.findall(text):
                    out.write(re.sub(r"^(module \w+_ASAP7_75t_)R\b", r"\g<1>" + flavor, module,
                                     flags=re.M))
                    out.write("\n")
                out.write("`endcelldefine\n")


def write_netlist(in_path, out_path):
    removed = 0
    with open(in_path) as source, open(out_path, "w") as out:
        for line in source:
            if PHYSICAL.match(line):
                removed += 1
                continue
            out.write(line)
    print(f"{in_path}: {removed} physical-only cells left out")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "cells":
        write_cells(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "netlist":
        write_netlist(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
