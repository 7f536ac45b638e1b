#!/usr/bin/env bash
# usage: run_faults.sh FOLDER CHECK_COMMAND..., with the inputs in the environment
set -uo pipefail
folder=$1
shift
mkdir -p "$folder"

# level, DEF, floorplan DEF, log
run_check() {
  local level=$1 def=$2 floorplan=$3 log=$4
  shift 4
  local lefs=$PART_LEF_FILES settings=$PART_SETTINGS
  if [ "$level" = top ]; then
    lefs=$TOP_LEF_FILES
    settings=$TOP_SETTINGS
  fi
  LEF_FILES="$lefs" SETTINGS_FILE="$settings" DEF_FILE="$def" FLOORPLAN_DEF="$floorplan" \
    "$@" > "$log" 2>&1
}

summary() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" || echo "no summary, see $1"
}

# good inputs
run_check part "$PART_DEF" "$PART_FLOORPLAN_DEF" "$folder/good_part.log" "$@"
part_status=$?
run_check top "$TOP_DEF" "" "$folder/good_top.log" "$@"
top_status=$?

# a partition whose chains are half as long, against which the top's are too long
awk 'NR == 1 { print; next } { $3 = int($3 / 2); print }' "$PART_CHAIN_REPORT" > "$folder/part_chains_half.txt"

# fault, level, DEF, floorplan DEF, the check that must fail, partition chains
cases=(
  "part_macro_mx part $folder/part_macro_mx.def $PART_FLOORPLAN_DEF counter_macros"
  "part_pin_east part $folder/part_pin_east.def $PART_FLOORPLAN_DEF pattern_pins"
  "part_chain_broken part $folder/part_chain_broken.def $PART_FLOORPLAN_DEF scan_chain_[0-9]+"
  "part_spare_chained part $folder/part_spare_chained.def $PART_FLOORPLAN_DEF scan_coverage"
  "part_floorplan_dense part $PART_DEF $folder/part_floorplan_dense.def floorplan_utilization"
  "top_keepout_cell top $folder/top_keepout_cell.def - keepout_cells"
  "top_chain_clock top $folder/top_chain_clock.def - scan_chain_(1[6-9]|2[01])"
  "top_chain_long top $TOP_DEF - scan_length $folder/part_chains_half.txt"
)

status=0
for entry in "${cases[@]}"; do
  read -r name level def floorplan expected chains <<< "$entry"
  log=$folder/$name.log
  good=$folder/good_$level.log
  PART_CHAIN_REPORT=${chains:-$PART_CHAIN_REPORT} run_check "$level" "$def" "$floorplan" "$log" "$@"
  fault_status=$?
  line=$(grep -m1 -E "^FAIL $expected: " "$log")
  if [ "$fault_status" -ne 0 ] && [ -n "$line" ] && ! grep -qE "^FAIL $expected: " "$good"; then
    echo "caught $name: $line"
  else
    echo "missed $name: exit $fault_status, no new FAIL of $expected, see $log"
    status=1
  fi
done

# The good inputs must pass as a whole.
for level in part top; do
  log=$folder/good_$level.log
  echo "good $level: $(summary "$log")"
  grep -E '^FAIL ' "$log"
done
if [ "$part_status" -ne 0 ] || [ "$top_status" -ne 0 ]; then
  status=1
fi
exit $status
