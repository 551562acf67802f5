#!/bin/bash
# Proof that a placed level equals its RTL: tools/equiv.sh LEVEL DATABASE STAGES OUT_DIR CLOCKS...
set -euo pipefail

level=$1
database=$2
stages=$3
out=$4
shift 4
clocks=("$@")

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"

# Slow-corner cells of every Vt (repair may bring in SLVT), then the SRAMs
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir"/asap7sc7p5t_{INVBUF_${vt}_SS_nldm_220122.lib.gz,SIMPLE_${vt}_SS_nldm_211120.lib.gz,AO_${vt}_SS_nldm_211120.lib.gz,OA_${vt}_SS_nldm_211120.lib.gz,SEQ_${vt}_SS_nldm_220123.lib})
done
for sram in fakeram7_64x28 fakeram7_128x64 fakeram7_256x34 fakeram_256x128 fakeram_256x64; do
  libs+=("$lib_dir/$sram.lib")
done

# Candidate: the placed netlist without scan outputs and taps
IN=$database OUT=$out/in/net.v laypnr -exit -no_init -no_splash -threads 4 -log "$out/netlist.log" \
  tools/equiv_netlist.tcl > /dev/null

# Reference: the RTL as read, packages first, with the scan outputs taken off
rtl=(rtl/fde_pkg.sv)
for file in rtl/*_pkg.sv; do
  [ "$file" = rtl/fde_pkg.sv ] || rtl+=("$file")
done
for file in rtl/*.sv; do
  case $file in *_pkg.sv) ;; *) rtl+=("$file") ;; esac
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_args[@]}" -o "$out/in/ref.v" --findings "$out/findings.txt" \
  --remove-port scan_out "${rtl[@]}" > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# Hints from synthesis
cp -r "$stages" "$out/in/stages"

# Job: every clock listed; with several clocks the pulse rule is off, so glitches and
# crossings are left to the sign-off crossing check
liberty=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
sed -e "s|@LEVEL@|$level|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
  tools/equiv_job.yaml > "$out/job.yaml"
if [ ${#clocks[@]} -gt 1 ]; then
  echo "control_rule: off" >> "$out/job.yaml"
fi

# Only exit 0 is a pass; 2 is no answer
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //' | cut -c1-400
exit $status
