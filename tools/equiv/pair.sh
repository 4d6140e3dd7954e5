#!/bin/bash
# usage: tools/equiv/pair.sh LEVEL LEVEL_DIR GOLDEN, from the level's snapshot, with EQUIV_DB, BLOCK_LIBS and
# LIB_DIR in the environment: the layout's netlist against a synthesized netlist, register by register
set -euo pipefail
level=$1
golden=$(realpath "$3")
budget=1800
jobs=$PWD/tools/equiv

work=$(realpath "$2")
out=$work/equiv_pair
rm -rf "$out"
mkdir -p "$out"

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

PLACED_DB=$EQUIV_DB NETLIST=$out/layout.v \
  laypnr -threads 4 -no_splash -exit -log "$out/netlist.log" "$jobs/netlist.tcl" > /dev/null 2>&1
python3 "$jobs/pair_inputs.py" "$level" "$golden" "$out/golden.v" "$out/layout.v" "$out/net.v"

{
  sed -e "s/@LEVEL@/$level/g" -e "s/@BUDGET@/$budget/" "$jobs/pair.yaml"
  printf "liberty_files: ['%s']\n" "$(printf "%s', '" "${libs[@]}" | sed "s/', '$//")"
} > "$out/job.yaml"

cd "$work"
status=0
timeout $((budget + 300)) eqcheck --config equiv_pair/job.yaml > equiv_pair/eqcheck.out 2>&1 || status=$?
grep -h "Verdict" equiv_pair/eqcheck.out || echo "equiv: $level gave no verdict, exit $status"
exit $status
