#!/bin/bash
# The level-limits check on damaged copies of the final summaries: an SLVT share over 25% and
# a missing hold-buffer figure must both fail it
set -u
build=${1:-build}
copy=$build/faults/level_limits
for level in fde_beam fde_adapt fde_top; do
  mkdir -p "$copy/$level/reports"
  sed 's/^slvt_pct .*/slvt_pct 31.0/' "$build/$level/reports/final.summary" > "$copy/$level/reports/final.summary"
done
sed -i '/^hold_buffer_area_pct/d' "$copy/fde_adapt/reports/final.summary"
if python3 checks/level_limits.py "$copy"; then
  echo "level limits fault NOT caught"
  exit 1
fi
echo "level limits faults caught"
