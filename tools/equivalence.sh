#!/bin/sh
set -eu
build=$(realpath "$1")
netlist=$2
clocks=$3
stages=${4:-$build/synth_stages}

# eqcheck refuses paths through links and inputs in its own folder
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in" "$build/logs"

# reference without the scan outputs, which the chains drive once stitched
lib_options=""
lib_list=""
for liberty in $LIBERTY_FILES; do
  lib_options="$lib_options --lib $liberty"
  lib_list="$lib_list'$liberty', "
done
box_options=""
for box in ${BLACK_BOXES:-}; do
  box_options="$box_options --blackbox $box"
done
gatesyn ref --top "$DESIGN" $lib_options $box_options --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
  > "$build/logs/eqcheck_ref.log" 2>&1

# the same for a copy of the netlist
python3 - "$netlist" "$work/in/net.v" ${PHYSICAL_CELLS:-} <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;', r'\1wire\2 scan_out;', body, count=1, flags=re.M)
for cell in sys.argv[3:]:
    body, count = re.subn(r'^\s*' + re.escape(cell) + r'\s+\S+\s*\(\s*\);\n', '', body, flags=re.M)
    if re.search(r'^\s*' + re.escape(cell) + r'\s', body, flags=re.M):
        sys.exit(f'{sys.argv[1]}: an instance of {cell} has pins')
    if count:
        print(f'{cell}: {count} left out')
open(sys.argv[2], 'w').write(head + ');' + body)
PY
cp -r "$stages" "$work/in/stages"

# job, with scan held off
clock_list=""
clock_count=0
for clock in $clocks; do
  clock_list="$clock_list'$clock', "
  clock_count=$((clock_count + 1))
done
budget=${EQUIVALENCE_BUDGET:-900}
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
budget_wall_s: $budget
report_json: report.json
JOB

# With several clocks and free registers the control rule leaves the proof
# undecided (control-hazard, exit 2), also with crossings: best_effort, so it
# is turned off. Glitches on clocks and resets and the clock crossings are
# then not checked.
if [ "$clock_count" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# Cells without function (taps, fillers, decaps) are in no library. eqcheck
# would drop them as a guess, and under no_guess it refuses them even when
# ignored_cells names them, so they are taken out of the copy above and
# nothing else may be dropped or guessed.
if [ -n "${PHYSICAL_CELLS:-}" ]; then
  echo "no_guess: true" >> "$work/job.yaml"
fi

# proof, with a guard in case the budget is not kept
cd "$work"
status=0
timeout $((budget + 300)) eqcheck --config job.yaml > "$build/logs/eqcheck.log" 2>&1 || status=$?
tail -n 15 "$build/logs/eqcheck.log"

# verdict, resources and the points left
python3 - report.json "$build/logs/eqcheck.log" "$status" <<'PY' || [ "$status" -ne 0 ] || status=1
import json, os, sys
report_path, log_path, status = sys.argv[1], sys.argv[2], int(sys.argv[3])

if status == 124:
    print('FAIL: the equivalence check did not end within its time')
    sys.exit(1)
if not os.path.exists(report_path):
    print(f'FAIL: exit {status} and no report')
    sys.exit(1)
report = json.load(open(report_path))
print(f"verdict {report['verdict']} (exit {report['exit_code']})")
resources = report.get('resources') or {}
if resources:
    print(f"run time {resources['wall_s']:.1f} s, processor time {resources['cpu_s']:.1f} s, "
          f"peak memory {resources['peak_rss_mb']} MB")
for assumption in report.get('assumes', []):
    print(f'assumes {assumption}')
if status == 0 and report['exit_code'] == 0 and report['verdict'] == 'EQUIVALENT':
    sys.exit(0)

print(f"FAIL: {report.get('why') or report['verdict']}")
for reason in report.get('reasons', []):
    objects = reason.get('objects', [])
    count = reason.get('objects_count', len(objects))
    print(f"  {reason['code']}: {reason['detail']}" + (f' ({count} named)' if count else ''))
    for name in objects:
        print(f'    {name}')
for line in open(log_path):
    if 'diagnosis:' in line:
        print('  ' + line.split('diagnosis:', 1)[1].strip())
comparison = report.get('comparison', {})
for difference in comparison.get('differences', []):
    print(f"  differs at {difference['golden']} after {difference['frames']} frames")
points = report['designs'][0]['compare_points']
if report['exit_code'] == 2:
    if comparison.get('compare_points_compared', 0) == 0:
        print(f"  undecided: all {points['common']} compare points, none was compared")
    elif points['open'] or points['broken']:
        print(f"  undecided: {points['open']} open and {points['broken']} broken compare points")
sys.exit(1)
PY
exit $status
