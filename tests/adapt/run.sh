#!/bin/sh
# Unit test of fde_adapt: vectors from the reference model, then the testbench in Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/adapt/sim}
seed=${2:-1}
mkdir -p "$work"

python3 "$root/tests/adapt/gen_vectors.py" "$work/vectors" "$seed"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_fde_adapt --Mdir "$work/obj" \
  "$root"/rtl/fde_pkg.sv "$root"/rtl/fde_twiddle_pkg.sv \
  "$root"/rtl/fde_adapt*.sv "$root"/rtl/fde_xform*.sv "$root"/rtl/fde_butterfly.sv "$root"/rtl/fde_cmul.sv \
  "$root"/rtl/fde_sram_*.sv "$root"/rtl/fde_clock_gate.sv "$root"/tb/models/*.sv \
  "$root"/tests/adapt/tb_fde_adapt.sv > "$work/build.log"

"$work/obj/Vtb_fde_adapt" +vectors="$work/vectors" | tee "$work/run.log"
tail -1 "$work/run.log" | grep -q " 0 failed"
