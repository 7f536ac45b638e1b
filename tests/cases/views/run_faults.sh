#!/usr/bin/env bash
# usage: run_faults.sh FOLDER VIEWS CHECK_COMMAND..., with the inputs in the environment
# FOLDER holds one copy of the views for each fault, from make_faults.py.
set -uo pipefail
folder=$1
views=$2
shift 2
check=scripts/view_check/run.sh

# good views
"$check" "$folder/good" "$views" "$@" > "$folder/good.log"
good_status=$?

# fault, the check that must fail and what its line must name
cases=(
  'arc_scaled slow_output_max worst \+[0-9.]+ ps at sum_valid,'
  'hold_scaled fast_input_hold worst \+[0-9.]+ ps at cmp_valid,'
  'pin_moved abstract_pin_shapes outside pat_expect\[5\] M5'
  'obstruction_gap abstract_obstruction open M2 '
)

status=0
for entry in "${cases[@]}"; do
  read -r name expected pattern <<< "$entry"
  log=$folder/$name.log
  "$check" "$folder/$name/check" "$folder/$name" "$@" > "$log"
  fault_status=$?
  line=$(grep -m1 -E "^FAIL $expected: .*$pattern" "$log")
  if [ "$fault_status" -ne 0 ] && [ -n "$line" ] && ! grep -qE "^FAIL $expected: " "$folder/good.log"; then
    echo "caught $name: $line"
  else
    echo "missed $name: exit $fault_status, no new FAIL of $expected naming $pattern, see $log"
    status=1
  fi
done

# The good views must pass as a whole.
echo "good: $(tail -n 1 "$folder/good.log")"
grep -E '^FAIL ' "$folder/good.log"
if [ "$good_status" -ne 0 ]; then
  status=1
fi
exit $status
