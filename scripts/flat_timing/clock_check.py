#!/usr/bin/env python3
"""Clock check of the final layout against the margins that the flow used.

Reads flat timing's clock tables (scripts/flat_timing/clock_table.tcl) of
func mode at SS and FF, the margins from the top's layout settings and
constraints, and optionally the register arrivals of a second flat timing run
on sign-off's own parasitics. It fails where

- a reference time or offset of the final layout exceeds the margin that the
  flow set aside for it,
- the flow's and sign-off's clock arrival differ by more than the
  correlation limit at any register or partition clock pin,
- a table, line, margin or figure is missing or cannot be parsed.

The clock targets of the release (each partition's lag at FF against its lag
at SS, clk_axi against the clk_core registers it exchanges data with) are
reported as met or missed; they are figures of the plan, not margins, and do
not fail the check.
"""

import argparse
import re
import sys

CORNERS = ("slow", "fast")
INSTANCES = ("u_part0", "u_part1", "u_part2", "u_part3")


class CheckError(Exception):
    pass


def read_table(path):
    """Offsets, means and reference pins of one clock table."""
    rows = {}
    references = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("clock table, mode "):
        raise CheckError(f"{path}: not a clock table")
    for line in lines[1:]:
        words = line.split()
        if line.startswith("arrivals in ps") or line.startswith("row ") or line.startswith("reference pins:"):
            continue
        if words and words[0] == "reference" and len(words) == 8:
            try:
                references[words[1]] = {
                    "level": words[2], "clock": words[3], "early": float(words[4]),
                    "late": float(words[5]), "mean": float(words[6]), "pin": words[7]}
            except ValueError:
                raise CheckError(f"{path}: unparsed line: {line}")
            continue
        if len(words) == 8 and words[1] in ("clk_core", "clk_axi"):
            try:
                row = {"mean": float(words[2]), "count": int(words[3])}
                if words[4] != "-":
                    row.update(partners=float(words[4]), offset=float(words[6]), to_top=float(words[7]))
            except ValueError:
                raise CheckError(f"{path}: unparsed line: {line}")
            rows[(words[0], words[1])] = row
            continue
        raise CheckError(f"{path}: unparsed line: {line}")
    for key in [("top", "clk_core"), ("top", "clk_axi")] + [(inst, "clk_core") for inst in INSTANCES]:
        if key not in rows:
            raise CheckError(f"{path}: no row for {key[0]} {key[1]}")
    for name in ("flat", "top_signoff", "axi_top_signoff"):
        if name not in references:
            raise CheckError(f"{path}: no reference pin {name}")
    return rows, references


def read_registers(path):
    arrivals = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "pin level clock early late":
        raise CheckError(f"{path}: not a register table")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5:
            raise CheckError(f"{path}: unparsed line: {line}")
        try:
            arrivals[words[0]] = (words[1], float(words[3]), float(words[4]))
        except ValueError:
            raise CheckError(f"{path}: unparsed line: {line}")
    if not arrivals:
        raise CheckError(f"{path}: no registers")
    return arrivals


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise CheckError(f"margin not found: {what}")
    return float(match.group(1))


