#!/usr/bin/env python3
"""usage: log_lost_mutants.py FOLDER [MUTANT...]"""
import json
import shutil
import subprocess
import sys
from pathlib import Path

EVENT_LOG = "rtl/top/cmp_event_log.sv"
CONTROL = "rtl/top/cmp_control.sv"
CLEAR = "    if (core_rst | start_clear) begin\n      log_lost <= 1'b0;\n"
SET = "    end else if (log_event & log_count[8]) begin\n"
RUNS = ["+test=log_lost"]

# name, file, text, replacement
MUTANTS = [
    ("never_set", EVENT_LOG, "log_lost <= 1'b1;", "log_lost <= 1'b0;"),
    ("set_without_full", EVENT_LOG, SET, SET.replace(" & log_count[8]", "")),
    ("set_at_128", EVENT_LOG, SET, SET.replace("log_count[8]", "log_count[7]")),
    ("kept_at_start", EVENT_LOG, CLEAR, CLEAR.replace("core_rst | start_clear", "core_rst")),
    ("kept_at_core_reset", EVENT_LOG, CLEAR, CLEAR.replace("core_rst | start_clear", "start_clear")),
    ("read_at_bit_7", CONTROL, "reg_data[8] = log_lost;", "reg_data[7] = log_lost;"),
    ("not_read", CONTROL, "reg_data[8] = log_lost;", "reg_data[8] = 1'b0;"),
    ("set_by_clean_words", EVENT_LOG, SET,
     SET.replace("log_event", "(slot_misaligned | slot_compared)")),
    ("misaligned_ignored", EVENT_LOG, SET,
     SET.replace("log_event", "(slot_compared & slot_failed)")),
]


def copy_checkout(root, tree):
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(root, tree, symlinks=True, ignore=shutil.ignore_patterns(".git", "build"))
    design_path = tree / "design.json"
    design = json.loads(design_path.read_text())
    design["bench"]["plusargs"] = RUNS
    design_path.write_text(json.dumps(design, indent=1) + "\n")


def plant(tree, path, text, replacement):
    target = tree / path
    source = target.read_text()
    if source.count(text) != 1:
        return False
    target.write_text(source.replace(text, replacement))
    return True


# verdict, the failing runs and the first error of each
def run_bench(tree, out):
    log = out.parent / "signoff.log"
    with open(log, "w") as log_file:
        subprocess.run(["signoff", "run", "signoff/cmp_top.toml", "--only", "bench", "--out", str(out)],
                       cwd=tree, stdout=log_file, stderr=subprocess.STDOUT)
    verdicts = [line for line in log.read_text().splitlines() if line.startswith("SIGNOFF ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    failed = {}
    try:
        items = json.loads((out / "report.json").read_text())["checks"]["bench"]["items"]
    except (OSError, KeyError, ValueError):
        return verdict, None
    for item in items:
        if item["status"] != "pass":
            first = item["text"]
            run_log = out / "bench" / f"run.{item['name'][4:]}.log"
            if item["name"].startswith("run/") and run_log.exists():
                errors = [line.strip() for line in run_log.read_text(errors="replace").splitlines()
                          if line.startswith("ERROR")]
                if errors:
                    first = errors[0]
            failed[item["name"]] = first
    return verdict, failed


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    folder = Path(sys.argv[1]).resolve()
    chosen = sys.argv[2:]
    found = subprocess.run(["git", "-C", str(Path(__file__).parent), "rev-parse", "--show-toplevel"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        print("FAIL: no repository around this script")
        return 1
    root = Path(found.stdout.strip())
    if folder.is_relative_to(root) and not folder.is_relative_to(root / "build"):
        print(f"FAIL: {folder} lies inside the checkout; give a folder under build/ or outside it")
        return 1
    mutants = [mutant for mutant in MUTANTS if not chosen or mutant[0] in chosen]
    unknown = set(chosen) - {mutant[0] for mutant in MUTANTS}
    if unknown or not mutants:
        print(f"FAIL: no such mutants: {' '.join(sorted(unknown)) or 'none chosen'}")
        return 1

    # the copy without a mutant must pass
    tree = folder / "clean" / "tree"
    copy_checkout(root, tree)
    verdict, failed = run_bench(tree, folder / "clean" / "out")
    if failed is None or failed or not verdict.startswith("SIGNOFF PARTIAL"):
        print(f"FAIL: the copy without a mutant does not pass: {verdict}, {failed}")
        return 1
    print(f"clean: {verdict.split(' (')[0]}, the log_lost run passed")

    # each mutant must make the log_lost run fail
    status = 0
    for name, path, text, replacement in mutants:
        tree = folder / name / "tree"
        copy_checkout(root, tree)
        if not plant(tree, path, text, replacement):
            print(f"missed {name}: not planted, the text is not found once in {path}")
            status = 1
            continue
        verdict, failed = run_bench(tree, folder / name / "out")
        # a build that breaks or a run that crashes is no catch; the bench must report an error
        runs = [run for run in (failed or {}) if run.startswith("run/") and failed[run].startswith("ERROR")]
        if verdict.startswith("SIGNOFF FAIL") and runs:
            print(f"caught {name}: {runs[0]}: {failed[runs[0]]}")
        else:
            print(f"missed {name}: {verdict}, see {folder / name / 'signoff.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
