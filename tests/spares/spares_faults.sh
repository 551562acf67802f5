#!/bin/bash
# Each damaged copy of the beam's database must fail the spare check on the rule named beside
# its fault, which passes on the undamaged database. ROUTER is the layout tool's command line
# from the Makefile; IN the beam's database, OUT a scratch folder, FEEDS the beam's feed sites
# (signoff/fde_beam.feeds.toml when not given).
set -u
rm -rf "$OUT"
mkdir -p "$OUT"
chains=$(dirname "$IN")/reports/scan_chains.txt
feeds=${FEEDS:-signoff/fde_beam.feeds.toml}
status=0

run_check() {
  LEVEL=fde_beam IN=$1 CHAINS=$2 FEEDS=$3 $ROUTER -log "$4.log" checks/spares.tcl > "$4" 2>&1
}

run_check "$IN" "$chains" "$feeds" "$OUT/clean.txt"
for entry in missing:make_up halo:halo tall:rows clock:flops chain:scan_chains feeds:feed_sites; do
  fault=${entry%%:*}
  rule=${entry#*:}
  if ! grep -q "^PASS fde_beam $rule" "$OUT/clean.txt"; then
    echo "FAIL $fault: $rule does not pass on the undamaged database: $(grep -m1 "^FAIL fde_beam $rule" "$OUT/clean.txt")"
    status=1
    continue
  fi
  damaged=$IN
  list=$chains
  sites=$feeds
  if [ $fault = feeds ]; then
    # The sites moved half an M6 pitch north, off the supply pins, as a file of another outline
    sites=$OUT/feeds.toml
    awk '/^  \["M6", / {sub(/[0-9.]+\],$/, sprintf("%.3f],", $3 + 1.35))} {print}' "$feeds" > "$sites"
  else
    damaged=$OUT/$fault.odb
    list=$OUT/$fault.chains.txt
    if ! FAULT=$fault IN=$IN CHAINS_OUT=$list OUT=$damaged $ROUTER -log "$OUT/damage_$fault.log" \
        tests/spares/spare_damage.tcl > /dev/null 2>&1; then
      echo "FAIL $fault: the damaged copy was not written"
      status=1
      continue
    fi
    [ -f "$list" ] || list=$chains
  fi
  if run_check "$damaged" "$list" "$sites" "$OUT/$fault.txt"; then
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
