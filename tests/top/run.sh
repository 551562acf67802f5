#!/usr/bin/env bash
# Unit tests of the top's own units: framer, register crossing, and the
# top glue with partition stand-ins. Build output goes to build/top.
set -u
cd "$(dirname "$0")/../.."
out=build/top
mkdir -p "$out"

top_rtl="rtl/fde_pkg.sv rtl/fde_top.sv rtl/fde_ahb.sv rtl/fde_handshake.sv rtl/fde_regs.sv
  rtl/fde_frame.sv rtl/fde_framer.sv rtl/fde_capture.sv rtl/fde_refdelay.sv rtl/fde_error.sv
  rtl/fde_reset_sync.sv rtl/fde_sync.sv rtl/fde_sram_256x64.sv rtl/fde_revision.sv tb/models/fakeram_256x64.sv
  model/cells/TIEHIx1_ASAP7_75t_R.sv model/cells/TIELOx1_ASAP7_75t_R.sv"

passed=0
failed=0

run() {
  local name=$1
  local bench=$2
  shift 2
  local files=$*
  echo "== $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "${bench}_tb" \
      "${options[@]}" -Mdir "$out/$name" -o "${bench}_tb" $files > "$out/$name.build.log" 2>&1; then
    tail -20 "$out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  if "$out/$name/${bench}_tb" "${args[@]}" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -v '^- ' "$out/$name.log" | tail -4
}

options=()
args=(+seed=1 "+dump=$out/framer.dump")
run framer framer tests/top/framer_tb.sv rtl/fde_framer.sv
echo "== framer against the reference model"
if python3 tests/top/framer_model_check.py "$out/framer.dump"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

args=(+seed=1)
run handshake handshake tests/top/handshake_tb.sv rtl/fde_handshake.sv rtl/fde_sync.sv rtl/fde_reset_sync.sv

# Loop-back delays for ALIGN = 3 and ALIGN = 511
args=()
benches="tests/top/beam_standin.sv tests/top/adapt_standin.sv tests/top/top_tb.sv"
run top top $top_rtl $benches
options=(-GLOOP_DELAY=2042)
run top_align511 top $top_rtl $benches

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
