#!/usr/bin/env python3
import argparse
import re
import sys

# The specification's limits
SLVT_SHARE_MAX = 35.0
KEEPOUT_UM = 45.0


def instances(netlist):
    cells = []
    pattern = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(', re.M)
    text = open(netlist).read()
    for match in pattern.finditer(text):
        name = match.group(1)
        if name not in ('module', 'input', 'output', 'wire', 'assign', 'endmodule'):
            cells.append(name)
    return cells


def slvt_share(netlists):
    cells = []
    for netlist in netlists:
        cells += [cell for cell in instances(netlist) if cell.endswith(('_SL', '_L', '_R'))]
    if not cells:
        raise SystemExit('no kit cells found in ' + ' '.join(netlists))
    slvt = sum(1 for cell in cells if cell.endswith('_SL'))
    return slvt, len(cells)


def keepout_wires(defpath, layer):
    text = open(defpath).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        raise SystemExit(defpath + ': no UNITS')
    scale = float(units.group(1))
    nets = text[text.index('\nNETS'):text.index('END NETS')]
    found = []
    current = None
    for line in nets.splitlines():
        head = re.match(r'\s*-\s+(\S+)', line)
        if head:
            current = head.group(1)
        segment = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?(\([^;]*)', line)
        if not segment or segment.group(1) != layer:
            continue
        # a patch's RECT holds offsets from its point, not points
        route = re.sub(r'RECT\s*\([^)]*\)', '', segment.group(2))
        points = []
        last = [None, None]
        for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)', route):
            last = [last[0] if x == '*' else float(x) / scale, last[1] if y == '*' else float(y) / scale]
            points.append(tuple(last))
        for x, y in points:
            if x < KEEPOUT_UM and y < KEEPOUT_UM:
                found.append(current)
                break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--top-def', required=True)
    arguments = parser.parse_args()

    failed = 0
    passed = 0

    # each level, and the whole chip with a netlist's copies (PATH*COPIES)
    chip_slvt = chip_total = 0
    for entry in arguments.netlist:
        path, _, copies = entry.partition('*')
        copies = int(copies or 1)
        slvt, total = slvt_share([path])
        chip_slvt += copies * slvt
        chip_total += copies * total
        share = 100.0 * slvt / total
        verdict = 'PASS' if share <= SLVT_SHARE_MAX else 'FAIL'
        print(f'{verdict} slvt_share {path}: {share:.2f}% ({slvt} of {total} cells), limit {SLVT_SHARE_MAX}%')
        passed, failed = (passed + 1, failed) if verdict == 'PASS' else (passed, failed + 1)
    if len(arguments.netlist) > 1:
        share = 100.0 * chip_slvt / chip_total
        verdict = 'PASS' if share <= SLVT_SHARE_MAX else 'FAIL'
        print(f'{verdict} slvt_share chip: {share:.2f}% ({chip_slvt} of {chip_total} cells), limit {SLVT_SHARE_MAX}%')
        passed, failed = (passed + 1, failed) if verdict == 'PASS' else (passed, failed + 1)

    wires = keepout_wires(arguments.top_def, 'M7')
    if not wires:
        print(f'PASS keepout_m7_wires: no M7 wire in the {KEEPOUT_UM} x {KEEPOUT_UM} um keep-out')
        passed += 1
    else:
        print(f'FAIL keepout_m7_wires: {len(wires)} M7 wires in the keep-out, first {wires[0]}')
        failed += 1

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
