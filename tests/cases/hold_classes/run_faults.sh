#!/usr/bin/env bash
# usage: run_faults.sh FOLDER LAYOUT_COMMAND..., with PART, PART_DB and TOP_DB in the environment
set -uo pipefail
folder=$1
shift
mkdir -p "$folder"
here=$(dirname "$0")
script=scripts/hold_classes/hold_classes.tcl

# fault, database it is planted in, message that the count must stop with
cases=(
  "part_no_class $PART_DB hold buffer hold_planted reaches no register, memory or output"
  "part_two_classes $PART_DB ends in more than one class: memory, shift"
  "top_no_class $TOP_DB hold buffer hold_planted falls into no class"
)

status=0
for entry in "${cases[@]}"; do
  read -r name database expected <<< "$entry"
  planted=$folder/$name.odb
  log=$folder/$name.log
  if ! DB_FILE=$database FAULT=${name#*_} OUT=$planted "$@" "$here/make_faults.tcl" > "$folder/$name.make.log" 2>&1; then
    echo "missed $name: the fault was not planted, see $folder/$name.make.log"
    status=1
    continue
  fi
  DB_FILE=$planted PARTITION_MASTER=$PART "$@" "$script" > "$log" 2>&1
  fault_status=$?
  if [ "$fault_status" -ne 0 ] && grep -qF "$expected" "$log"; then
    echo "caught $name: exit $fault_status, $expected"
  else
    echo "missed $name: exit $fault_status, no '$expected', see $log"
    status=1
  fi
done
exit $status
