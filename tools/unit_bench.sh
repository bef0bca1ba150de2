#!/bin/sh
# A module-level bench of the project's own in the simulator, four-state.
# usage: tools/unit_bench.sh NAME BENCH_TOP BUILD_DIR SOURCES...
# SIM_THREADS sets the simulator's threads (default 2).
# It passes when the simulator exits 0 and the log ends with "NAME: PASS".
set -u
name=$1
top=$2
build_dir=$3
shift 3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build_dir"
echo "read: $*"

# Kit cells that the sources instantiate get models from their Liberty functions.
grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$@" | sort -u > "$build_dir/cells.txt"
python3 sim/liberty_models.py --out "$build_dir/cells.v" --cells "$build_dir/cells.txt" \
  "$platform"/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* "$platform"/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib* \
  || { echo "$name: FAIL (cell models)"; exit 1; }

poppy sim --timescale 1ns/1ps --threads "${SIM_THREADS:-2}" --seed 1 --top "$top" "$@" "$build_dir/cells.v" \
  > "$build_dir/sim.log" 2>&1
status=$?
grep -E "^(close|checked|FAIL)|rror" "$build_dir/sim.log" | head -60
if [ $status -ne 0 ] || ! grep -q "^$name: PASS" "$build_dir/sim.log"; then
  echo "$name: FAIL (simulator exit $status, see $build_dir/sim.log)"
  exit 1
fi
echo "$name: PASS"
