"""Counts a level's spare cells by kind and region from its final DEF and
netlist, and checks that each group is whole and connected as planned.

A spare is an instance whose name starts with spare_g; the cells of one group
share the prefix spare_gNN_. Each group must hold the planned mix and one tie
cell. Every input of a spare must be on its group's tie net, in the DEF and in
the netlist alike, except a spare flop's clock pin, which must be on a net
driven by a clock port or a clock buffer or gate of the tree. No output of a
spare may drive a net. The spares must make up at least the given share of the
level's placed standard cells.

It also gives the largest distance from the centre of any placed logic cell
to the nearest group's centre, over the whole level and over the registers
that match each dense pattern.

After a metal-only ECO, the ECO's list names the spares that it used and the
net on each of their pins. A used spare must be connected exactly so in the
DEF and in the netlist, with no pin left on its group's tie net; every other
spare must still be free. Used and free spares are counted by kind and by
group, with each used group's distance to the nearest register that matches
each given pattern.

Exit status 1 on any failure, with FAIL lines that name it.
"""
import argparse
import collections
import math
import re
import sys

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_g(\d+)_")


def fail(message):
    sys.exit(f"spares: {message}")


def read_lef(paths):
    """Size and pins (direction, use) of each macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin]["direction"] = words[1].rstrip(";")
            elif pin and words[0] == "USE":
                macros[macro]["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail(f"{path}: no DIEAREA")
    die = [int(v) / dbu for v in die.groups()]
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    components = {}
    for record in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+)(.*)", record, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"{path}: {name} is not placed")
        components[unescape(name)] = (master, int(place.group(2)) / dbu, int(place.group(3)) / dbu)
    start, end = text.find("\nNETS"), text.find("END NETS")
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    pins = {}
    drivers = collections.defaultdict(list)
    ports = set()
    for record in text[start:end].split(";\n")[1:]:
        match = re.match(r"\s*- (\S+)", record)
        if not match:
            continue
        net = unescape(match.group(1))
        head = record.split("+ ROUTED")[0].split("+ USE")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                ports.add(net)
                continue
            pins[(unescape(inst), pin)] = net
            drivers[net].append((unescape(inst), pin))
    return die, components, pins, drivers, ports


def read_netlist(path):
    """Connections of the spare instances, by pin."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?spare_g\S*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body):
            connections[pin] = unescape(net.strip()) if net.strip() else None
        found[unescape(name)] = (master, connections)
    return found


def read_settings(path):
    """The mix, tie master and dense patterns of a settings.tcl."""
    text = open(path).read()
    found = {}
    for name in ("spare_mix", "spare_tie", "spare_dense"):
        match = re.search(r"^set " + name + r" (\{[^}]*\}|\S+)", text, re.M)
        if not match:
            fail(f"{path}: no {name}")
        found[name] = match.group(1).strip("{}").split()
    words = found["spare_mix"]
    if len(words) % 2 or not words:
        fail(f"{path}: spare_mix is not master and count pairs")
    mix = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    if len(found["spare_tie"]) != 1:
        fail(f"{path}: spare_tie is not one master")
    return mix, found["spare_tie"][0], found["spare_dense"]


def read_eco(path):
    """Used spares and the nets of their pins, from the ECO's list."""
    used = {}
    connections = collections.defaultdict(dict)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("register", "gate", "delay"):
            used[unescape(words[1])] = (words[0], words[2])
        elif words[0] == "pin":
            connections[unescape(words[1])][words[2]] = None if words[3] == "-" else unescape(words[3])
        elif words[0] not in ("scan", "net", "end"):
            fail(f"{path}: unparsed line {line.strip()!r}")
    for name in used:
        if name not in connections:
            fail(f"{path}: no pins listed for {name}")
    return used, connections


