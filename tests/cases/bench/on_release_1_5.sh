#!/usr/bin/env bash
# usage: on_release_1_5.sh FOLDER
# Runs the bench of this checkout on release 1.5's RTL, which has no LOG_LOST. The bench
# must fail, and every failing run must fail on LOG_LOST alone.
set -uo pipefail
release=c864762

fail() {
  echo "FAIL: $*"
  exit 1
}

if [ "$#" -ne 1 ]; then
  echo "usage: $0 FOLDER"
  exit 2
fi
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel) || fail "no repository around $0"
folder=$(realpath -m "$1")
case "$folder/" in
  "$root"/build/*) ;;
  "$root"/*) fail "$folder lies inside the checkout; give a folder under build/ or outside it" ;;
esac
tree=$folder/tree
out=$folder/out
rm -rf "$tree" "$out"
mkdir -p "$tree" || fail "cannot create $tree"

# the checkout as it stands, with the release's RTL
tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$tree" -xf - ||
  fail "cannot copy the checkout to $tree"
rm -rf "$tree/rtl"
git -C "$root" archive "$release" rtl | tar -x -C "$tree" || fail "cannot unpack the RTL of $release"
if grep -rqw log_lost "$tree/rtl"; then
  fail "the RTL of $release already has log_lost"
fi

(cd "$tree" && signoff run signoff/cmp_top.toml --only bench --out "$out") > "$folder/signoff.log" 2>&1
verdict=$(grep -E '^SIGNOFF [A-Z]+' "$folder/signoff.log" | tail -n 1)
case "$verdict" in
  "SIGNOFF FAIL"*) ;;
  "SIGNOFF PASS"* | "SIGNOFF PARTIAL"* | "SIGNOFF OPEN"*)
    fail "the bench passed on the RTL of $release: $verdict" ;;
  *)
    fail "sign-off did not run: ${verdict:-no verdict}, see $folder/signoff.log" ;;
esac

# Every failing run must fail, and fail on LOG_LOST in each of its errors, and the
# log_lost run must be among them.
python3 - "$out" <<'PY'
import json
import sys

out = sys.argv[1]
try:
    with open(f"{out}/report.json") as report_file:
        bench = json.load(report_file)["checks"]["bench"]
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL: no bench result in {out}/report.json ({error})")
    sys.exit(1)

status = 0
failed_runs = []
for item in bench["items"]:
    name = item["name"]
    if not name.startswith("run/"):
        if item["status"] != "pass":
            print(f"FAIL: {name} did not pass: {item['text']}")
            status = 1
        continue
    if item["status"] == "pass":
        print(f"passed {name}")
        continue
    failed_runs.append(name)
    log = f"{out}/bench/run.{name[4:]}.log"
    try:
        with open(log, errors="replace") as log_file:
            errors = [line.rstrip() for line in log_file if line.startswith("ERROR")]
    except OSError:
        errors = []
    others = [line for line in errors if "LOG_LOST" not in line]
    if not errors:
        print(f"FAIL: {name} failed with no ERROR line: {item['text']}")
        status = 1
    elif others:
        print(f"FAIL: {name} failed on more than LOG_LOST: {others[0]}")
        status = 1
    else:
        print(f"failed {name}, {len(errors)} errors, all on LOG_LOST; first: {errors[0]}")

if not any("log_lost" in name for name in failed_runs):
    print("FAIL: the log_lost run did not fail")
    status = 1
if status == 0:
    print(f"caught: {len(failed_runs)} runs fail on LOG_LOST with the RTL of release 1.5")
sys.exit(status)
PY
