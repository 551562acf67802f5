#!/bin/sh
# Unit test of fde_beam with the transform engine: vectors from the reference
# model, played back in Verilator.
# Usage: tests/beam/run.sh [BUILD_DIR] [SEED] [PACKAGE]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/beam/test}
seed=${2:-1}
package=${3:-$root/rtl/fde_pkg.sv}

mkdir -p "$build"
python3 "$root/tests/beam/beam_vectors.py" --package "$package" --out "$build/vectors" --seed "$seed"

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tb_beam -Mdir "$build/obj" -o tb_beam \
  "$package" \
  "$root/rtl/fde_twiddle_pkg.sv" \
  "$root/rtl/fde_sram_64x28.sv" \
  "$root/rtl/fde_sram_128x64.sv" \
  "$root/rtl/fde_clock_gate.sv" \
  "$root/rtl/fde_butterfly.sv" \
  "$root/rtl/fde_cmul.sv" \
  "$root/rtl/fde_xform_twiddle.sv" \
  "$root/rtl/fde_xform.sv" \
  "$root/rtl/fde_beam_init.sv" \
  "$root/rtl/fde_beam_seq.sv" \
  "$root/rtl/fde_beam_ring.sv" \
  "$root/rtl/fde_beam_weights.sv" \
  "$root/rtl/fde_beam_capture.sv" \
  "$root/rtl/fde_beam_out.sv" \
  "$root/rtl/fde_beam.sv" \
  "$root/tb/models/fakeram7_64x28.sv" \
  "$root/tb/models/fakeram7_128x64.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/beam/tb_beam.sv" > "$build/verilator.log"

"$build/obj/tb_beam" +vectors="$build/vectors" +verilator+rand+reset+2 +verilator+seed+"$seed"
