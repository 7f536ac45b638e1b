"""Writes copies of a level's final DEF and netlist with one planted fault
each, for the spare cell check, which must fail on every one:

  removed   the first spare NAND2 of the first group is taken out of both
  floating  an input of the first group's first spare NOR2 is taken off its
            tie net, in both
  used_tied with an ECO's list, the first input of the first gate that the
            ECO used is put back on its group's tie net, in both
"""
import argparse
import os
import re
import sys


def first(pattern, names):
    for name in names:
        if re.match(pattern, name):
            return name
    sys.exit(f"make_faults: no instance matches {pattern}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--eco", help="the ECO's list of used spares")
    parser.add_argument("out")
    args = parser.parse_args()
    deftext = open(args.def_file).read()
    netlist = open(args.netlist).read()
    names = sorted(re.findall(r"^\s*- (spare_g\S+) ", deftext, re.M))

    # removed: the component, its pins in the nets, and its netlist instance
    victim = first(r"spare_g\d+_nand2x1_0$", names)
    text = re.sub(r"^\s*- " + re.escape(victim) + r" [^;]*;\n", "", deftext, count=1, flags=re.M)
    text = re.sub(r"\(\s*" + re.escape(victim) + r"\s+\S+\s*\)", "", text)
    count = int(re.search(r"^COMPONENTS (\d+)", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+", f"COMPONENTS {count - 1}", text, count=1, flags=re.M)
    gates = re.sub(r"^\s*\w+\s+" + re.escape(victim) + r"\s*\(.*?\);\n", "", netlist, count=1, flags=re.M | re.S)
    if text == deftext or gates == netlist:
        sys.exit(f"make_faults: {victim} not removed")
    write(args.out, "removed", text, gates)

    # floating: pin A of a NOR2 off its tie net
    victim = first(r"spare_g\d+_nor2x1_0$", names)
    text, found = re.subn(r"\(\s*" + re.escape(victim) + r"\s+A\s*\)", "", deftext)
    gates, found_v = re.subn(r"(^\s*\w+\s+" + re.escape(victim) + r"\s*\(.*?)\.A\(\s*[^)]*\)", r"\1.A()",
                             netlist, count=1, flags=re.M | re.S)
    if found != 1 or found_v != 1:
        sys.exit(f"make_faults: {victim}/A not found once")
    write(args.out, "floating", text, gates)

    # used_tied: a used gate's first input back on the tie net
    if args.eco:
        lines = [line.split() for line in open(args.eco) if line.strip()]
        gate = next((words[1] for words in lines if words[0] == "gate"), None)
        if gate is None:
            sys.exit("make_faults: the ECO's list names no gate")
        pin, net = next((words[2], words[3]) for words in lines
                        if words[0] == "pin" and words[1] == gate and words[2] in ("A", "A1", "B"))
        tie = re.match(r"(spare_g\d+)_", gate).group(1) + "_lo"
        text, removed = re.subn(r"\(\s*" + re.escape(gate) + r"\s+" + pin + r"\s*\)", "", deftext)
        text, added = re.subn(r"(^\s*- " + re.escape(tie) + r"\s)", r"\1( " + gate + " " + pin + " ) ",
                              text, count=1, flags=re.M)
        gates, changed = re.subn(r"(^\s*\w+\s+" + re.escape(gate) + r"\s*\(.*?)\." + pin + r"\(\s*[^)]*\)",
                                 r"\1." + pin + "(" + tie + ")", netlist, count=1, flags=re.M | re.S)
        if removed != 1 or added != 1 or changed != 1:
            sys.exit(f"make_faults: {gate}/{pin} not moved to {tie}")
        write(args.out, "used_tied", text, gates)


def write(out, name, deftext, netlist):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    open(os.path.join(folder, "final.def"), "w").write(deftext)
    open(os.path.join(folder, "final.v"), "w").write(netlist)
    print(f"fault {name}: {folder}")


if __name__ == "__main__":
    main()
