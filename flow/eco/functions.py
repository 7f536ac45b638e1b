"""Functional patch between a routed netlist and a resynthesized one.

Both netlists are simulated on the same random values of their registers,
macro and partition outputs and input ports, matched by instance and pin
name. An end point (a register's D, a clock gate's enable, a macro or
partition input, an output port) whose value differs is changed. For each,
the patch function is found over the smallest set of sources that the
difference depends on, with the routed netlist's own end point net as one
more input, and written as a Verilog module for synthesis onto the spare
kinds. A register that only the new netlist has is written whole.
"""

import argparse
import fnmatch
import json
import random
import re
import sys

from cones import read_lef_directions, read_liberty_functions, read_netlist

WIDTH = 4096
MAX_SUPPORT = 12
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")
SPARE = re.compile(r"^spare_")


def compile_function(expression):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    body = re.sub(r"\b([01])\b", lambda m: "ONES" if m.group(1) == "1" else "0", expression)
    return names, compile(body, "<liberty>", "eval")


class Design:
    def __init__(self, path, directions, functions):
        self.ports, self.cells = read_netlist(path, directions)
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.readers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))

    def output(self, master, pin):
        cell = self.directions[master]
        return cell.get(pin, cell.get(re.sub(r"\[\d+\]$", "", pin), "INPUT")) == "OUTPUT"

    def logic(self, name):
        master = self.cells[name][0]
        return not SEQUENTIAL.match(master) and master in self.functions

    def source(self, net):
        """The key of the source behind a net, or None where a gate drives it."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return driver
        if self.logic(driver[0]):
            return None
        return driver

    def end_points(self, inserted):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.logic(name) or SPARE.match(name):
                continue
            for pin, net in pins.items():
                if self.output(master, pin):
                    continue
                if SEQUENTIAL.match(master) and pin not in ("D", "ENA"):
                    continue
                points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
                points[("port", port)] = port
        return points

    def cone(self, nets):
        """Gates and sources behind nets, the gates in evaluation order."""
        order = []
        sources = set()
        state = {}
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    order.append(self.driver[net][0])
                    state[net] = 2
                    continue
                if state.get(net):
                    continue
                source = self.source(net)
                if source is not None:
                    sources.add(source)
                    state[net] = 2
                    continue
                state[net] = 1
                stack.append((net, True))
                name = self.driver[net][0]
                master, pins = self.cells[name]
                for pin, other in pins.items():
                    if not self.output(master, pin) and not state.get(other):
                        stack.append((other, False))
        seen = set()
        gates = [name for name in order if not (name in seen or seen.add(name))]
        return gates, sources

    def simulate(self, gates, values, mask, force=None):
        """Values of the gates' outputs, from values keyed by source."""
        result = dict(force or {})

        def value(net):
            if net in result:
                return result[net]
            source = self.source(net)
            if source is None:
                raise KeyError(net)
            return values[source]

        for name in gates:
            master, pins = self.cells[name]
            inputs = {pin: value(net) for pin, net in pins.items() if not self.output(master, pin)}
            inputs["ONES"] = mask
            for pin, net in pins.items():
                if self.output(master, pin) and not (force and net in force):
                    names, code = self.functions[master][pin]
                    result[net] = eval(code, {"__builtins__": {}}, inputs) & mask
        return result, value


def high_nets(path, layers):
    """Nets of a DEF with wires or vias on the given layers."""
    found = set()
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")
    for block in section.split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if match and any(layer in layers for layer in pattern.findall(block)):
            found.add(match.group(1).replace("\\", ""))
    return found


def placements(path):
    """Places of a DEF's components, in database units."""
    places = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def rectification_net(design, end_net, form, gates, values, mask, high):
    """A net nearer the sources whose change makes the same change at the end.

    For an end that the patch sets (form or), a net n qualifies where the end
    is 1 whenever n is, so that n | d in place of n gives the end | d; for
    one that the patch clears, where the end is 0 whenever n is. It must
    feed this cone alone, through one pin, and have no wire on a held layer.
    """
    forced = mask if form == "or" else 0
    frontier = [end_net]
    seen = {end_net}
    while frontier:
        following = []
        for net in frontier:
            result, _ = design.simulate(gates, values, mask, force={net: forced})
            if net_value(design, end_net, result, values) != forced:
                continue
            if net != end_net and len(design.readers.get(net, [])) == 1 and net not in high:
                return net
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port" or not design.logic(driver[0]):
                continue
            master, pins = design.cells[driver[0]]
            for pin, other in sorted(pins.items()):
                if not design.output(master, pin) and other not in seen:
                    seen.add(other)
                    following.append(other)
        frontier = following
    return None


def net_value(design, net, result, values):
    if net in result:
        return result[net]
    return values[design.source(net)]


