#!/bin/bash
# The base check on damaged copies of the beam's final DEF and GDS. Each fault must fail it and
# name its file, where the clean build and a rewritten, unchanged GDS pass.
set -u
list=${1:?usage: base_check.sh LIST BUILD SCRATCH}
build=${2:?usage: base_check.sh LIST BUILD SCRATCH}
copy=${3:?usage: base_check.sh LIST BUILD SCRATCH}
levels="fde_beam fde_adapt fde_top"
rm -rf "$copy"
mkdir -p "$copy"

# A build of links to the clean files, leaving out those given
# $1 case name, then LEVEL/NAME of each file left out
linked() {
  local name=$1 level file
  shift
  for level in $levels; do
    mkdir -p "$copy/$name/$level"
    for file in final.def final.gds; do
      [[ " $* " == *" $level/$file "* ]] || ln -s "$(realpath "$build/$level/$file")" "$copy/$name/$level/$file"
    done
  done
}

# DEF: the first placed cell other than a filler or tap, one site to the east
linked def_moved fde_beam/final.def
site=$(awk '/^ROW / {for (i = 1; i < NF; i++) if ($i == "STEP") {print $(i + 1); exit}}' "$build/fde_beam/final.def")
awk -v site="$site" '
  /^COMPONENTS / {inside = 1}
  /^END COMPONENTS/ {inside = 0}
  inside && !moved && !/FILLER|TAPCELL/ && match($0, /\+ PLACED \( -?[0-9]+ /) {
    split(substr($0, RSTART, RLENGTH), field, " ")
    $0 = substr($0, 1, RSTART - 1) "+ PLACED ( " field[4] + site " " substr($0, RSTART + RLENGTH)
    moved = 1
    print "moved by " site ": " $0 > "/dev/stderr"
  }
  {print}' "$build/fde_beam/final.def" > "$copy/def_moved/fde_beam/final.def" 2> "$copy/def_moved.edit"

# GDS: read and written again unchanged, and with one M2 shape of the top cell one database
# unit to the east
linked gds_rewritten fde_beam/final.gds
linked gds_moved fde_beam/final.gds
python3 - "$build/fde_beam/final.gds" "$copy/gds_rewritten/fde_beam/final.gds" "$copy/gds_moved/fde_beam/final.gds" \
  > "$copy/gds_moved.edit" <<'EOF'
import sys
import klayout.db as db
source, rewritten, moved = sys.argv[1:]
layout = db.Layout()
layout.read(source)
layout.write(rewritten)
top = layout.top_cell()
shapes = top.shapes(layout.layer(20, 0))
shape = next(iter(shapes.each()))
print(f"moved by one database unit in {top.name}, 20/0: {shape}")
shapes.transform(shape, db.Trans(1, 0))
layout.write(moved)
EOF

# GDS cut short, a GDS missing and a list line garbled
linked gds_truncated fde_beam/final.gds
head -c 1000000 "$build/fde_beam/final.gds" > "$copy/gds_truncated/fde_beam/final.gds"
linked gds_missing fde_adapt/final.gds
linked list_garbled
sed '0,/^fde_top final.gds layout/s/^\(fde_top final.gds layout [0-9a-f]\{12\}\)[0-9a-f]*/\1/' "$list" > "$copy/list_garbled.txt"

# Every check at once, four at a time; $1 case name, $2 list, $3 build
start() {
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
  { python3 checks/layout_digest.py check "$2" "$3" > "$copy/$1.log" 2>&1; echo $? > "$copy/$1.rc"; } &
}
start clean "$list" "$build"
for name in def_moved gds_rewritten gds_moved gds_truncated gds_missing; do
  start $name "$list" "$copy/$name"
done
start list_garbled "$copy/list_garbled.txt" "$copy/list_garbled"
wait

# $1 case name, $2 expected exit code, $3 expected line
missed=0
expect() {
  local name=$1 code=$2 pattern=$3 found
  if [ "$(cat "$copy/$name.rc")" != "$code" ]; then
    echo "base check fault $name NOT caught: exit $(cat "$copy/$name.rc"), not $code"
    missed=$((missed + 1))
  elif ! found=$(grep -m1 -E "$pattern" "$copy/$name.log"); then
    echo "base check fault $name failed without the line /$pattern/"
    missed=$((missed + 1))
  else
    echo "fault $name: $found"
  fi
}

expect clean 0 '^BASE CHECK PASS'
expect gds_rewritten 0 '^BASE CHECK PASS'
expect def_moved 1 '^MISMATCH fde_beam/final\.def '
expect gds_moved 1 '^MISMATCH fde_beam/final\.gds '
expect gds_truncated 2 '^ERROR fde_beam/final\.gds: .*unreadable'
expect gds_missing 2 '^ERROR fde_adapt/final\.gds: .*no such file'
expect list_garbled 2 '^ERROR .*list_garbled\.txt:[0-9]+: line not understood'

# A damaged file must be the one file that fails
for name in def_moved gds_moved gds_truncated gds_missing; do
  matched=$(grep -c '^match ' "$copy/$name.log")
  if [ "$matched" -ne 5 ]; then
    echo "base check fault $name: $matched files match, not the other 5"
    missed=$((missed + 1))
  fi
done

if [ $missed -gt 0 ]; then
  exit 1
fi
echo "base check faults caught"
