#!/usr/bin/env bash
# usage: run.sh FOLDER VIEWS CHECK_COMMAND..., with the inputs in the environment
# VIEWS holds DESIGN.lef and DESIGN_CORNER.lib. Prints the check lines and
# keeps the sessions' logs and figures in FOLDER.
set -uo pipefail
folder=$1
views=$2
shift 2
here=$(dirname "$0")
mkdir -p "$folder"
report=$folder/report.txt

{
  wrapper=$folder/wrapper.v
  if ! python3 "$here/wrapper.py" "$NETLIST" "$DESIGN" "${DESIGN}_wrapper" "$wrapper"; then
    echo "FAIL wrapper: no wrapper of $DESIGN from $NETLIST"
  fi

  # The view's session ends as failed under the strict mode whenever the
  # budgets, counted there from the clock port, are missed. Only its figures
  # count, so a session has run when it wrote them.
  comparisons=()
  for corner in $CORNERS; do
    libraries=${corner^^}_LIBERTY_FILES
    libraries=${!libraries}
    for side in layout view; do
      rm -f "$folder/${side}_$corner.txt"
    done
    SIDE=layout CORNER=$corner LIBERTY_FILES="$libraries" SPEF_FILE="${SPEF_STEM}_$corner.spef" \
      FIGURES="$folder/layout_$corner.txt" "$@" > "$folder/layout_$corner.log" 2>&1
    # The view's session reads the macros' Liberty too, because the
    # constraints derate the macros by name.
    SIDE=view CORNER=$corner LIBERTY_FILES="$libraries $views/${DESIGN}_$corner.lib" \
      WRAPPER="$wrapper" WRAPPER_TOP="${DESIGN}_wrapper" \
      FIGURES="$folder/view_$corner.txt" "$@" > "$folder/view_$corner.log" 2>&1
    for side in layout view; do
      if [ ! -s "$folder/${side}_$corner.txt" ]; then
        echo "FAIL ${corner}_${side}_session: no figures, see $folder/${side}_$corner.log"
        tail -n 3 "$folder/${side}_$corner.log" | sed 's/^/  /'
      fi
    done
    comparisons+=(--corner "$corner" "$folder/layout_$corner.txt" "$folder/view_$corner.txt")
  done

  python3 "$here/compare.py" --tolerance "$TOLERANCE" --table "$folder/table.txt" "${comparisons[@]}" \
    || echo "FAIL compare: the comparison stopped"
  python3 "$here/abstract.py" --lef "$views/$DESIGN.lef" --def "$DEF_FILE" --design "$DESIGN" \
    || echo "FAIL abstract: the abstract check stopped"
  echo
  cat "$folder/table.txt" 2>/dev/null
} > "$report" 2>&1

passed=$(grep -c '^PASS ' "$report")
failed=$(grep -c '^FAIL ' "$report")
echo "$passed passed, $failed failed" >> "$report"
cat "$report"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
