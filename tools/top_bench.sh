#!/bin/sh
# Runs of the top-level testbench outside the sign-off list, compiled two-state in poppy.
# usage: tools/top_bench.sh BUILD_DIR "PLUSARGS OF RUN 1" ["PLUSARGS OF RUN 2" ...]
# With REPLACE_DIR set, an RTL file of the same name in that folder is read instead.
# BENCH_DEFINES gives macros for the build, such as DFE_MASK_TAPS=16.
# A run passes when it prints BENCH PASS, no BENCH FAIL, and exits 0. The script fails if
# any run fails.
set -u
build_dir=$1
shift
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
period_ns=${PERIOD_NS:-0.941176}
threads=${THREADS:-2}
mkdir -p "$build_dir"

sources=""
for file in $(sed -e 's://.*::' rtl/files_top.f); do
  if [ -n "${REPLACE_DIR:-}" ] && [ -f "$REPLACE_DIR/$(basename "$file")" ]; then
    file="$REPLACE_DIR/$(basename "$file")"
    echo "read instead: $file"
  fi
  sources="$sources $file"
done

# Kit cells that the RTL instantiates get models from their Liberty functions.
grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' $sources | sort -u > "$build_dir/cells.txt"
python3 sim/liberty_models.py --out "$build_dir/cells.v" --cells "$build_dir/cells.txt" \
  "$platform"/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* "$platform"/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib* \
  || { echo "top bench: FAIL (cell models)"; exit 1; }

defines=""
for define in ${BENCH_DEFINES:-}; do
  defines="$defines -D$define"
done

bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dfe_top.json"))["bench"]["files"]))')
poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --build-jobs "$threads" --Mdir "$build_dir/obj" -o bench $defines \
  --top-module dfe_tb "$build_dir/cells.v" tb/fakeram_256x64.v $sources $bench_files \
  > "$build_dir/build.log" 2>&1 \
  || { tail -n 20 "$build_dir/build.log"; echo "top bench: FAIL (build, see $build_dir/build.log)"; exit 1; }

failed=0
for run in "$@"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build_dir/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build_dir/obj/bench" $run +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000)))
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS  %-40s %s s\n' "$name" "$seconds"
  else
    printf 'FAIL  %-40s %s s\n' "$name" "$seconds"
    grep -m 3 "BENCH FAIL " "$log" | sed -e 's/^/      /'
    failed=1
  fi
done
exit $failed
