#!/usr/bin/env python3
"""Bad input for the capture test: a copy of the chain description with two flops of one chain swapped.

Usage: swap_flops.py CHAINS_IN CHAINS_OUT CHAIN FIRST SECOND
FIRST and SECOND are positions in chain CHAIN; both flops must exist. Every other line is copied.
"""

import re
import sys

FLOP_LINE = re.compile(r'^(\s+)(\d+) (\S+) (\S+)$')
CHAIN_LINE = re.compile(r'^chain (\d+) ')


def main():
    if len(sys.argv) != 6:
        print('usage: swap_flops.py CHAINS_IN CHAINS_OUT CHAIN FIRST SECOND')
        return 2
    source, target = sys.argv[1], sys.argv[2]
    chain, first, second = (int(value) for value in sys.argv[3:6])
    with open(source) as handle:
        lines = handle.readlines()

    # Lines of the two flops
    current = None
    found = {}
    for index, line in enumerate(lines):
        match = CHAIN_LINE.match(line)
        if match:
            current = int(match.group(1))
            continue
        match = FLOP_LINE.match(line.rstrip('\n'))
        if match and current == chain and int(match.group(2)) in (first, second):
            found[int(match.group(2))] = (index, match)
    if first == second or set(found) != {first, second}:
        print(f'ERROR: chain {chain} has no distinct flops at positions {first} and {second}')
        return 1

    # Names swapped, positions kept
    (index_a, match_a), (index_b, match_b) = found[first], found[second]
    lines[index_a] = f'{match_a.group(1)}{first} {match_b.group(3)} {match_b.group(4)}\n'
    lines[index_b] = f'{match_b.group(1)}{second} {match_a.group(3)} {match_a.group(4)}\n'
    with open(target, 'w') as handle:
        handle.write(f'# Bad input written by tests/capture/swap_flops.py: chain {chain} positions {first} and {second} swapped\n')
        handle.writelines(lines)
    print(f'chain {chain}: {match_a.group(3)} (position {first}) and {match_b.group(3)} (position {second}) swapped')
    return 0


if __name__ == '__main__':
    sys.exit(main())