def region(x, y, die):
    x0, y0, x1, y1 = die
    column = min(2, int(3 * (x - x0) / (x1 - x0)))
    row = min(2, int(3 * (y - y0) / (y1 - y0)))
    return ["south", "middle", "north"][row] + "-" + ["west", "centre", "east"][column]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True,
                        help="the level's layout settings, whose spare_mix, spare_tie and spare_dense are read")
    parser.add_argument("--optional", nargs="*", default=[],
                        help="masters of the mix that a group may hold none of (the flops, far from registers)")
    parser.add_argument("--min-share", type=float, required=True,
                        help="least share of the placed standard cells, in percent")
    parser.add_argument("--eco", help="the list of a metal-only ECO: used spares and their pins' nets")
    parser.add_argument("--near", nargs="*", default=[],
                        help="register patterns whose distance to each used group is given")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    used, used_pins = read_eco(args.eco) if args.eco else ({}, {})

    macros = read_lef(args.lef)
    die, components, pins, nets, ports = read_def(args.def_file)
    netlist = read_netlist(args.netlist)
    mix, args.tie, args.dense = read_settings(args.settings)

    failures = []
    groups = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    if not groups:
        failures.append("no spare cells in the DEF")

    def centre(name):
        master, x, y = components[name]
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for {master}")
        w, h = macros[master]["size"]
        return x + w / 2, y + h / 2

    def driver(net):
        for inst, pin in nets.get(net, []):
            master = components[inst][0] if inst in components else None
            if master and pin in macros.get(master, {"pins": {}})["pins"]:
                if macros[master]["pins"][pin]["direction"] == "OUTPUT":
                    return inst, master
        return None

    without = []
    by_kind = collections.Counter()
    by_region = collections.defaultdict(collections.Counter)
    centres = {}
    spare_names = set()
    for index, names in sorted(groups.items()):
        group = f"spare_g{index:02d}"
        kinds = collections.Counter(components[name][0] for name in names)
        ties = [name for name in names if components[name][0] == args.tie]
        if len(ties) != 1:
            failures.append(f"{group}: {len(ties)} tie cells, not 1")
        for master, count in mix.items():
            if kinds[master] != count and not (master in args.optional and kinds[master] == 0):
                failures.append(f"{group}: {kinds[master]} {master}, planned {count}")
        if any(kinds[master] == 0 for master in args.optional):
            without.append(group)
        for master in kinds:
            if master not in mix and master != args.tie:
                failures.append(f"{group}: unplanned master {master}")
        points = [centre(name) for name in names]
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(math.dist(p, centres[group]) for p in points)
        if spread > 10.0:
            failures.append(f"{group}: a cell stands {spread:.1f} um from the group's centre")
        tie_net = None
        if len(ties) == 1:
            tie = ties[0]
            outputs = [pin for pin, info in macros[args.tie]["pins"].items() if info["direction"] == "OUTPUT"]
            tie_net = pins.get((tie, outputs[0])) if outputs else None
            if tie_net is None:
                failures.append(f"{tie}: output drives no net")
            else:
                for inst, pin in nets[tie_net]:
                    if not SPARE.match(inst) or not inst.startswith(group + "_"):
                        failures.append(f"{tie}: tie net {tie_net} reaches {inst}/{pin} outside the group")
        for name in names:
            master = components[name][0]
            spare_names.add(name)
            by_kind[master] += 1
            by_region[region(*centres[group], die)][master] += 1
            if name not in netlist:
                failures.append(f"{name}: in the DEF, not in the netlist")
                continue
            if netlist[name][0] != master:
                failures.append(f"{name}: {master} in the DEF, {netlist[name][0]} in the netlist")
            connections = netlist[name][1]
            if master == args.tie:
                continue
            if name in used:
                if used[name][1] != master:
                    failures.append(f"{name}: a {master}, the ECO's list has {used[name][1]}")
                for pin, info in macros[master]["pins"].items():
                    if info["use"] in ("POWER", "GROUND"):
                        continue
                    net = pins.get((name, pin))
                    listed = used_pins[name].get(pin)
                    if net != listed or connections.get(pin) != listed:
                        failures.append(f"{name}/{pin}: on {net} in the DEF and {connections.get(pin)} in the "
                                        f"netlist, the ECO's list has {listed}")
                    elif net is not None and net == tie_net:
                        failures.append(f"{name}/{pin}: a used spare's pin on the group's tie net")
                    elif info["direction"] == "OUTPUT" and net is None:
                        failures.append(f"{name}/{pin}: a used spare's output drives nothing")
                continue
            for pin, info in macros[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pins.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if net is not None or connections.get(pin):
                        failures.append(f"{name}/{pin}: output drives {net or connections.get(pin)}")
                    continue
                if info["use"] == "CLOCK":
                    source = driver(net) if net else None
                    clocked = net is not None and (net in ports or (source and re.match(
                        r"(BUF|INV|ICG|CKINV|HB)", source[1])))
                    if not clocked:
                        failures.append(f"{name}/{pin}: clock pin on {net}, no clock net")
                    elif connections.get(pin) != net:
                        failures.append(f"{name}/{pin}: on {net} in the DEF, {connections.get(pin)} in the netlist")
                    continue
                if net is None or net != tie_net:
                    failures.append(f"{name}/{pin}: input on {net}, not on the group's tie net {tie_net}")
                elif connections.get(pin) != net:
                    failures.append(f"{name}/{pin}: on {net} in the DEF, {connections.get(pin)} in the netlist")
    for name in netlist:
        if name not in components:
            failures.append(f"{name}: in the netlist, not in the DEF")
    for name in used:
        if name not in components:
            failures.append(f"{name}: in the ECO's list, not in the DEF")

    # share and distances
    logic = [name for name, (master, x, y) in components.items()
             if not PHYSICAL.match(master) and master in macros and name not in spare_names
             and macros[master]["size"] is not None and macros[master]["size"][1] < 1.0]
    standard = len(logic) + len(spare_names)
    spares = len(spare_names) - len(groups)
    share = 100.0 * spares / standard if standard else 0.0
    if share < args.min_share:
        failures.append(f"spares are {share:.2f}% of the placed standard cells, under {args.min_share}%")

    def distances(names):
        found = []
        for name in names:
            point = centre(name)
            found.append((min(math.dist(point, c) for c in centres.values()) if centres else float("inf"), name))
        return sorted(found, reverse=True)

    def farthest(names):
        found = distances(names)
        return found[0] if found else (0.0, None)

    lines = [f"level {args.level}: {len(groups)} groups, {spares} spare cells and {len(groups)} tie cells, "
             f"{share:.2f}% of {standard} placed standard cells (spares and ties included)"]
    if args.optional:
        lines.append(f"groups without {', '.join(args.optional)}: {len(without)}"
                     + (f" ({', '.join(without)})" if without else ""))
    lines.append("by kind:")
    for master, count in sorted(by_kind.items()):
        lines.append(f"  {master:28s} {count:5d}")
    lines.append("by region (ninths of the die, by group centre; cells with ties):")
    for name in sorted(by_region):
        lines.append(f"  {name:14s} {sum(by_region[name].values()):5d}")
    ranked = distances(logic)
    distance, name = ranked[0] if ranked else (0.0, None)
    lines.append(f"largest distance from placed logic to a group: {distance:.1f} um ({name})")
    lines.append("farthest cells: " + ", ".join(f"{n} {d:.1f} um" for d, n in ranked[:6]))
    for limit in (30.0, 50.0):
        over = sum(1 for d, n in ranked if d > limit)
        lines.append(f"placed logic over {limit:.0f} um from a group: {over} of {len(ranked)} cells")
    for pattern in args.dense:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        members = [n for n in logic if regex.match(n)]
        if not members:
            failures.append(f"dense pattern {pattern} matches no placed cell")
            continue
        distance, name = farthest(members)
        lines.append(f"  {pattern}: {len(members)} cells, largest distance {distance:.1f} um ({name})")
    if args.eco:
        kinds = sorted({components[name][0] for name in spare_names if not components[name][0] == args.tie})
        lines.append(f"used by the ECO: {len(used)} spares, free: {len(spare_names) - len(groups) - len(used)}")
        lines.append(f"  {'kind':28s} {'used':>5s} {'free':>5s}")
        for master in kinds:
            total = sum(1 for name in spare_names if components[name][0] == master)
            taken = sum(1 for name in used if name in components and components[name][0] == master)
            lines.append(f"  {master:28s} {taken:5d} {total - taken:5d}")
        registers = [name for name in logic if re.search(r"\$_(S?DFF|DFFE)", name)]
        lines.append("used spares by group, with the distance from the group's centre to the nearest register of each pattern:")
        for group in sorted({SPARE.match(name).group(0).rstrip("_") for name in used if SPARE.match(name)}):
            members = sorted(name[len(group) + 1:] for name in used if name.startswith(group + "_"))
            near = []
            for pattern in args.near:
                regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
                matched = [name for name in registers if regex.match(name)]
                if not matched:
                    failures.append(f"pattern {pattern} matches no register")
                    continue
                near.append(f"{pattern} {min(math.dist(centres[group], centre(name)) for name in matched):.1f} um")
            lines.append(f"  {group}: {', '.join(members)}; " + ", ".join(near))
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"{'FAIL' if failures else 'PASS'} spares {args.level}: {len(failures)} failures")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
