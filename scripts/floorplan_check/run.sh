#!/usr/bin/env bash
# usage: run.sh LOG CHECK_COMMAND...
# Prints the check lines of one level and keeps the whole log.
set -uo pipefail
log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$log"
if ! grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
  echo "FAIL run: the check stopped early, see $log"
  tail -n 5 "$log"
  status=1
fi
exit $status