def read_margins(settings, sdc):
    with open(settings) as stream:
        flow = stream.read()
    with open(sdc) as stream:
        constraints = stream.read()
    output_hold = -find(r"^set output_minimum \[dict get \{layout (-?[0-9.]+) ", constraints,
                        "the layout's output minimum in the constraints")
    scan_hold = -find(r"^set eco_output_hold \{.*\} (-?[0-9.]+)\}", flow, "eco_output_hold in the settings")
    pair_hold = find(r"^\s*set_clock_uncertainty -hold ([0-9.]+) -from \[get_clocks clk_axi\]", constraints,
                     "the layout's hold uncertainty between the clocks")
    base_hold = find(r"^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]", constraints,
                     "the hold uncertainty of the clocks")
    input_hold = -find(r"^set port_minimum \[dict get \{layout (-?[0-9.]+) ", constraints,
                       "the layout's input minimum in the constraints")
    tag_setup = find(r"^set tag_maximum \[dict get \{layout (-?[0-9.]+) ", constraints,
                     "the layout's extra maximum delay of the pattern tag in the constraints")
    return {
        "input_hold": input_hold,
        "tag_setup": tag_setup,
        "partition_max_margin": find(r"^set partition_max_margin ([0-9.]+)", flow, "partition_max_margin"),
        "partition_min_port_offset": find(r"^set partition_min_port_offset ([0-9.]+)", flow,
                                          "partition_min_port_offset"),
        "output_hold": output_hold,
        "scan_output_hold": scan_hold - output_hold,
        "clock_pair_hold": pair_hold - base_hold,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", required=True, help="folder of flat timing's func_slow and func_fast tables")
    parser.add_argument("--signoff-tables", help="folder of the flat timing run on sign-off's parasitics")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--correlation", type=float, default=3.0)
    parser.add_argument("--lag-change", type=float, default=5.0)
    parser.add_argument("--axi-window", type=float, default=30.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0

    def item(status, text):
        nonlocal failed
        if status == "FAIL":
            failed += 1
        lines.append(f"{status} {text}")

    try:
        margins = read_margins(args.settings, args.sdc)
        tables = {corner: read_table(f"{args.tables}/func_{corner}_clocks.txt") for corner in CORNERS}

        # reference times: flat timing's reference against the top's own
        gap = {}
        for corner in CORNERS:
            references = tables[corner][1]
            gap[corner] = references["flat"]["mean"] - references["top_signoff"]["mean"]
            for name in ("flat", "top_signoff", "axi_top_signoff"):
                ref = references[name]
                lines.append(f"INFO reference {name} {corner}: {ref['pin']} ({ref['level']}, {ref['clock']}) "
                             f"early {ref['early']:.1f} late {ref['late']:.1f} ps")
            lines.append(f"INFO flat reference after the top's at {corner}: {gap[corner]:.1f} ps")
        status = "PASS" if -gap["fast"] <= margins["input_hold"] else "FAIL"
        item(status, f"margin input_hold {margins['input_hold']:.1f} ps against the flat reference before the "
                     f"top's at FF, {-gap['fast']:.1f} ps")
        checks = [
            ("tag_setup", "slow", "flat reference after the top's at SS"),
            ("partition_max_margin", "slow", "flat reference after the top's at SS"),
            ("partition_min_port_offset", "fast", "flat reference after the top's at FF"),
            ("output_hold", "fast", "flat reference after the top's at FF"),
            ("scan_output_hold", "fast", "flat reference after the top's at FF"),
        ]
        for name, corner, what in checks:
            status = "PASS" if gap[corner] <= margins[name] else "FAIL"
            item(status, f"margin {name} {margins[name]:.1f} ps against the {what}, {gap[corner]:.1f} ps")

        # correlation of the flow's and sign-off's clock arrivals
        if args.signoff_tables:
            worst = {}
            for corner in CORNERS:
                flow = read_registers(f"{args.tables}/func_{corner}_clocks_registers.txt")
                signoff = read_registers(f"{args.signoff_tables}/func_{corner}_clocks_registers.txt")
                if set(flow) != set(signoff):
                    raise CheckError(f"the register tables at {corner} name different pins")
                error, pin = max((max(abs(flow[p][1] - signoff[p][1]), abs(flow[p][2] - signoff[p][2])), p)
                                 for p in flow)
                worst[corner] = error
                status = "PASS" if error <= args.correlation else "FAIL"
                item(status, f"correlation at {corner}: flow and sign-off clock arrival within "
                             f"{error:.2f} ps at {len(flow)} registers and clock pins (limit {args.correlation:.1f}), "
                             f"worst at {pin}")
            status = "PASS" if max(worst.values()) <= margins["clock_pair_hold"] else "FAIL"
            item(status, f"margin clock_pair_hold {margins['clock_pair_hold']:.1f} ps against the correlation "
                         f"error at the registers, {max(worst.values()):.2f} ps")
        else:
            item("FAIL", "correlation: no tables of sign-off's parasitics given")

        # targets of the plan, reported
        for inst in INSTANCES:
            lag = {corner: tables[corner][0][(inst, "clk_core")]["offset"] for corner in CORNERS}
            status = "MET" if lag["fast"] <= lag["slow"] + args.lag_change else "MISSED"
            lines.append(f"TARGET {status} {inst} lag against its partners {lag['slow']:.1f} ps at SS and "
                         f"{lag['fast']:.1f} ps at FF, change {lag['fast'] - lag['slow']:+.1f} "
                         f"(at most {args.lag_change:+.1f})")
        for corner in CORNERS:
            offset = tables[corner][0][("top", "clk_axi")]["offset"]
            status = "MET" if abs(offset) <= args.axi_window else "MISSED"
            lines.append(f"TARGET {status} clk_axi against its clk_core partners at {corner}: {offset:+.1f} ps "
                         f"(within {args.axi_window:.0f})")
    except (CheckError, OSError) as error:
        item("FAIL", f"cannot check: {error}")

    verdict = "CLOCK CHECK FAIL" if failed else "CLOCK CHECK PASS"
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines + [verdict]) + "\n")
    print("\n".join(lines + [verdict]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
