#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

# Writes a copy of a netlist in which one AND gate is an OR of the same
# drive: the AND nearest to the data pin of the first register, by name, that
# starts with the given prefix. The proof of the netlist must fail on it.
parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('copy')
parser.add_argument('--register', required=True, help='start of the register names')
parser.add_argument('--depth', type=int, default=8)
args = parser.parse_args()

text = open(args.netlist).read()
instance_pattern = re.compile(r'^ *(\w+) +(\\\S+|\w+) *\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign'}
outputs = {'Y', 'QN', 'CON', 'SN'}
and_gate = re.compile(r'AND([2-5]x\d+)_ASAP7_75t_L')

# gates and registers
cells = {}
drivers = {}
registers = []
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    if cell in keywords:
        continue
    name = name.lstrip('\\')
    pins = dict(pin_pattern.findall(body))
    cells[name] = (cell, pins, match.start(1))
    for pin, net in pins.items():
        if pin in outputs:
            drivers[net] = name
    if cell.startswith(('SDFH', 'DFF')) and name.startswith(args.register):
        registers.append(name)
if not registers:
    sys.exit(f'{args.netlist}: no register starts with {args.register}')

# nearest AND gate behind a data pin
def nearest_and(register):
    queue = deque([(cells[register][1]['D'], 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        driver = drivers.get(net)
        if driver is None or driver in seen or depth > args.depth:
            continue
        seen.add(driver)
        cell, pins, _ = cells[driver]
        if and_gate.fullmatch(cell):
            return driver
        if cell.startswith(('SDFH', 'DFF', 'ICG')) or not cell.endswith('_ASAP7_75t_L'):
            continue
        for pin, input_net in sorted(pins.items()):
            if pin not in outputs:
                queue.append((input_net, depth + 1))
    return None

for register in sorted(registers):
    gate = nearest_and(register)
    if gate:
        break
else:
    sys.exit(f'{args.netlist}: no AND gate within {args.depth} gates of the registers {args.register}*')

cell, _, start = cells[gate]
swapped = 'OR' + and_gate.fullmatch(cell).group(1) + '_ASAP7_75t_L'
text = text[:start] + swapped + text[start + len(cell):]
open(args.copy, 'w').write(text)
print(f'{gate}: {cell} made {swapped}, behind the data pin of {register}')
