"""Power of the spares that a metal-only ECO used, before and after, from
sign-off's power per instance of the start and of the final layout, and the
level's power (sign-off's figure power_mw) against the start's plus that
change.

The start's run judges power alone, so it counts each partition at what its
Liberty view states. Its level figure here adds the partitions at the power
of the partition's own whole run, which the final level counts, and which is
the start's as well where the partition is unchanged.

A level over its aim fails, unless the pending list holds the row
power-delta/LEVEL with its reason; such a row fails where the level is
within its aim."""

import argparse
import csv
import json
import sys


def read(path):
    found = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            found[row["instance"]] = float(row["total_w"])
    if not found:
        sys.exit(f"power_delta: {path} holds no instance")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="sign-off's folder of the start")
    parser.add_argument("--final", required=True, help="sign-off's folder of the final layout")
    parser.add_argument("--eco", required=True, help="the ECO's list of used spares")
    parser.add_argument("--partition", required=True, help="sign-off's folder of the partition's whole run")
    parser.add_argument("--copies", type=int, required=True, help="instances of the partition at the level")
    parser.add_argument("--level", required=True, help="the level's name, for its pending row")
    parser.add_argument("--pending", required=True, help="the project's pending list")
    args = parser.parse_args()

    start = read(f"{args.start}/power/instances.tsv")
    final = read(f"{args.final}/power/instances.tsv")
    used = [line.split()[1] for line in open(args.eco) if line.split()[:1] in (["register"], ["gate"], ["delay"])]
    if not used:
        sys.exit("power_delta: the ECO's list names no spare")
    lines = [f"{'spare':24s} {'start uW':>10s} {'final uW':>10s}"]
    for name in used:
        if name not in start or name not in final:
            sys.exit(f"power_delta: {name} is missing from a power report")
        lines.append(f"{name:24s} {start[name] * 1e6:10.3f} {final[name] * 1e6:10.3f}")
    change = sum(final[name] - start[name] for name in used)
    totals = []
    for folder in (args.start, args.final, args.partition):
        figures = json.load(open(f"{folder}/report.json")).get("figures", {})
        if "power_mw" not in figures:
            sys.exit(f"power_delta: {folder}/report.json gives no power_mw")
        totals.append(figures["power_mw"] / 1e3)
    total_start, total_final, partition = totals
    total_start += args.copies * partition
    lines.append(f"start: {totals[0] * 1e3:.3f} mW with the partitions at their Liberty view, "
                 f"{total_start * 1e3:.3f} mW with {args.copies} at {partition * 1e3:.3f} mW")
    lines.append(f"used spares' own change: {change * 1e6:+.3f} uW")
    lines.append(f"level: start {total_start * 1e3:.4f} mW, final {total_final * 1e3:.4f} mW, "
                 f"aim {(total_start + change) * 1e3:.4f} mW")
    others = total_final - total_start - change
    lines.append(f"change outside the used spares: {others * 1e6:+.3f} uW")
    print("\n".join(lines))
    key = f"power-delta/{args.level}"
    pending = None
    for line in open(args.pending):
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            pending = fields[1].strip() if len(fields) > 1 else ""
    over = total_final - total_start - change
    if over > 1e-9:
        print(f"OVER the start plus the spares' change by {over * 1e6:.1f} uW")
        if pending is None:
            return 1
        print(f"OPEN (pending): {pending}")
        return 0
    if pending is not None:
        print(f"FAIL pending row with nothing failing: {key}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
