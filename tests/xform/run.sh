#!/bin/sh
# Unit test of fde_xform: vectors from the Python model, played back in Verilator.
# Usage: tests/xform/run.sh [BUILD_DIR] [SEED] [PACKAGE]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/xform/test}
seed=${2:-1}
package=${3:-$root/rtl/fde_pkg.sv}

mkdir -p "$build"
python3 "$root/tests/xform/xform_vectors.py" --package "$package" --out "$build/vectors" --seed "$seed"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module tb_xform -Mdir "$build/obj" -o tb_xform \
  "$package" \
  "$root/rtl/fde_twiddle_pkg.sv" \
  "$root/rtl/fde_sram_64x28.sv" \
  "$root/rtl/fde_clock_gate.sv" \
  "$root/rtl/fde_butterfly.sv" \
  "$root/rtl/fde_cmul.sv" \
  "$root/rtl/fde_xform_twiddle.sv" \
  "$root/rtl/fde_xform.sv" \
  "$root/tb/models/fakeram7_64x28.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/xform/tb_xform.sv" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log"
  exit 1
}

"$build/obj/tb_xform" +vectors="$build/vectors" +verilator+rand+reset+2 +verilator+seed+"$seed"
