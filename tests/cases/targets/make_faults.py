#!/usr/bin/env python3
import re
import sys

# Bad inputs for the targets check, written at run time from good ones: a
# netlist with every cell in SLVT, and a top DEF with an M7 wire across the
# PLL keep-out.
netlist, top_def, folder = sys.argv[1:4]

text = open(netlist).read()
text, count = re.subn(r'_ASAP7_75t_L\b', '_ASAP7_75t_SL', text)
if count == 0:
    sys.exit(f'{netlist}: no LVT cells')
open(f'{folder}/all_slvt.v', 'w').write(text)

text = open(top_def).read()
start = text.index('\nNETS')
route = re.compile(r'(\+ ROUTED [^\n]*\n)')
match = route.search(text, start)
if not match:
    sys.exit(f'{top_def}: no routed net')
wire = '      NEW M7 ( 10000 2000 ) ( * 30000 )\n'
text = text[:match.end()] + wire + text[match.end():]
open(f'{folder}/keepout_wire.def', 'w').write(text)
