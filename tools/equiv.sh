#!/bin/bash
# Equivalence of a layout netlist with the RTL reference that synthesis wrote.
# usage: tools/equiv.sh LEVEL SYNTH_DIR NETLIST WORK_DIR THREADS
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder of WORK_DIR with its inputs one folder below. Scan is held off and the scan
# outputs are taken off both sides, since the RTL has no chains.
set -euo pipefail
level=$1
synth_dir=$(realpath "$2")
netlist=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
threads=$5

rm -rf "$work/in"
mkdir -p "$work/in"
cp "$synth_dir/ref.v" "$synth_dir/ref.v.boxes" "$work/in/"
cp -r "$synth_dir/stages" "$work/in/stages"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
body, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', body, count=1)
if count != 1:
    sys.exit('no scan_out output in ' + sys.argv[1])
open(sys.argv[2], 'w').write(head + ');' + body)
PY

libs=$(sed -e "s/.*/'&'/" "$synth_dir/libs.txt" | paste -sd, -)
clocks="'clk_core', 'scan_clk'"
if [ "$level" = dfe_lane ]; then clocks="$clocks, 'adc_clk'"; fi
if [ "$level" = dfe_top ]; then clocks="$clocks, 'adc_clk0', 'adc_clk1', 'adc_clk2', 'adc_clk3', 'adc_clk4', 'adc_clk5', 'adc_clk6', 'adc_clk7'"; fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
hints: ['in/stages']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: 1500
threads: $threads
JOB

cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep "Verdict" equiv.log || true
if [ $status -ne 0 ]; then
  grep "diagnosis" equiv.log | head -20
  echo "equivalence: $level netlist $3 is not proved equal to the RTL (exit $status)"
  exit 1
fi
echo "equivalence: $level proved"
