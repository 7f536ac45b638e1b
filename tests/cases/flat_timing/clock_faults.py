#!/usr/bin/env python3
"""Planted faults for the clock check (scripts/flat_timing/clock_check.py).

usage: clock_faults.py FLAT_DIR SIGNOFF_RC_DIR OUT_DIR SETTINGS

Writes three copies of flat timing's func clock tables into OUT_DIR:
late_reference, whose flat reference at SS lies 5 ps past the flow's
partition_max_margin after the top's reference; apart, whose first register
at SS is clocked 5 ps later than the run on sign-off's parasitics has it;
and unparsed, with a line that the check cannot read.
"""

import os
import re
import shutil
import sys


def main():
    flat, signoff_rc, out, settings = sys.argv[1:5]
    with open(settings) as stream:
        margin = float(re.search(r"^set partition_max_margin ([0-9.]+)", stream.read(), re.M).group(1))
    names = [f"func_{corner}_clocks{kind}.txt" for corner in ("slow", "fast") for kind in ("", "_registers")]
    for case in ("late_reference", "apart", "unparsed"):
        os.makedirs(f"{out}/{case}", exist_ok=True)
        for name in names:
            shutil.copy(f"{flat}/{name}", f"{out}/{case}/{name}")

    # the flat reference moved past the margin
    path = f"{out}/late_reference/func_slow_clocks.txt"
    with open(path) as stream:
        lines = stream.read().splitlines()
    top = next(float(line.split()[6]) for line in lines if line.startswith("reference top_signoff "))
    moved = False
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("reference flat "):
            shift = top + margin + 5.0 - float(words[6])
            words[4:7] = [f"{float(value) + shift:.1f}" for value in words[4:7]]
            lines[index] = " ".join(words)
            moved = True
    if not moved:
        sys.exit(f"{path}: no flat reference")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # one register 5 ps apart from sign-off's parasitics
    path = f"{out}/apart/func_slow_clocks_registers.txt"
    with open(f"{signoff_rc}/func_slow_clocks_registers.txt") as stream:
        lines = stream.read().splitlines()
    words = lines[1].split()
    words[3:5] = [f"{float(value) + 5.0:.3f}" for value in words[3:5]]
    lines[1] = " ".join(words)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # a line that the check cannot read
    path = f"{out}/unparsed/func_fast_clocks.txt"
    with open(path, "a") as stream:
        stream.write("u_part1 clk_core late\n")


if __name__ == "__main__":
    main()
