#!/usr/bin/env python3
import argparse
import os
import statistics

parser = argparse.ArgumentParser()
parser.add_argument('--tolerance', type=float, required=True)
parser.add_argument('--corner', nargs=3, action='append', required=True, metavar=('NAME', 'LAYOUT', 'VIEW'))
parser.add_argument('--table', required=True)
args = parser.parse_args()

CHECKS = [('output', 'max'), ('output', 'min'), ('input', 'setup'), ('input', 'hold')]
SHOWN = 10


def report(name, ok, figure):
    print(f'{"PASS" if ok else "FAIL"} {name}: {figure}')


def read_figures(path):
    ports = {}
    arrivals = {}
    clocks = {}
    for line in open(path):
        words = line.split()
        if words[0] == 'clock':
            clocks[words[1]] = (float(words[2]), words[3])
        elif words[3] == 'none':
            ports[(words[0], words[1], words[2])] = None
        else:
            ports[(words[0], words[1], words[2])] = float(words[3])
            if words[0] == 'input':
                arrivals[(words[1], words[2])] = float(words[4])
    return ports, arrivals, clocks


rows = []
for corner, layout_path, view_path in args.corner:
    missing = [path for path in (layout_path, view_path) if not os.path.exists(path)]
    if missing:
        report(f'{corner}_figures', False, f'no figures in {" ".join(missing)}, see the session logs')
        rows.append([corner] + ['-'] * 6)
        continue
    layout, layout_arrivals, layout_clocks = read_figures(layout_path)
    view, view_arrivals, view_clocks = read_figures(view_path)

    # ports timed on one side only
    one_sided = [f'{key[2]} {key[1]} ({"layout" if layout.get(key) is not None else "view"})'
                 for key in sorted(set(layout) | set(view)) if (layout.get(key) is None) != (view.get(key) is None)]
    untimed = sum(1 for key in layout if layout[key] is None and view.get(key) is None)
    report(f'{corner}_timed_ports', not one_sided,
           f'{len(layout) - untimed} figures on both sides, {untimed} untimed on both'
           + (f', {len(one_sided)} on one side only: {", ".join(one_sided[:SHOWN])}' if one_sided else ''))

    row = [corner]
    for direction, kind in CHECKS:
        name = f'{corner}_{direction}_{kind}'
        differences = sorted(((view[key] - layout[key], key[2]) for key in layout
                              if key[:2] == (direction, kind) and layout[key] is not None and view.get(key) is not None),
                             key=lambda item: -abs(item[0]))
        if not differences:
            report(name, False, 'no port timed on both sides')
            row.append('-')
            continue
        worst, port = differences[0]
        over = [(difference, port) for difference, port in differences if abs(difference) > args.tolerance]
        what = 'arrival' if direction == 'output' else 'required time'
        figure = f'worst {worst:+.2f} ps at {port}, {len(differences) - len(over)} of {len(differences)} {what}s within {args.tolerance:g} ps'
        report(name, not over, figure)
        for difference, port in over[:SHOWN]:
            key = (direction, kind, port)
            print(f'  {port}: view {view[key]:.2f} ps, layout {layout[key]:.2f} ps, {difference:+.2f}')
        if len(over) > SHOWN:
            print(f'  and {len(over) - SHOWN} more')
        row.append(f'{worst:+.2f} {port}')

    # The budgets start at the mean clock arrival in the layout and at the
    # clock port in the view, so the slacks differ by that arrival.
    for check in ('setup', 'hold'):
        shifts = [layout_arrivals[key] - view_arrivals[key] for key in layout_arrivals
                  if key[0] == check and key in view_arrivals]
        if shifts:
            print(f'note: {corner} {check} budgets start {statistics.median(shifts):.2f} ps later in the layout than in the view')

    # The view's clock tree paths carry no derate, so they are held to the
    # layout's nominal insertion and the derated one is shown beside it.
    for edge in ('early', 'late'):
        name = f'{corner}_clock_{edge}'
        if f'{edge}_nominal' not in layout_clocks or edge not in view_clocks:
            report(name, False, 'no clock figure')
            row.append('-')
            continue
        modelled, _ = view_clocks[edge]
        nominal, pin = layout_clocks[f'{edge}_nominal']
        derated, _ = layout_clocks[edge]
        report(name, abs(modelled - nominal) <= args.tolerance,
               f'view {modelled:.2f} ps, layout {nominal:.2f} ps nominal and {derated:.2f} ps derated at {pin}')
        row.append(f'{modelled:.2f} / {nominal:.2f} / {derated:.2f}')
    rows.append(row)

header = ['corner', 'output max', 'output min', 'input setup', 'input hold',
          'earliest clock', 'latest clock']
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
with open(args.table, 'w') as table:
    table.write('view minus layout in ps at the worst port, and clock insertion in ps as view / layout nominal / layout derated\n')
    for row in [header] + rows:
        table.write('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + '\n')
