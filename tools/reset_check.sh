#!/bin/sh
# Four-state reset simulation of one level's RTL in poppy.
# usage: tools/reset_check.sh LEVEL FILELIST BUILD_DIR [MORE_SOURCES...]
# SIM_THREADS sets the simulator's threads (default 4).
set -u
level=$1
file_list=$2
build_dir=$3
shift 3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build_dir"
echo "read: $file_list and the sources it lists, sim/reset_${level#dfe_}_tb.sv $*"
echo "not read: netlists, scan mode, and what the outputs carry besides being known"

# Kit cells that the RTL instantiates get models from their Liberty functions.
sources=$(sed -e 's://.*::' "$file_list")
grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' $sources | sort -u > "$build_dir/cells.txt"
python3 sim/liberty_models.py --out "$build_dir/cells.v" --cells "$build_dir/cells.txt" \
  "$platform"/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* "$platform"/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib* \
  || { echo "reset check $level: FAIL (cell models)"; exit 1; }

poppy sim --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --seed 1 --top "reset_${level#dfe_}_tb" \
  -f "$file_list" "$@" "$build_dir/cells.v" "sim/reset_${level#dfe_}_tb.sv" > "$build_dir/sim.log" 2>&1
status=$?
grep -v "^ *$" "$build_dir/sim.log" | grep -E "unknown in [1-9]|^reset check|ERROR|rror:" | head -40
if [ $status -ne 0 ] || ! grep -q "^reset check $level: PASS" "$build_dir/sim.log"; then
  echo "reset check $level: FAIL (simulator exit $status, see $build_dir/sim.log)"
  exit 1
fi
echo "reset check $level: PASS"