def random_values(sources, width, generator):
    return {source: generator.getrandbits(width) for source in sources}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verilog", required=True, help="patch module to write")
    parser.add_argument("--json", required=True, help="patch connections to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that layout rewires, not compared")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the nets with wires on held layers")
    parser.add_argument("--held-layers", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    functions = {master: {pin: compile_function(text) for pin, text in pins.items()}
                 for master, pins in read_liberty_functions(arguments.liberty).items()}
    old = Design(arguments.old, directions, functions)
    new = Design(arguments.new, directions, functions)
    generator = random.Random(arguments.seed)
    mask = (1 << WIDTH) - 1
    lines = []

    # end points of both netlists
    old_points = old.end_points(arguments.inserted)
    new_points = new.end_points(arguments.inserted)
    gone = sorted(point for point in old_points if point not in new_points)
    if gone:
        sys.exit(f"functions: {len(gone)} end points of the routed netlist are gone, first {gone[0]}")
    added = sorted(point for point in new_points if point not in old_points)
    for name, _ in added:
        if name == "port" or not SEQUENTIAL.match(new.cells[name][0]):
            sys.exit(f"functions: new end point {name} is not a register")

    # one simulation of both whole netlists
    old_gates, old_sources = old.cone(list(old_points.values()))
    new_gates, new_sources = new.cone(list(new_points.values()))
    values = random_values(old_sources | new_sources, WIDTH, generator)
    old_result, _ = old.simulate(old_gates, values, mask)
    new_result, _ = new.simulate(new_gates, values, mask)
    changed = []
    for point, net in sorted(new_points.items()):
        if point in old_points:
            if net_value(old, old_points[point], old_result, values) == net_value(new, net, new_result, values):
                continue
        changed.append(point)
    lines.append(f"end points: {len(new_points)} of the new netlist, {len(old_points)} of the routed one")
    lines.append(f"sources: {len(old_sources)} and {len(new_sources)}, simulated on {WIDTH} random values")
    lines.append(f"changed end points: {len(changed)}, {len(added)} of them new registers")
    high = high_nets(arguments.def_file, set(arguments.held_layers)) if arguments.def_file else set()
    places = placements(arguments.def_file) if arguments.def_file else {}

    # the patch's place: the mean of its ends and sources in the routed layout
    anchors = [places[name] for name, _ in changed if name in places]
    for point in changed:
        if point in old_points:
            _, point_sources = old.cone([old_points[point]])
            anchors += [places[source[0]] for source in point_sources if source[0] in places]
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors)) if anchors else None
    if arguments.def_file:
        lines.append(f"nets with wires on {' '.join(arguments.held_layers)}: {len(high)}")

    # nets of the routed netlist by their values, for copies of a source
    signatures = {}
    for net in old.driver:
        if net in old_result or old.source(net) in values:
            signatures.setdefault(net_value(old, net, old_result, values), []).append(net)

    # each changed end point's function over its support
    patch = {"inputs": {}, "outputs": [], "registers": []}
    assigns = []
    wires = {}

    def wire_of(source):
        key = "/".join(source) if source[0] != "port" else source[1]
        if key not in wires:
            wires[key] = f"s{len(wires)}"
            entry = {"kind": "port" if source[0] == "port" else "pin",
                     "name": source[1] if source[0] == "port" else source[0],
                     "pin": None if source[0] == "port" else source[1], "inverted": False}
            # Where the source's own net has wires on held layers, the nearest
            # net of the same or the opposite value without such wires serves.
            if source[0] != "port" and source[0] in old.cells:
                net = old.cells[source[0]][1].get(source[1])
                if net in high and centre is not None:
                    value = net_value(old, net, old_result, values)
                    choices = [(other, False) for other in signatures.get(value, []) if other != net]
                    choices += [(other, True) for other in signatures.get(~value & mask, [])]
                    choices = [(other, inverted) for other, inverted in choices
                               if other not in high and old.driver.get(other, ("",))[0] in places]

                    # A chosen net is routed again whole, so its extent counts
                    # beside its distance.
                    def distance(choice):
                        x, y = places[old.driver[choice[0]][0]]
                        points = [places[name] for name, _ in old.readers.get(choice[0], []) if name in places]
                        points.append((x, y))
                        extent = (max(p[0] for p in points) - min(p[0] for p in points)
                                  + max(p[1] for p in points) - min(p[1] for p in points))
                        return abs(x - centre[0]) + abs(y - centre[1]) + extent

                    if choices:
                        other, inverted = min(choices, key=lambda choice: (distance(choice), choice[0]))
                        entry.update(kind="net", name=other, pin=None, inverted=inverted)
                        lines.append(f"  {source[0]}/{source[1]}: its net has held wires, "
                                     f"{'the complement ' if inverted else ''}{other} serves")
            patch["inputs"][wires[key]] = entry
        return wires[key]

    for index, point in enumerate(changed):
        new_net = new_points[point]
        gates, sources = new.cone([new_net])
        old_net = old_points.get(point)
        if old_net is not None:
            old_gates_point, old_sources_point = old.cone([old_net])
            sources = sources | old_sources_point
        else:
            old_gates_point = []
        sources = sorted(sources)

        def difference(values_now):
            new_now, _ = new.simulate(gates, values_now, mask)
            result = net_value(new, new_net, new_now, values_now)
            if old_net is None:
                return result, 0
            old_now, _ = old.simulate(old_gates_point, values_now, mask)
            before = net_value(old, old_net, old_now, values_now)
            return result ^ before, before

        base = random_values(sources, WIDTH, generator)
        base_difference, _ = difference(base)
        support = []
        for source in sources:
            flipped = dict(base)
            flipped[source] = ~base[source] & mask
            if difference(flipped)[0] != base_difference:
                support.append(source)
        if len(support) > MAX_SUPPORT:
            sys.exit(f"functions: {point[0]}/{point[1]} differs over {len(support)} sources, more than {MAX_SUPPORT}")

        # truth table over the support, the other sources at random in each of four draws
        rows = 1 << len(support)
        table = None
        old_seen = set()
        for _ in range(4):
            trial = random_values(sources, WIDTH, generator)
            for bit, source in enumerate(support):
                trial[source] = sum(1 << row for row in range(WIDTH) if (row % rows) >> bit & 1)
            result, before = difference(trial)
            now = [(result >> row) & 1 for row in range(rows)]
            if table is None:
                table = now
            elif table != now:
                sys.exit(f"functions: {point[0]}/{point[1]} depends on more than its support")
            old_seen |= {(row % rows, (before >> row) & 1, (result >> row) & 1) for row in range(WIDTH)}

        terms = []
        names = [wire_of(source) for source in support]
        flips = [patch["inputs"][name]["inverted"] for name in names]
        for row in range(rows):
            if table[row]:
                terms.append(" & ".join((name if (row >> bit & 1) ^ flip else f"~{name}")
                                        for bit, (name, flip) in enumerate(zip(names, flips))) or "1'b1")
        function = " | ".join(f"({term})" for term in terms) or "1'b0"
        output = f"y{index}"
        entry = {"name": output, "instance": point[0], "pin": point[1], "end": f"{point[0]}/{point[1]}",
                 "support": ["/".join(source) for source in support]}
        if old_net is None:
            assigns.append(f"  assign {output} = {function};")
            clock = new.cells[point[0]][1].get("CLK")
            if clock not in new.ports:
                sys.exit(f"functions: new register {point[0]} is clocked by {clock}, not by a clock port")
            patch["registers"].append({"name": point[0], "master": new.cells[point[0]][0], "clock": clock})
            entry["form"] = "whole"
        else:
            # the difference sets or clears the routed function, or inverts it
            sets = all(not (before and difference_bit) for _, before, difference_bit in old_seen)
            clears = all(not ((not before) and difference_bit) for _, before, difference_bit in old_seen)
            routed = f"o{index}"
            patch["inputs"][routed] = {"kind": "end_point", "name": point[0], "pin": point[1], "inverted": False}
            if old_net in high and (sets or clears):
                net = rectification_net(old, old_net, "or" if sets else "and", old_gates_point, base, mask, high)
                if net is not None:
                    reader, reader_pin = old.readers[net][0]
                    patch["inputs"][routed].update(name=reader, pin=reader_pin)
                    entry.update(instance=reader, pin=reader_pin)
                    lines.append(f"  {point[0]}/{point[1]}: the end's net has held wires, the patch goes in at "
                                 f"{reader}/{reader_pin}")
            if sets:
                assigns.append(f"  assign {output} = {routed} | ({function});")
                entry["form"] = "or"
            elif clears:
                assigns.append(f"  assign {output} = {routed} & ~({function});")
                entry["form"] = "and"
            else:
                assigns.append(f"  assign {output} = {routed} ^ ({function});")
                entry["form"] = "xor"
        patch["outputs"].append(entry)
        lines.append(f"  {point[0]}/{point[1]}: {entry['form']}, {len(support)} sources: "
                     + " ".join(entry["support"]))

    # the module for synthesis onto the spare kinds
    inputs = sorted(patch["inputs"], key=lambda name: (name[0], int(name[1:])))
    outputs = [entry["name"] for entry in patch["outputs"]]
    with open(arguments.verilog, "w") as stream:
        stream.write("// generated by flow/eco/functions.py from the routed and the resynthesized netlists\n")
        stream.write("module eco_patch (\n")
        stream.write(",\n".join([f"  input  logic {name}" for name in inputs]
                                + [f"  output logic {name}" for name in outputs]) + "\n);\n\n")
        stream.write("\n".join(assigns) + "\n\nendmodule\n")
    with open(arguments.json, "w") as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
