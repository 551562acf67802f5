#!/bin/bash
# Writes eco/rtl.patch and eco/bench.patch from a working copy of the sources that holds the
# change (its rtl/, tb/, model/ and design.json), against this project's own. The testbench
# vectors stay out: make writes them with the changed model.
set -euo pipefail
changed=$(realpath "$1")
project=$(realpath "$(dirname "$0")/..")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
for item in rtl tb model design.json; do
  cp -r "$project/$item" "$work/a/"
  cp -r "$changed/$item" "$work/b/"
done
find "$work" -name __pycache__ -prune -exec rm -rf {} +

write() {
  local out=$1 title=$2
  shift 2
  {
    echo "$title"
    echo "Applied by make to a copy of the sources (eco/eco.mk); written by eco/make_patches.sh."
    echo
    (cd "$work" && for item in "$@"; do diff -ruN -x vectors -x __pycache__ "a/$item" "b/$item" || true; done) \
      | sed -E 's/^(\+\+\+|---) ([^\t]+)\t.*/\1 \2/'
  } > "$out"
}

write "$project/eco/rtl.patch" "Release 1.1: the per-beam error energy readout (ERR_ENERGY0 to ERR_ENERGY3, ID revision 2), RTL of the top's own modules." rtl
write "$project/eco/bench.patch" "Release 1.1: the design description, reference model and testbench for the error energy readout." design.json model tb
