#!/usr/bin/env python3
import re
import sys

# With timing off, the clock reaches a flop behind buffers and a clock gate
# some delta cycles after the flops nearer the root, so such a flop could
# take its neighbour's new value instead of the old one. Every register's
# output is therefore delayed by 10 ps, the kit's time step, so that all
# flops have taken the edge before any output moves. Clock gates keep no
# delay, as their output is a clock.
CLOCK_TO_Q = '0.01'
TIMESCALE = '1ns/10ps'
REGISTER = re.compile(r'(DFF|SDF|DHL|DLL)\w+_ASAP7_75t_L$')
OUTPUT = re.compile(r'^(\s*buf) (\((Q|QN), int_fwire_IQN?\);)$', re.M)
NEEDED = ['SDFHx1', 'SDFHx2', 'SDFHx3', 'SDFHx4', 'ICGx1', 'HB1xp67', 'HB2xp67', 'HB3xp67', 'HB4xp67',
          'BUFx2', 'BUFx4', 'BUFx12f', 'CKINVDCx16', 'CKINVDCx20']

source, target = sys.argv[1:3]
text = open(source).read()

# one module at a time, under its own timescale
parts = re.split(r'(?m)^(?=module\s)', text)
timescale = None
names = set()
registers = 0
for index, part in enumerate(parts):
    match = re.match(r'module\s+(\w+)', part)
    if match:
        name = match.group(1)
        names.add(name)
        if REGISTER.match(name):
            if timescale != TIMESCALE:
                sys.exit(f'{source}: {name} is under timescale {timescale}, not {TIMESCALE}')
            body, rest = part.split('endmodule', 1)
            body, count = OUTPUT.subn(rf'\1 #({CLOCK_TO_Q}) \2', body)
            if count != 1:
                sys.exit(f'{source}: {name} has {count} output buffers, not one')
            parts[index] = body + 'endmodule' + rest
            registers += 1
    for scale in re.findall(r'`timescale\s+(\S+)', part):
        timescale = scale

# cells that the routed netlists rely on
missing = [cell for cell in NEEDED if f'{cell}_ASAP7_75t_L' not in names]
if missing:
    sys.exit(f'{source}: no model of {", ".join(missing)}')
if registers == 0:
    sys.exit(f'{source}: no register models')

open(target, 'w').write(''.join(parts))
print(f'{target}: {registers} register models with a clock-to-Q delay of {CLOCK_TO_Q} ns')
