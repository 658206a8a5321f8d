#!/usr/bin/env python3
# ============================================================================
# capture_check.py : captured scan values compared over two random starts
# ============================================================================

import argparse
import sys


def captures(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == 'CAPTURE':
            found[int(fields[1])] = fields[2]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--listing', required=True, help='chain listing written by scan_chains.py')
    parser.add_argument('logs', nargs=2, help='bench logs of two runs from different random starts')
    args = parser.parse_args()

    flops = {}
    for line in open(args.listing):
        number, position, source, name = line.split(None, 3)
        flops.setdefault(int(number), []).append((source, name.strip()))
    first, second = (captures(path) for path in args.logs)

    # Every flop was loaded over its chain, so a captured bit that differs
    # between the runs, or is unknown, depends on state outside the chains.
    # The kit's SRAM model starts with unknown read data, so that is allowed
    # behind a macro alone.
    problems = []
    memory_bits = 0
    for number, chain in sorted(flops.items()):
        if number not in first or number not in second:
            problems.append(f'chain {number}: no captured values in the bench log')
            continue
        if len(first[number]) != len(chain) or len(second[number]) != len(chain):
            problems.append(f'chain {number}: {len(first[number])} captured values for {len(chain)} flops')
            continue
        for position, (source, name) in enumerate(chain):
            one = first[number][position]
            two = second[number][position]
            if one == two and one in '01':
                continue
            if source == 'memory':
                memory_bits += 1
            else:
                problems.append(f'chain {number} position {position}: {name} captured {one} and {two}')

    total = sum(len(chain) for chain in flops.values())
    print(f'capture: {total} flops, {memory_bits} unsettled behind SRAM read data, {len(problems)} elsewhere')
    for problem in problems[:20]:
        print(f'SCAN CAPTURE FAIL {problem}')
    if problems:
        return 1
    print('SCAN CAPTURE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
