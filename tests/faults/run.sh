#!/bin/bash
# Each fault of faults.txt damages a copy of a level's database, the placed one (STAGE) unless
# the fault names another stage, and the floorplan check must then fail on the named rule,
# which passes on the clean copy. On another stage's database, which holds no chains yet, the
# check judges that rule alone. The two SDC faults run global placement on a damaged copy of
# the constraints instead, which must stop the flow.
# ROUTER and UNMATCHED_SDC are command lines from the Makefile; BUILD and STAGE as there.
# FAULTS names the faults to run (all when empty) and FLOW_DIR the settings (flow/).
set -u

faults=tests/faults
scratch=$BUILD/ci/faults
rm -rf "$scratch"
mkdir -p "$scratch"
shown=0
missed=0

check() {
  local level=$1 database=$2 chains=$3 flow=$4 log=$5 rules=$6
  env LEVEL=$level IN=$database CHAINS=$chains FLOW_DIR=$flow ${rules:+"RULES=$rules"} \
    $ROUTER -log "$log.log" checks/floorplan.tcl > "$log" 2>&1
}

settings=${FLOW_DIR:-flow}
selected=${FAULTS:-}
chosen() {
  [ -z "$selected" ] || [[ " $selected " == *" $1 "* ]]
}

# Rules that pass on each clean level and stage that a chosen fault damages
declare -A clean_rules
while read -r name level rule stage; do
  case $name in ''|'#'*) continue ;; esac
  chosen $name || continue
  clean_rules[$level.${stage:-$STAGE}]+=" $rule"
done < $faults/faults.txt
for key in "${!clean_rules[@]}"; do
  level=${key%%.*}
  stage=${key#*.}
  rules=""
  [ "$stage" = "$STAGE" ] || rules=$(echo ${clean_rules[$key]} | tr ' ' '\n' | sort -u | xargs)
  check $level "$BUILD/$level/$stage.odb" "$BUILD/$level/reports/scan_chains.txt" $settings "$scratch/clean_$key.txt" "$rules"
done

report() {
  local name=$1 result=$2 text=$3
  echo "$result $name: $text"
  if [ "$result" = SHOWN ]; then
    shown=$((shown + 1))
  else
    missed=$((missed + 1))
  fi
}

while read -r name level rule stage; do
  case $name in ''|'#'*) continue ;; esac
  chosen $name || continue
  stage=${stage:-$STAGE}
  rules=""
  [ "$stage" = "$STAGE" ] || rules=$rule
  dir=$scratch/$name
  mkdir -p "$dir"

  case $name in
    sdc_unmatched|sdc_unconstrained)
      sdc=$dir/$level.sdc
      if [ $name = sdc_unmatched ]; then
        { cat "$BUILD/$level/synth/$level.sdc"; echo 'set_false_path -from [get_ports no_such_port]'; } > "$sdc"
      else
        grep -v 'set_output_delay' "$BUILD/$level/synth/$level.sdc" > "$sdc"
      fi
      LEVEL=$level IN=$BUILD/$level/pdn.odb OUT=$dir/place_global.odb SDC=$sdc \
        $ROUTER -log "$dir/place_global.log" flow/place_global.tcl > /dev/null 2>&1
      status=$?
      if [ $name = sdc_unmatched ]; then
        found=$(eval "$UNMATCHED_SDC \"\$dir/place_global.log\"" | head -1)
        if [ -n "$found" ]; then
          report $name SHOWN "${found#*log:}"
        else
          report $name MISSED "no warning of an unmatched SDC line in the log"
        fi
      else
        found=$(grep -h 'unconstrained endpoints' "$dir/place_global.log" | head -1)
        if [ $status -ne 0 ] && [ -n "$found" ]; then
          report $name SHOWN "global placement stopped: $found"
        else
          report $name MISSED "global placement exited $status"
        fi
      fi
      continue
      ;;
  esac

  if ! grep -q "^PASS $level $rule" "$scratch/clean_$level.$stage.txt"; then
    report $name MISSED "$rule does not pass on the clean $level $stage, so the fault shows nothing"
    continue
  fi
  if ! IN=$BUILD/$level/$stage.odb OUT=$dir/damaged.odb CHAINS=$BUILD/$level/reports/scan_chains.txt FAULT_DIR=$dir \
      FLOW_DIR=$settings $ROUTER -log "$dir/fault.log" "$faults/$name.tcl" > /dev/null 2>&1; then
    report $name MISSED "the fault script failed, see $dir/fault.log"
    continue
  fi
  flow=$settings
  [ -d "$dir/flow" ] && flow=$dir/flow
  check $level "$dir/damaged.odb" "$dir/scan_chains.txt" $flow "$dir/check.txt" "$rules"
  status=$?
  found=$(grep -m1 "^FAIL $level $rule:" "$dir/check.txt")
  if [ $status -ne 0 ] && [ -n "$found" ]; then
    report $name SHOWN "$found"
  else
    report $name MISSED "check exited $status without failing $rule"
  fi
done < $faults/faults.txt

echo "floorplan faults: $shown passed, $missed failed"
[ $missed -eq 0 ]
