"""Changed fan-in cones between two synthesized netlists of one design.

Every register, clock gate and macro input and every output port is an end
point. Its cone is the combinational logic back to registers, macros, clock
gates and input ports. Two cones are the same when their cells, pins and
sources are the same, or when they have the same sources, at most
MAX_SUPPORT of them, and the same truth table. The end points whose cone
differs, and those that only the new netlist has, are written as a Tcl
patch for the routed database: the new registers, the cells of the new
cones, and the pins to connect to them.
"""

import argparse
import gzip
import re
import sys

MAX_SUPPORT = 18

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")
CLOCK_GATE = re.compile(r"^ICG")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [unescape(part.strip()) for part in expression[1:-1].split(",")]
    return [unescape(expression)]


def read_netlist(path, directions):
    ports = {}
    cells = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+);", body, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = unescape(name)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            if not expression.strip():
                continue
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
        if master not in directions:
            sys.exit(f"cones: no pin directions for {master}")
        cells[name] = (master, pins)
    return ports, cells


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path, directions)
        self.driver = {}
        self.directions = directions
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def direction(self, master, pin):
        cell = self.directions[master]
        if pin in cell:
            return cell[pin]
        return cell.get(re.sub(r"\[\d+\]$", "", pin), "INPUT")

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def end_points(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "INPUT":
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points

    def cone(self, net, cells):
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            if source is None or source[0] == "port" or self.sequential(source[0]) or source[0] in cells:
                continue
            cells.add(source[0])
            master, pins = self.cells[source[0]]
            stack.extend(other for pin, other in pins.items() if self.direction(master, pin) == "INPUT")


def canonical(old, new, old_net, new_net):
    """Compare two cones by their sources' names, not the netlists' numbering."""
    def walk(netlist, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                memo[current] = ("undriven",)
            elif source[0] == "port" or netlist.sequential(source[0]):
                memo[current] = ("source",) + source
            else:
                master, pins = netlist.cells[source[0]]
                inputs = sorted((pin, other) for pin, other in pins.items() if netlist.direction(master, pin) == "INPUT")
                waiting = [other for _, other in inputs if other not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[current] = hash((master, source[1]) + tuple((pin, memo[other]) for pin, other in inputs))
            stack.pop()
        return memo[net]
    return walk(old, old_net, old.memo) == walk(new, new_net, new.memo)


def support(netlist, net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None:
            found.add(("undriven", current))
        elif source[0] == "port" or netlist.sequential(source[0]):
            found.add(source)
        else:
            master, pins = netlist.cells[source[0]]
            stack.extend(other for pin, other in pins.items() if netlist.direction(master, pin) == "INPUT")
    return found


def truth_table(netlist, net, variables, functions):
    width = 1 << len(variables)
    everything = (1 << width) - 1
    values = {}
    for index, source in enumerate(variables):
        pattern = 0
        for row in range(width):
            if row >> index & 1:
                pattern |= 1 << row
        values[source] = pattern
    memo = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if source is None:
            memo[current] = values[("undriven", current)]
        elif source[0] == "port" or netlist.sequential(source[0]):
            memo[current] = values[source]
        else:
            master, pins = netlist.cells[source[0]]
            inputs = {pin: other for pin, other in pins.items() if netlist.direction(master, pin) == "INPUT"}
            waiting = [other for other in inputs.values() if other not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            expression = functions[master][source[1]]
            names = {pin: memo[other] for pin, other in inputs.items()}
            result = eval(re.sub(r"\b([01])\b", lambda m: str(everything) if m.group(1) == "1" else "0", expression),
                          {"__builtins__": {}}, names)
            memo[current] = result & everything
        stack.pop()
    return memo[net]


def same_function(old, new, old_net, new_net, functions):
    old_support = support(old, old_net)
    if old_support != support(new, new_net) or len(old_support) > MAX_SUPPORT:
        return False
    variables = sorted(old_support)
    return truth_table(old, old_net, variables, functions) == truth_table(new, new_net, variables, functions)


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)

    old_points = old.end_points()
    new_points = new.end_points()
    removed = sorted(point for point in old_points if point not in new_points)
    if removed:
        sys.exit(f"cones: {len(removed)} end points of the old netlist are gone, first {removed[0]}")
    new_instances = sorted({name for name, _ in new_points if name != "port" and name not in old.cells})
    for name in new_instances:
        if not new.sequential(name):
            sys.exit(f"cones: new instance {name} is not a register")
    changed = []
    proved = 0
    for point, net in sorted(new_points.items()):
        if point in old_points and canonical(old, new, old_points[point], net):
            continue
        if point in old_points and same_function(old, new, old_points[point], net, functions):
            proved += 1
            continue
        changed.append(point)

    cells = set()
    for point in changed:
        new.cone(new_points[point], cells)

    # sources of the new cones and of the changed end points
    def source_of(net):
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"cones: net {net} of the new netlist has no driver")
        if source[0] == "port":
            return f"port:{source[1]}"
        if source[0] in cells or source[0] in new_instances:
            return f"new:{net}"
        return f"pin:{source[0]}/{source[1]}"

    lines = []
    lines.append("# generated by flow/eco/cones.py from the two synthesized netlists")
    lines.append("set eco_registers " + tcl_list(
        f"{name} {new.cells[name][0]}" for name in new_instances))
    rows = []
    for name in sorted(cells):
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                connections.append(f"{pin} new:{net}")
            else:
                connections.append(f"{pin} {source_of(net)}")
        rows.append(f"{name} {master} {{{' '.join(connections)}}}")
    lines.append("set eco_cells " + tcl_list(rows))
    register_outputs = []
    for name in new_instances:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                register_outputs.append(f"{name} {pin} new:{net}")
    lines.append("set eco_register_outputs " + tcl_list(register_outputs))
    lines.append("set eco_end_points " + tcl_list(
        f"{point[0]} {point[1]} {source_of(new_points[point])}" for point in changed))
    with open(arguments.patch, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    kinds = {}
    for point in changed:
        if point[0] == "port":
            kind = "output port"
        else:
            master = new.cells[point[0]][0]
            kind = f"{master} {point[1]}"
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(arguments.report, "w") as stream:
        stream.write(f"end points: {len(new_points)}, changed {len(changed)}, "
                     f"{proved} of the same function in other cells\n")
        stream.write(f"new registers: {len(new_instances)}\n")
        stream.write(f"cells of the changed cones: {len(cells)}\n")
        for kind, count in sorted(kinds.items()):
            stream.write(f"  {count:6d}  {kind}\n")
        stream.write("changed end points:\n")
        for point in changed:
            stream.write(f"  {point[0]} {point[1]}\n")
    print(open(arguments.report).read().split("changed end points:")[0], end="")


if __name__ == "__main__":
    main()
