#!/bin/bash
# usage: tools/equiv/run.sh LEVEL LEVEL_DIR, from the level's snapshot, with RTL_FILES, RTL_INCLUDES,
# BLACKBOXES, BLOCK_LIBS and LIB_DIR in the environment; EQUIV_NETLIST takes a synthesized netlist instead
# of the layout's, and EQUIV_NAME names the output folder
set -euo pipefail
level=$1
budget=1800
jobs=$PWD/tools/equiv

# the checker refuses paths through links (build/ is one) and inputs in its working folder
work=$(realpath "$2")
name=${EQUIV_NAME:-equiv}
out=$work/$name
rm -rf "$out"
mkdir -p "$out"

if [ ! -f "$work/synth/stages/ladder.txt" ]; then
  echo "equiv: $work/synth/stages has no ladder, synthesize $level again" >&2
  exit 1
fi

# slow-corner cells as synthesis reads them, then the macros or partitions
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$LIB_DIR/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libs+=("$LIB_DIR/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
done
libs+=("$LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for lib in $BLOCK_LIBS; do
  libs+=("$(realpath "$lib")")
done

# reference
# a synthesized netlist keeps the RTL's scan outputs, which the layout stitches
options=(--top "$level" --findings "$out/findings.txt" -o "$out/ref.v")
if [ -z "${EQUIV_NETLIST:-}" ]; then
  options+=(--remove-port scan_out)
fi
for lib in "${libs[@]}"; do
  options+=(--lib "$lib")
done
for box in $BLACKBOXES; do
  options+=(--blackbox "$box")
done
for dir in $RTL_INCLUDES; do
  options+=(-I "$dir")
done
gatesyn ref "${options[@]}" $RTL_FILES > "$out/ref.log" 2>&1

# the level's last netlist, scan stitched (EQUIV_DB, else the placed database)
if [ -n "${EQUIV_NETLIST:-}" ]; then
  cp "$EQUIV_NETLIST" "$out/net.v"
else
  PLACED_DB=${EQUIV_DB:-$work/2_placed.odb} NETLIST=$out/net.v \
    laypnr -threads 4 -no_splash -exit -log "$out/netlist.log" "$jobs/netlist.tcl" > /dev/null 2>&1
fi

# job
{
  sed -e "s/@LEVEL@/$level/g" -e "s/@BUDGET@/$budget/" -e "s#equiv/#$name/#g" "$jobs/job.yaml"
  printf "liberty_files: ['%s']\n" "$(printf "%s', '" "${libs[@]}" | sed "s/', '$//")"
  cat "$jobs/$level.yaml"
} > "$out/job.yaml"

cd "$work"
status=0
timeout $((budget + 300)) eqcheck --config "$name/job.yaml" > "$name/eqcheck.out" 2>&1 || status=$?
grep -h "Verdict" "$name/eqcheck.out" || echo "equiv: $level gave no verdict, exit $status"
exit $status
