#!/usr/bin/env bash
# usage: bench_on_start.sh CONFIGURATION FOLDER
# Runs the bench of a configuration and passes only when exactly the two
# runs that hold release 1.4's new tests fail.
set -uo pipefail
config=$1
folder=$2
mkdir -p "$folder"
signoff run "$config" --only design,bench --out "$folder/signoff" > "$folder/signoff.log" 2>&1
log=$folder/signoff.log

status=0
if ! grep -q '^FAIL  bench  *13 of 15 items passed' "$log"; then
  echo "bench: not exactly 13 of 15 items passed, see $log"
  status=1
fi
for run in test=counters,then=unloads test=control,then=overrun; do
  if grep -q "^ *fail run/$run: BENCH FAIL" "$log"; then
    grep -m1 "^ *fail run/$run: " "$log" | cut -c1-200
  else
    echo "bench: run $run did not fail, see $log"
    status=1
  fi
done
exit $status
