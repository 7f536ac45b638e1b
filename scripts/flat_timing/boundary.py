import argparse
import fnmatch
import re
import sys
import tomllib

# Functional groups must be timed in func, the scan pins in shift. scan_en is
# held by case analysis in both modes, so it has no arrival in either.
EXPECTED = {"func": ("pat_", "rsp_", "rst_n", "cmp_", "cfg_", "cnt_", "sum_"), "shift": ("scan_in", "scan_out")}
HELD = ("scan_en",)


def read_pins(path):
    run = {"means": {}, "uncertainty": {}, "pins": []}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "mode" and len(fields) == 4:
                run["mode"], run["corner"] = fields[1], fields[3]
            elif key == "period" and len(fields) == 2:
                run["period"] = float(fields[1])
            elif key == "mean" and len(fields) == 4:
                run["means"][fields[1]] = float(fields[2])
            elif key == "uncertainty" and len(fields) == 3:
                run["uncertainty"][fields[1]] = float(fields[2])
            elif key == "pin" and len(fields) == 5 and fields[4] == "none":
                run["pins"].append((fields[1], fields[2], fields[3], None, None))
            elif key == "pin" and len(fields) == 6:
                run["pins"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for field in ("mode", "corner", "period"):
        if field not in run:
            sys.exit(f"{path}: no {field} line")
    if set(run["uncertainty"]) != {"max", "min"} or "top" not in run["means"] or not run["pins"]:
        sys.exit(f"{path}: uncertainty, mean or pin lines missing")
    return run


def budget_of(ports, name, direction, mode):
    key = "input_ns" if direction == "input" else "output_ns"
    for index, port in enumerate(ports):
        if mode not in port.get("modes", [mode]) or key not in port:
            continue
        if fnmatch.fnmatchcase(name, port["name"]):
            low, high = port[key]
            return index, port["name"], low * 1000.0, high * 1000.0
    return None


PREFIX = "boundary"


def read_pending(path):
    rows = {}
    with open(path) as text:
        for line in text:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(PREFIX + "/"):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", default="boundary",
                        help="the first part of the check's keys, and of its rows in the pending list")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    with open(args.budget, "rb") as text:
        ports = tomllib.load(text)["timing"]["port"]
    global PREFIX
    PREFIX = args.name
    pending = read_pending(args.pending)
    runs = {}
    for path in args.runs:
        run = read_pins(path)
        runs[(run["mode"], run["corner"])] = run

    # latest and needed maximum at the slow corner, earliest at the fast one
    rows = {}
    unknown = []
    for mode in ("func", "shift"):
        for corner, bound in (("slow", "max"), ("fast", "min")):
            if (mode, corner) not in runs:
                sys.exit(f"no flat timing run for {mode} at {corner}")
            run = runs[(mode, corner)]
            uncertainty = run["uncertainty"][bound]
            for inst, pin, direction, early, late in run["pins"]:
                base = re.sub(r"\[\d+\]$", "", pin)
                budget = budget_of(ports, base, direction, mode)
                if budget is None:
                    unknown.append(f"{inst}/{pin} {direction} in {mode}")
                    continue
                index, pattern, low, high = budget
                key = (mode, inst, index, direction, bound)
                row = rows.setdefault(key, {"pattern": pattern, "limit": high if bound == "max" else low,
                                            "figure": None, "pin": None, "untimed": 0, "held": 0, "pins": 0,
                                            "expected": False})
                row["expected"] |= base.startswith(EXPECTED[mode])
                row["pins"] += 1
                if early is None:
                    if base in HELD:
                        row["held"] += 1
                    else:
                        row["untimed"] += 1
                    continue
                own = run["means"][inst]
                if direction == "input" and bound == "max":
                    figure = late - own
                elif direction == "input":
                    figure = early - own
                elif bound == "max":
                    figure = run["period"] + own - uncertainty - late
                else:
                    figure = own + uncertainty - early
                if row["figure"] is None or (figure > row["figure"] if bound == "max" else figure < row["figure"]):
                    row["figure"], row["pin"] = figure, pin
    if unknown:
        sys.exit("pins without a budget: " + ", ".join(unknown[:10]))

    misses = []
    lines = []
    for (mode, inst, index, direction, bound), row in sorted(rows.items(), key=lambda item: (item[0][0], item[0][1], item[0][2], item[0][3], item[0][4])):
        pattern = row["pattern"]
        figure = row["figure"]
        if figure is None:
            if row["held"] == row["pins"]:
                verdict = "held"
            elif row["expected"]:
                verdict = "FAIL untimed"
            else:
                verdict = "untimed"
            text = "-"
        else:
            outside = figure > row["limit"] if bound == "max" else figure < row["limit"]
            verdict = "FAIL" if outside else "met"
            text = f"{figure:9.1f}"
        key = f"{PREFIX}/{inst}/{pattern}/{direction}/{bound}"
        if verdict.startswith("FAIL"):
            if key in pending:
                verdict = "OPEN (pending)"
            misses.append(key)
        lines.append(f"{mode:5} {inst:8} {pattern:10} {direction:6} {bound:3} {text:>9} {row['limit']:9.1f} {row['pin'] or '-':22} {verdict}")

    stale = sorted(set(pending) - set(misses))
    failed = [key for key in dict.fromkeys(misses) if key not in pending]
    with open(args.report, "w") as report:
        report.write("boundary of each partition instance against the partition's budgets\n")
        report.write("ps from the mean clock arrival at the instance's own registers; inputs give the latest arrival\n")
        report.write("at SS and the earliest at FF, outputs the external delay that the top needs at SS and FF\n")
        for (mode, corner), run in sorted(runs.items()):
            means = " ".join(f"{level} {time:.1f}" for level, time in run["means"].items())
            report.write(f"{mode} {corner}: mean clock arrival {means}; uncertainty setup {run['uncertainty']['max']:.1f}"
                         f" hold {run['uncertainty']['min']:.1f}\n")
        report.write(f"{'mode':5} {'instance':8} {'budget':10} {'dir':6} {'bnd':3} {'figure':>9} {'limit':>9} {'worst pin':22} verdict\n")
        report.write("\n".join(lines) + "\n")
        for key in stale:
            report.write(f"FAIL pending row with nothing failing: {key}\n")
        for key in failed:
            report.write(f"FAIL {key}\n")
        verdict = "FAIL" if failed or stale else ("OPEN" if misses else "PASS")
        report.write(f"boundary {verdict}: {len(set(misses))} outside the budgets, {len(failed)} not pending, {len(stale)} stale pending rows\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
