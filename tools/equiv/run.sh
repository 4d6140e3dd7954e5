#!/bin/bash
# usage: tools/equiv/run.sh LEVEL LEVEL_DIR, from the level's snapshot, with RTL_FILES, RTL_INCLUDES,
# BLACKBOXES, BLOCK_LIBS and LIB_DIR in the environment
set -euo pipefail
level=$1
budget=1800
jobs=$PWD/tools/equiv

# the checker refuses paths through links (build/ is one) and inputs in its working folder
work=$(realpath "$2")
out=$work/equiv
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
options=(--top "$level" --remove-port scan_out --findings "$out/findings.txt" -o "$out/ref.v")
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
PLACED_DB=${EQUIV_DB:-$work/2_placed.odb} NETLIST=$out/net.v \
  laypnr -threads 4 -no_splash -exit -log "$out/netlist.log" "$jobs/netlist.tcl" > /dev/null 2>&1

# job
{
  sed -e "s/@LEVEL@/$level/g" -e "s/@BUDGET@/$budget/" "$jobs/job.yaml"
  printf "liberty_files: ['%s']\n" "$(printf "%s', '" "${libs[@]}" | sed "s/', '$//")"
  cat "$jobs/$level.yaml"
} > "$out/job.yaml"

cd "$work"
status=0
timeout $((budget + 300)) eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1 || status=$?
grep -h "Verdict" equiv/eqcheck.out || echo "equiv: $level gave no verdict, exit $status"
exit $status
