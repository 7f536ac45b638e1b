#!/usr/bin/env python3
import re
import sys

# Writes a copy of the top's netlist in which the AXI read valid register
# takes its next state from a net that nothing drives, so it stays unknown
# through the reset. The four-state check must fail on it.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r'(\\u_axi\.axi_rvalid\$_DFF_P_\s+\(.*?\.D\()([^)]*)(\))', re.S)
text, count = pattern.subn(r'\1xcheck_undriven\3', text, count=1)
if count != 1:
    sys.exit(f'{source}: no AXI read valid register found')
open(target, 'w').write(text)
