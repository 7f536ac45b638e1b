#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--lef', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--design', required=True)
args = parser.parse_args()

# every coordinate in nanometres
NM = 1000

# DEF orientations as functions of a shape's offset from its pin's location
ORIENTATIONS = {
    'N': lambda x, y: (x, y),
    'W': lambda x, y: (-y, x),
    'S': lambda x, y: (-x, -y),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FW': lambda x, y: (y, x),
    'FS': lambda x, y: (x, -y),
    'FE': lambda x, y: (-y, -x),
}


def report(name, ok, figure):
    print(f'{"PASS" if ok else "FAIL"} {name}: {figure}')


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(pieces, cut):
    left = []
    for piece in pieces:
        if not overlaps(piece, cut):
            left.append(piece)
            continue
        x1, y1, x2, y2 = piece
        if y1 < cut[1]:
            left.append((x1, y1, x2, cut[1]))
        if cut[3] < y2:
            left.append((x1, cut[3], x2, y2))
        low, high = max(y1, cut[1]), min(y2, cut[3])
        if x1 < cut[0]:
            left.append((x1, low, cut[0], high))
        if cut[2] < x2:
            left.append((cut[2], low, x2, high))
    return left


def read_lef(path, design):
    macro = {'found': False, 'pins': {}, 'obstructions': {}, 'size': None, 'origin': (0, 0), 'class': None, 'unsupported': []}
    inside_macro = False
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(';', ' ; ').split()
        if not words:
            continue
        keyword = words[0]
        if keyword == 'MACRO':
            inside_macro = words[1] == design
            macro['found'] = macro['found'] or inside_macro
        elif not inside_macro:
            continue
        elif keyword == 'CLASS' and pin is None and section is None:
            macro['class'] = words[1]
        elif keyword == 'SIZE':
            macro['size'] = (round(float(words[1]) * NM), round(float(words[3]) * NM))
        elif keyword == 'ORIGIN':
            macro['origin'] = (round(float(words[1]) * NM), round(float(words[2]) * NM))
        elif keyword == 'PIN':
            pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            macro['pins'][words[1]] = pin
            section = 'pin'
        elif keyword == 'OBS':
            section = 'obstruction'
        elif keyword == 'DIRECTION' and section == 'pin':
            pin['direction'] = words[1]
        elif keyword == 'USE' and section == 'pin':
            pin['use'] = words[1]
        elif keyword == 'LAYER':
            layer = words[1]
        elif keyword == 'RECT':
            values = [word for word in words[1:] if word != ';']
            if values[0] == 'MASK':
                values = values[2:]
            shape = box(*(round(float(value) * NM) for value in values[:4]))
            if section == 'pin':
                pin['shapes'].append((layer, shape))
            else:
                macro['obstructions'].setdefault(layer, []).append(shape)
        elif keyword in ('POLYGON', 'PATH'):
            macro['unsupported'].append(f'{keyword} on {layer}')
        elif keyword == 'END' and len(words) > 1 and words[1] != ';':
            if words[1] == design:
                inside_macro = False
            elif pin is not None and words[1] in macro['pins']:
                pin = None
                section = None
        elif keyword == 'END' and section == 'obstruction':
            section = None
    return macro


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    points = [(round(int(x) * NM / units), round(int(y) * NM / units)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.search(r'^DIEAREA ([^;]*);', text, re.M).group(1))]
    die = box(min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    rectangular = len(points) == 2 or len({x for x, _ in points}) == 2 and len({y for _, y in points}) == 2

    pins = {}
    unsupported = []
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for statement in section.split(';'):
        words = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        if len(words) < 2 or words[0] != '-':
            continue
        pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
        pins[words[1]] = pin
        ports = [{'shapes': [], 'location': (0, 0), 'orientation': 'N'}]
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ''
            if word == '+' and following == 'PORT':
                if ports[-1]['shapes']:
                    ports.append({'shapes': [], 'location': (0, 0), 'orientation': 'N'})
                index += 2
            elif word == '+' and following in ('DIRECTION', 'USE'):
                pin[following.lower()] = words[index + 2]
                index += 3
            elif word == '+' and following == 'LAYER':
                layer = words[index + 2]
                start = words.index('(', index)
                corners = [round(int(words[start + offset]) * NM / units) for offset in (1, 2, 5, 6)]
                ports[-1]['shapes'].append((layer, corners))
                index = start + 8
            elif word == '+' and following in ('PLACED', 'FIXED', 'COVER'):
                ports[-1]['location'] = (round(int(words[index + 3]) * NM / units), round(int(words[index + 4]) * NM / units))
                ports[-1]['orientation'] = words[index + 6]
                index += 7
            elif word == '+' and following in ('POLYGON', 'VIA'):
                unsupported.append(f'{following} of {words[1]}')
                index += 2
            else:
                index += 1
        for port in ports:
            turn = ORIENTATIONS[port['orientation']]
            px, py = port['location']
            for layer, (x1, y1, x2, y2) in port['shapes']:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                shape = box(px + ax - die[0], py + ay - die[1], px + bx - die[0], py + by - die[1])
                pin['shapes'].append((layer, shape))

    layers = set()
    for name in ('SPECIALNETS', 'NETS'):
        nets = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.M | re.S)
        if nets:
            layers.update(re.findall(r'(?:ROUTED|NEW|FIXED|COVER)\s+([A-Za-z]\w*)\s', nets.group(1)))
    layers.discard('VIRTUAL')
    for pin in pins.values():
        layers.update(layer for layer, _ in pin['shapes'])
    return {'units': units, 'die': die, 'rectangular': rectangular, 'pins': pins, 'layers': layers, 'unsupported': unsupported}


