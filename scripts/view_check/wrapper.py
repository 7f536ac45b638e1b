#!/usr/bin/env python3
import re
import sys

# usage: wrapper.py NETLIST MODULE TOP OUTPUT
# The top holds one instance of the module, each port tied to a top port of
# the same name, so that the module's own constraints apply unchanged.
netlist, module, top, output = sys.argv[1:5]

ports = []
inside = False
for line in open(netlist):
    if re.match(rf'\s*module\s+{re.escape(module)}\b', line):
        inside = True
    elif inside:
        declaration = re.match(r'\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;', line)
        if declaration:
            ports.append((declaration.group(1), (declaration.group(2) or '').strip(), declaration.group(3)))
        elif re.match(r'\s*(wire|endmodule)\b', line):
            break
if not ports:
    sys.exit(f'{netlist}: no ports of module {module}')

with open(output, 'w') as stream:
    stream.write(f'module {top} ({", ".join(name for _, _, name in ports)});\n')
    for direction, width, name in ports:
        stream.write(f'  {direction} {width + " " if width else ""}{name};\n')
    stream.write(f'  {module} u_{module} (\n')
    stream.write(',\n'.join(f'    .{name}({name})' for _, _, name in ports))
    stream.write('\n  );\nendmodule\n')
