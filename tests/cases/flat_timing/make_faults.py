import pathlib
import sys

# Planted faults for the boundary check, each a copy of the flat runs' pin
# files with one change: a late pattern bit at u_part1, an unparsed line, and
# a pending row under which nothing fails.
source, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
runs = ["func_slow", "func_fast", "shift_slow", "shift_fast"]

late = out / "late_pattern"
late.mkdir(parents=True, exist_ok=True)
for run in runs:
    lines = (source / f"{run}_pins.txt").read_text().splitlines()
    if run == "func_slow":
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[:3] == ["pin", "u_part1", "pat_expect[0]"]:
                fields[5] = f"{float(fields[5]) + 200.0:.3f}"
                lines[index] = " ".join(fields)
                break
        else:
            sys.exit("no pat_expect[0] of u_part1 in func_slow")
    (late / f"{run}_pins.txt").write_text("\n".join(lines) + "\n")

garbled = out / "unparsed"
garbled.mkdir(parents=True, exist_ok=True)
for run in runs:
    text = (source / f"{run}_pins.txt").read_text()
    if run == "shift_fast":
        text += "pin u_part3 cnt_addr[0] input 12.0\n"
    (garbled / f"{run}_pins.txt").write_text(text)

pending = pathlib.Path(sys.argv[3]).read_text()
(out / "stale_pending").write_text(pending + "boundary/u_part1/sum_*/output/max  no such miss\n")
