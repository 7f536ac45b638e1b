#!/usr/bin/env python3
import os
import re
import shutil
import sys

# usage: make_faults.py VIEWS DESIGN FOLDER
# Each fault is a copy of the views with one file spoiled: an output arc of
# the slow view and an input's hold check of the fast view 20% longer, a pin
# of the abstract moved two pitches along its edge, and the abstract's M2
# obstruction gone.
views, design, folder = sys.argv[1:4]
files = [f'{design}.lef'] + [f'{design}_{corner}.lib' for corner in ('slow', 'typical', 'fast')]


def closing(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        depth += {'{': 1, '}': -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f'group at {start} is not closed')


# every table of the pin's timing groups of one type, times the factor
def scaled(text, pin, timing_type, factor):
    start = text.index(f'pin("{pin}") {{')
    end = closing(text, start)
    number = re.compile(r'-?\d+(?:\.\d+)?')
    table = re.compile(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\()([^)]*)\)')
    pieces = []
    at = 0
    count = 0
    for match in re.finditer(r'timing\(\) \{', text[start:end]):
        group_start = start + match.start()
        group_end = closing(text, group_start)
        group = text[group_start:group_end]
        if f'timing_type : {timing_type};' in group:
            group, tables = table.subn(lambda found: found.group(1) + number.sub(
                lambda value: f'{float(value.group()) * factor:.2f}', found.group(2)) + ')', group)
            count += tables
        pieces += [text[at:group_start], group]
        at = group_end
    if count == 0:
        sys.exit(f'pin {pin} has no {timing_type} tables')
    return ''.join(pieces) + text[at:]


def fault(name, spoiled, change):
    target = os.path.join(folder, name)
    os.makedirs(target, exist_ok=True)
    for file in files:
        shutil.copyfile(os.path.join(views, file), os.path.join(target, file))
    path = os.path.join(target, spoiled)
    text = open(path).read()
    open(path, 'w').write(change(text))


fault('arc_scaled', f'{design}_slow.lib', lambda text: scaled(text, 'sum_valid', 'rising_edge', 1.2))
fault('hold_scaled', f'{design}_fast.lib', lambda text: scaled(text, 'cmp_valid', 'hold_rising', 1.2))


def moved(text):
    pattern = re.compile(r'(PIN pat_expect\[5\]\n(?:(?!  END ).*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)')
    match = pattern.search(text)
    if not match:
        sys.exit('pin pat_expect[5] has no rectangle')
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    rectangle = f'{x1 + 1.152:.3f} {y1:.3f} {x2 + 1.152:.3f} {y2:.3f}'
    return text[:match.start(2)] + rectangle + text[match.end(5):]


fault('pin_moved', f'{design}.lef', moved)


def opened(text):
    text, count = re.subn(r'\n    LAYER M2 ;\n(?:     RECT [^\n]*\n)+', '\n', text)
    if count == 0:
        sys.exit('the abstract has no M2 obstruction')
    return text


fault('obstruction_gap', f'{design}.lef', opened)
