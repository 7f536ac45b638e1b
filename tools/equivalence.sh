#!/bin/sh
set -eu
build=$(realpath "$1")
netlist=$2
clocks=$3

# eqcheck refuses paths through links and inputs in its own folder
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# reference without the scan outputs, which the chains drive once stitched
lib_options=""
lib_list=""
for liberty in $LIBERTY_FILES; do
  lib_options="$lib_options --lib $liberty"
  lib_list="$lib_list'$liberty', "
done
gatesyn ref --top "$DESIGN" $lib_options --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
  > "$build/logs/eqcheck_ref.log" 2>&1

# the same for a copy of the netlist
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;', r'\1wire\2 scan_out;', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + ');' + body)
PY
cp -r "$build/synth_stages" "$work/in/stages"

# job, with scan held off
clock_list=""
for clock in $clocks; do
  clock_list="$clock_list'$clock', "
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
JOB

cd "$work"
status=0
eqcheck --config job.yaml > "$build/logs/eqcheck.log" 2>&1 || status=$?
tail -n 15 "$build/logs/eqcheck.log"
exit $status
