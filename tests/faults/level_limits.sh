#!/bin/bash
# The level-limits check on damaged copies of the final summaries and sign-off results. Each
# fault must fail it with its own line, where the clean copy passes. ECO_HOLD_SUMMARY names the
# summary of tests/faults/eco_hold_share.tcl.
set -u
build=${1:-build}
copy=$build/faults/level_limits
rm -rf "$copy"

# Clean copy: the summaries and reports copied, the large voltage files linked
clean=$copy/clean
for level in fde_beam fde_adapt fde_top; do
  mkdir -p "$clean/$level/reports" "$clean/signoff/$level/ir"
  cp "$build/$level/reports/final.summary" "$clean/$level/reports/"
  cp "$build/signoff/$level/report.json" "$clean/signoff/$level/"
  for rail in VDD VSS; do
    ln -s "$(realpath "$build/signoff/$level/ir/$rail.voltage.csv")" "$clean/signoff/$level/ir/"
  done
done
if ! python3 checks/level_limits.py "$clean" > "$copy/clean.log"; then
  echo "level limits fail on the clean copy, so the faults show nothing:"
  grep FAIL "$copy/clean.log"
  exit 1
fi

# $1 fault name, $2 expected line, then the check's options
missed=0
expect() {
  local name=$1 pattern=$2
  shift 2
  if python3 checks/level_limits.py "$copy/$name" "$@" > "$copy/$name.log"; then
    echo "level limits fault $name NOT caught"
    missed=$((missed + 1))
  elif ! found=$(grep -m1 -E "$pattern" "$copy/$name.log"); then
    echo "level limits fault $name failed without the line /$pattern/"
    missed=$((missed + 1))
  else
    echo "fault $name caught: $found"
  fi
}

damage() {
  rm -rf "${copy:?}/$1"
  cp -a "$clean" "$copy/$1"
}

damage slvt
sed -i 's/^slvt_pct .*/slvt_pct 31.0/' "$copy/slvt/fde_beam/reports/final.summary"
expect slvt '^FAIL fde_beam slvt_pct'

damage hold_missing
sed -i '/^hold_buffer_area_pct/d' "$copy/hold_missing/fde_adapt/reports/final.summary"
expect hold_missing '^FAIL fde_adapt hold_buffer_area_pct'

# The beam's summary with a cell of the ECO stage in front of every hold end, written by
# tests/faults/eco_hold_share.tcl from the beam's final database (ECO_HOLD_SUMMARY)
damage eco_hold
if ! cp "${ECO_HOLD_SUMMARY:?ECO_HOLD_SUMMARY names no summary}" "$copy/eco_hold/fde_beam/reports/final.summary"; then
  echo "level limits fault eco_hold cannot be built"
  missed=$((missed + 1))
else
  expect eco_hold '^FAIL fde_beam hold_buffer_area_pct'
fi

damage drop_missing
python3 - "$copy/drop_missing/signoff/fde_adapt/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
ir = report["checks"]["ir"]
ir["items"] = [item for item in ir["items"] if item["name"] != "drop/VSS"]
json.dump(report, open(sys.argv[1], "w"))
EOF
expect drop_missing '^FAIL fde_adapt ir: cannot be judged'

damage voltage_missing
rm "$copy/voltage_missing/signoff/fde_top/ir/VDD.voltage.csv"
expect voltage_missing '^FAIL fde_top ir: cannot be judged'

damage drop_limit
expect drop_limit '^FAIL ir_drop_pct (VDD|VSS)' --limit ir_drop_pct=0.5

if [ $missed -gt 0 ]; then
  exit 1
fi
echo "level limits faults caught"
