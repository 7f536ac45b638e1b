#!/usr/bin/env bash
# usage: run_faults.sh FOLDER FAULT..., after the flush of each FOLDER/FAULT
set -uo pipefail
folder=$1
shift

if [ "$#" -eq 0 ]; then
  echo "no faults named"
  exit 1
fi

# The flush must fail, the bench must name the broken chain and the verdict
# must count it.
status=0
for name in "$@"; do
  run=$folder/$name
  outcome=$(cat "$run/outcome" 2>/dev/null)
  expected=$(cat "$run/expected" 2>/dev/null)
  message=""
  verdict=""
  if [ -n "$expected" ] && [ -f "$run/run.log" ]; then
    message=$(grep -m1 -oE "$expected" <(grep -E '^ERROR: ' "$run/run.log"))
    verdict=$(grep -m1 -E '^FAIL [a-z_]+: [1-9][0-9]* of [0-9]+ chains failed' "$run/run.log")
  fi
  if [ "$outcome" = fail ] && [ -n "$message" ] && [ -n "$verdict" ]; then
    echo "caught $name: $message; ${verdict#FAIL }"
  else
    echo "missed $name: outcome '${outcome:-none}', no message matching '${expected:-nothing}' and a failed chain, see $run/run.log"
    status=1
  fi
done
exit $status
