"""Counts the placed cells of a level's DEF by class, and with the cells'
LEF also their area. Spare cells (spare_g*) and their tie cells are a class
of their own, whatever their master, and the totals are given with and
without them."""
import argparse
import collections
import re
import sys

# by master, then by instance name; the first that matches wins
MASTER_CLASSES = [
    ("taps and end caps", r"TAPCELL"),
    ("fillers and decaps", r"(FILLER|DECAP)"),
    ("memories and partitions", r"(fakeram|fakeregfile|cmp_part)"),
    ("scan flops", r"SDF"),
    ("clock gates", r"ICG"),
    ("ties", r"TIE(HI|LO)"),
]
NAME_CLASSES = [
    ("hold buffers", r"hold\d"),
    ("clock buffers and delays", r"(clkbuf|clkload|\w*_delay\d|\w*_clkbuf|\w*clk_?buf)"),
    ("repeaters and port buffers", r"(input\d|output\d|rebuffer|load_slew|split\d|wire\d|\w+_port\d|\w+_channel\d|max_length|max_cap)"),
]
SPARES = "spare cells and their ties"
ORDER = ["logic", "scan flops", "clock gates", "clock buffers and delays", "hold buffers",
         "repeaters and port buffers", "ties", SPARES, "memories and partitions", "taps and end caps",
         "fillers and decaps"]


def sizes(lef_files):
    found = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                found[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return found


def classes(def_file, areas=None):
    text = open(def_file).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{def_file}: no COMPONENTS section")
    counts = collections.Counter()
    area = collections.Counter()
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        name, master = match.groups()
        leaf = name.split("/")[-1].split(".")[-1].lstrip("\\")
        kind = SPARES if re.match(r"spare_g\d+_", leaf) else None
        if kind is None:
            kind = next((label for label, pattern in MASTER_CLASSES if re.match(pattern, master)), None)
        if kind is None:
            kind = next((label for label, pattern in NAME_CLASSES if re.match(pattern, leaf)), "logic")
        counts[kind] += 1
        if areas is not None and kind not in ("memories and partitions", "taps and end caps", "fillers and decaps"):
            if master not in areas:
                sys.exit(f"{def_file}: no size for {master}")
            area[kind] += areas[master]
    if not counts:
        sys.exit(f"{def_file}: no components")
    return counts, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="the partition's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the cells' sizes, for their area")
    args = parser.parse_args()
    areas = sizes(args.lef) if args.lef else None
    part, part_area = classes(args.part, areas)
    top, top_area = classes(args.top, areas)
    print(f"{'class':28s} {'partition':>10s} {'top':>10s} {'design':>10s}")
    cells = {"partition": 0, "top": 0, "design": 0}
    for kind in ORDER:
        design = args.copies * part[kind] + top[kind]
        print(f"{kind:28s} {part[kind]:10d} {top[kind]:10d} {design:10d}")
        if kind not in ("memories and partitions", "taps and end caps", "fillers and decaps"):
            cells["partition"] += part[kind]
            cells["top"] += top[kind]
            cells["design"] += design
    top_macros = top["memories and partitions"] - args.copies
    print(f"{'cells, no macros or physical':28s} {cells['partition']:10d} {cells['top']:10d} {cells['design']:10d}")
    print(f"{'the same without spares':28s} {cells['partition'] - part[SPARES]:10d} {cells['top'] - top[SPARES]:10d} "
          f"{cells['design'] - args.copies * part[SPARES] - top[SPARES]:10d}")
    print(f"memories: {part['memories and partitions']} a partition, {top_macros} at the top, "
          f"{args.copies * part['memories and partitions'] + top_macros} in all")
    if areas is None:
        return
    print()
    print(f"{'cell area, um2':28s} {'partition':>10s} {'top':>10s}")
    total = {"partition": 0.0, "top": 0.0}
    for kind in ORDER:
        if kind in ("memories and partitions", "taps and end caps", "fillers and decaps"):
            continue
        print(f"{kind:28s} {part_area[kind]:10.1f} {top_area[kind]:10.1f}")
        total["partition"] += part_area[kind]
        total["top"] += top_area[kind]
    print(f"{'cells, no macros or physical':28s} {total['partition']:10.1f} {total['top']:10.1f}")
    print(f"{'the same without spares':28s} {total['partition'] - part_area[SPARES]:10.1f} "
          f"{total['top'] - top_area[SPARES]:10.1f}")


main()
