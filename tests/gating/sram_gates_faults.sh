#!/bin/bash
# The SRAM clock gate check must pass on the beam's database and fail on each damaged copy.
# ROUTER is the layout tool's command line from the Makefile; IN the beam's database, OUT a
# scratch folder.
set -u
rm -rf "$OUT"
mkdir -p "$OUT"
status=0

run_check() {
  LEVEL=fde_beam IN=$1 $ROUTER -log "$2.log" checks/sram_gates.tcl > "$2" 2>&1
}

if ! run_check "$IN" "$OUT/clean.txt"; then
  echo "FAIL clean: the check fails on the undamaged database"
  tail -3 "$OUT/clean.txt"
  exit 1
fi
for fault in far bypass test inverted; do
  if ! FAULT=$fault IN=$IN OUT=$OUT/$fault.odb $ROUTER -log "$OUT/damage_$fault.log" \
      tests/gating/sram_gate_damage.tcl > /dev/null 2>&1; then
    echo "FAIL $fault: the damaged copy was not written"
    status=1
    continue
  fi
  if run_check "$OUT/$fault.odb" "$OUT/$fault.txt"; then
    echo "FAIL $fault: the check passed"
    status=1
  else
    echo "$fault caught: $(grep -m1 '^FAIL' "$OUT/$fault.txt")"
  fi
done
exit $status