def um(value):
    return f'{value / NM:g}'


def listing(names, limit=8):
    names = sorted(names)
    more = f' and {len(names) - limit} more' if len(names) > limit else ''
    return ', '.join(names[:limit]) + more


macro = read_lef(args.lef, args.design)
layout = read_def(args.def_file)
width = layout['die'][2] - layout['die'][0]
height = layout['die'][3] - layout['die'][1]

if not macro['found']:
    report('abstract_macro', False, f'{args.lef} has no macro {args.design}')
    sys.exit()
report('abstract_macro', macro['class'] == 'BLOCK' and not macro['unsupported'] and not layout['unsupported'],
       f'class {macro["class"]}' + ''.join(f', {item} not read' for item in macro['unsupported'] + layout['unsupported']))

size = macro['size']
report('abstract_size', layout['rectangular'] and size == (width, height) and macro['origin'] == (0, 0),
       f'{um(size[0])} x {um(size[1])} um against a die of {um(width)} x {um(height)} um'
       + ('' if macro['origin'] == (0, 0) else f', origin at {um(macro["origin"][0])} {um(macro["origin"][1])}')
       + ('' if layout['rectangular'] else ', the die is no rectangle'))

# pins
missing = set(layout['pins']) - set(macro['pins'])
extra = set(macro['pins']) - set(layout['pins'])
figure = f'{len(macro["pins"])} in the abstract, {len(layout["pins"])} in the layout'
if missing:
    figure += f', missing {listing(missing)}'
if extra:
    figure += f', not in the layout {listing(extra)}'
report('abstract_pins', not missing and not extra, figure)

common = sorted(set(layout['pins']) & set(macro['pins']))
wrong = [f'{name} {macro["pins"][name]["direction"]} {macro["pins"][name]["use"]}' for name in common
         if (macro['pins'][name]['direction'], macro['pins'][name]['use']) != (layout['pins'][name]['direction'], layout['pins'][name]['use'])]
report('abstract_directions', not wrong, f'{len(common) - len(wrong)} of {len(common)} pins agree' + (f', wrong {listing(wrong, 4)}' if wrong else ''))

# Every rectangle of a pin must lie within a shape of that pin on its layer,
# and every shape of the layout's pin must be reached by one of them.
astray = []
unreached = []
for name in common:
    routed = layout['pins'][name]['shapes']
    abstract = macro['pins'][name]['shapes']
    for layer, shape in abstract:
        if not any(layer == other_layer and inside(shape, other) for other_layer, other in routed):
            astray.append(f'{name} {layer} ({um(shape[0])} {um(shape[1])}) ({um(shape[2])} {um(shape[3])})')
    for layer, shape in routed:
        if not any(layer == other_layer and overlaps(shape, other) for other_layer, other in abstract):
            unreached.append(f'{name} {layer} ({um(shape[0])} {um(shape[1])}) ({um(shape[2])} {um(shape[3])})')
    if not abstract:
        unreached.append(f'{name} has no shape')
shapes = sum(len(macro['pins'][name]['shapes']) for name in common)
figure = f'{shapes - len(astray)} of {shapes} rectangles within the layout\'s pin shapes'
if astray:
    figure += f', outside {listing(astray, 3)}'
if unreached:
    figure += f', layout shapes without a rectangle {listing(unreached, 3)}'
report('abstract_pin_shapes', not astray and not unreached, figure)

# obstruction
# The obstruction must close every layer that the layout uses over the whole
# die, but for the pins of that layer.
die = (0, 0, width, height)
open_layers = []
for layer in sorted(layout['layers']):
    pieces = [die]
    for shape in macro['obstructions'].get(layer, []):
        pieces = subtract(pieces, shape)
    for name in macro['pins']:
        for pin_layer, shape in macro['pins'][name]['shapes']:
            if pin_layer == layer:
                pieces = subtract(pieces, shape)
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in pieces)
    if area > 0:
        first = min(pieces)
        open_layers.append(f'{layer} {area / 1e6:.3f} um2 from ({um(first[0])} {um(first[1])})')
report('abstract_obstruction', not open_layers,
       f'layers of the layout {" ".join(sorted(layout["layers"]))}' + (f', open {listing(open_layers, 3)}' if open_layers else ' closed over the die'))
covered = sum(1 for name in macro['pins'] for layer, shape in macro['pins'][name]['shapes']
              if any(overlaps(shape, other) for other in macro['obstructions'].get(layer, [])))
print(f'note: {covered} pin rectangles lie under the obstruction of their own layer')
