#!/usr/bin/env python3
import argparse
import re
import sys

from flush import read_chains

PASS = re.compile(r'chain (\d+): (\d+) flops, (\d+) bits checked, pass$')
FAIL = re.compile(r'ERROR: .*: (chain (\d+): .*)$')
MISMATCH = re.compile(r'chain \d+: shift \d+ gives \w, expected [01]$')
SCOPE = re.compile(r'\s+Time: \d+\s+Scope: ')
SHOWN = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--chains', action='append', required=True, help='chain report, with :OFFSET for a block')
    arguments = parser.parse_args()

    expected = {}
    for argument in arguments.chains:
        expected.update(read_chains(argument))

    # what the bench says of each chain
    passed = {}
    problems = []
    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        lines = []
        problems.append(f'no log: {error}')
    for line in lines:
        if match := PASS.match(line):
            chain, flops, bits = (int(field) for field in match.groups())
            if chain in passed:
                problems.append(f'chain {chain} passes twice')
            passed[chain] = (flops, bits)
        elif match := FAIL.match(line):
            problems.append(match.group(1))
        elif MISMATCH.match(line):
            problems.append(line)
        elif line.strip() and not SCOPE.match(line):
            problems.append(f'unparsed line: {line.strip()}')

    # every chain of the reports, once, at its length
    failed = []
    for chain, length in sorted(expected.items()):
        if chain not in passed:
            failed.append(chain)
            if not any(problem.startswith(f'chain {chain}:') for problem in problems):
                problems.append(f'chain {chain}: no result')
        elif passed[chain][0] != length or passed[chain][1] <= 0:
            failed.append(chain)
            problems.append(f'chain {chain}: {passed[chain][0]} flops and {passed[chain][1]} bits checked, '
                            f'the report has {length} flops')
    for chain in sorted(set(passed) - set(expected)):
        problems.append(f'chain {chain}: in the log but in no report')

    flops = sum(expected.values())
    bits = sum(bits for _, bits in passed.values())
    if problems:
        for problem in problems[:SHOWN]:
            print(f'FAIL {arguments.design}: {problem}')
        if len(problems) > SHOWN:
            print(f'FAIL {arguments.design}: {len(problems) - SHOWN} more problems, see {arguments.log}')
        print(f'FAIL {arguments.design}: {len(failed)} of {len(expected)} chains failed, {len(problems)} problems')
        sys.exit(1)
    print(f'PASS {arguments.design}: {len(expected)} chains, {flops} flops, {bits} bits checked')


if __name__ == '__main__':
    main()
