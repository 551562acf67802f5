#!/bin/bash
# The spare check must pass on the beam's database and fail on each damaged copy with a fault of
# the rule named beside it. ROUTER is the layout tool's command line from the Makefile; IN the
# beam's database, OUT a scratch folder.
set -u
rm -rf "$OUT"
mkdir -p "$OUT"
chains=$(dirname "$IN")/reports/scan_chains.txt
status=0

run_check() {
  LEVEL=fde_beam IN=$1 CHAINS=$2 $ROUTER -log "$3.log" checks/spares.tcl > "$3" 2>&1
}

if ! run_check "$IN" "$chains" "$OUT/clean.txt"; then
  echo "FAIL clean: the check fails on the undamaged database"
  grep -m3 '^FAIL' "$OUT/clean.txt"
  exit 1
fi
for entry in missing:make_up halo:halo clock:flops chain:scan_chains; do
  fault=${entry%%:*}
  rule=${entry#*:}
  damaged=$OUT/$fault.odb
  list=$OUT/$fault.chains.txt
  if ! FAULT=$fault IN=$IN CHAINS_OUT=$list OUT=$damaged $ROUTER -log "$OUT/damage_$fault.log" \
      tests/spares/spare_damage.tcl > /dev/null 2>&1; then
    echo "FAIL $fault: the damaged copy was not written"
    status=1
    continue
  fi
  [ -f "$list" ] || list=$chains
  if run_check "$damaged" "$list" "$OUT/$fault.txt"; then
    echo "FAIL $fault: the check passed"
    status=1
  elif ! grep -q "^FAIL fde_beam $rule:" "$OUT/$fault.txt"; then
    echo "FAIL $fault: the check failed, but not on $rule: $(grep -m1 '^FAIL' "$OUT/$fault.txt")"
    status=1
  else
    echo "$fault caught: $(grep -m1 "^FAIL fde_beam $rule:" "$OUT/$fault.txt")"
  fi
done
exit $status
