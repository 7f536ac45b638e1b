#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Writes copies of both final netlists, each with one break in the scan path,
# into FOLDER/NAME/DESIGN.v, and beside each the pattern of the bench's
# message that must name the broken chain.
parser = argparse.ArgumentParser()
parser.add_argument('--part', required=True, help='final netlist of the partition')
parser.add_argument('--part-chains', required=True)
parser.add_argument('--top', required=True, help='final netlist of the top')
parser.add_argument('--top-chains', required=True)
parser.add_argument('folder')
args = parser.parse_args()

instance_pattern = re.compile(r'^ *(\w+) +(\\\S+|\w+) *\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign'}
outputs = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
buffer = re.compile(r'(BUF|HB|INV|CKINV)\w+_ASAP7_75t_L$')
register = re.compile(r'(SDF|DFF)\w+_ASAP7_75t_L$')


class Netlist:
    def __init__(self, path, report):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for match in instance_pattern.finditer(self.text):
            cell, name, body = match.groups()
            if cell in keywords:
                continue
            pins = dict(pin_pattern.findall(body))
            self.cells[name] = (cell, pins, match.start(3), match.end(3))
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.lengths = {}
        self.clocks = {}
        for line in open(report):
            fields = line.split()
            if fields and fields[0].isdigit():
                self.lengths[int(fields[0])] = int(fields[2])
                self.clocks.setdefault(fields[1], []).append(int(fields[0]))
        if not self.lengths:
            sys.exit(f'{report}: no chains')
        self.edits = []

    # flops of a chain from scan_in to scan_out, through buffers and inverters
    def chain(self, number):
        flops = []
        net = f'scan_out[{number}]'
        while net != f'scan_in[{number}]':
            if net not in self.drivers or len(flops) > self.lengths[number]:
                sys.exit(f'{self.path}: chain {number} breaks at {net} after {len(flops)} flops')
            name = self.drivers[net][0]
            cell, pins = self.cells[name][:2]
            if register.match(cell):
                flops.append(name)
                net = pins['SI']
            elif buffer.match(cell):
                net = pins['A']
            else:
                sys.exit(f'{self.path}: chain {number} passes {cell} {name}')
        if len(flops) != self.lengths[number]:
            sys.exit(f'{self.path}: chain {number} has {len(flops)} flops, the report {self.lengths[number]}')
        return flops[::-1]

    # flops clocked through a net, past clock buffers and inverters
    def clocked(self, net):
        flops = set()
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name][:2]
                if register.match(cell) and pin == 'CLK':
                    flops.add(name)
                elif buffer.match(cell):
                    nets.append(pins['Y'])
        return flops

    def connect(self, name, pin, net):
        self.edits.append((name, pin, net))

    def write(self, fault, design, expected):
        text = self.text
        # latest instance first, so that the earlier offsets hold
        for name, pin, net in sorted(self.edits, key=lambda edit: -self.cells[edit[0]][2]):
            start, end = self.cells[name][2:4]
            body, count = re.subn(rf'\.{pin}\(\s*[^()]*?\s*\)', f'.{pin}({net})', text[start:end])
            if count != 1:
                sys.exit(f'{self.path}: {name} has {count} pins {pin}')
            text = text[:start] + body + text[end:]
        os.makedirs(f'{args.folder}/{fault}', exist_ok=True)
        open(f'{args.folder}/{fault}/{design}.v', 'w').write(text)
        open(f'{args.folder}/{fault}/expected', 'w').write(expected + '\n')
        changes = [name.lstrip('\\') + f'.{pin} to {net or "nothing"}' for name, pin, net in self.edits]
        print(f'{fault}: {", ".join(changes)}')
        self.edits = []


def middle_link(netlist, flops):
    # the first link past the middle whose scan input comes through a buffer
    for name in flops[len(flops) // 2:]:
        driver = netlist.drivers.get(netlist.cells[name][1]['SI'])
        if driver and buffer.match(netlist.cells[driver[0]][0]):
            return name
    return flops[len(flops) // 2]


def broken(chain):
    return rf'chain {chain}: [0-9]+ of [0-9]+ bits wrong, no marker came out'


# partition: a link's scan input tied low
part = Netlist(args.part, args.part_chains)
chain = part.clocks['clk_core'][2]
part.connect(middle_link(part, part.chain(chain)), 'SI', "1'b0")
part.write('part_si_tied', 'cmp_part', broken(chain))

# partition: a clock gate held shut in shift
gates = sorted(name for name, (cell, *_) in part.cells.items() if cell.startswith('ICG'))
members = {chain: set(part.chain(chain)) for chain in part.lengths}
for gate in gates:
    gated = part.clocked(part.cells[gate][1]['GCLK'])
    chains = sorted(chain for chain, chain_flops in members.items() if chain_flops & gated)
    if chains:
        break
else:
    sys.exit(f'{args.part}: no clock gate drives a flop of a chain')
part.connect(gate, 'ENA', "1'b0")
part.connect(gate, 'SE', "1'b0")
part.write('part_gate_closed', 'cmp_part', rf'chain ({"|".join(map(str, chains))}): [0-9]+ of [0-9]+ bits wrong')

# top: two links' scan inputs swapped in a clk_core chain, which leaves a flop out
top = Netlist(args.top, args.top_chains)
chain = top.clocks['clk_core'][1]
flops = top.chain(chain)
first = flops[len(flops) // 2]
second = flops[len(flops) // 2 + 1]
top.connect(first, 'SI', top.cells[second][1]['SI'])
top.connect(second, 'SI', top.cells[first][1]['SI'])
length = top.lengths[chain]
top.write('top_links_swapped', 'cmp_top',
          rf'chain {chain}: [0-9]+ of [0-9]+ bits wrong, {length} flops expected, the marker came out after {length - 1}$')

# top: a link of the clk_axi chain tied low
chain = top.clocks['clk_axi'][0]
top.connect(middle_link(top, top.chain(chain)), 'SI', "1'b0")
top.write('top_axi_si_tied', 'cmp_top', broken(chain))

# top: a scan output left undriven
chain = top.clocks['clk_core'][-2]
driver, pin = top.drivers[f'scan_out[{chain}]']
top.connect(driver, pin, '')
top.write('top_output_open', 'cmp_top', broken(chain))
