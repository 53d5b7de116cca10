#!/usr/bin/env python3
"""Compare the unloaded bits of a capture-test shift run with the prediction run, flop by flop.

The unload of pattern k is load k + 1: its sample j shows, on tst_so[c], the flop at position
length(c) - 1 - j of chain c, for j below the chain's length. Each such bit is compared with the
prediction for that flop, unless the mask list names the flop. A bit that is X or Z in the shift
run is a mismatch. Pattern k took the clk_core window when k is even, the clk_link window when odd.

Exit 0 only when every pattern of every window was compared without a mismatch.
"""

import argparse
import re
import sys

from chains import CHAINS, ChainError, read_chains, verilog_name

WINDOWS = ('core', 'link')
UNLOAD_LINE = re.compile(r'^(\d+) (\d+) ([01xzXZ]{%d})$' % CHAINS)
PREDICT_LINE = re.compile(r'^(\d+) (\S+) ([01])$')
TIMED_LINE = re.compile(r'^(\d+\.\d+) (.*)$')
PATTERN_MARK = re.compile(r'^PATTERN (\d+) ')


class InputError(Exception):
    pass


def window_of(pattern):
    return WINDOWS[pattern % 2]


def read_states(path, patterns):
    """Loaded state: flop -> bit string, one bit per pattern."""
    states = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[1]) != patterns or set(fields[1]) - {'0', '1'}:
                raise InputError(f'{path}:{number}: unparsed line: {line.rstrip()}')
            states[fields[0]] = fields[1]
    return states


def read_prediction(path, patterns, flops):
    predicted = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            match = PREDICT_LINE.match(line.rstrip('\n'))
            if not match:
                raise InputError(f'{path}:{number}: unparsed line: {line.rstrip()}')
            key = (int(match.group(1)), match.group(2))
            if key in predicted:
                raise InputError(f'{path}:{number}: pattern {key[0]} flop {key[1]} predicted twice')
            predicted[key] = match.group(3)
    missing = [(k, name) for k in range(patterns) for name in flops if (k, name) not in predicted]
    if missing:
        raise InputError(f'{path}: {len(missing)} flop states missing, first pattern {missing[0][0]} {missing[0][1]}')
    if len(predicted) != patterns * len(flops):
        raise InputError(f'{path}: {len(predicted)} states, expected {patterns * len(flops)}')
    return predicted


def read_unload(path, patterns, shift_cycles):
    samples = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            match = UNLOAD_LINE.match(line.rstrip('\n'))
            if not match:
                raise InputError(f'{path}:{number}: unparsed line: {line.rstrip()}')
            samples[(int(match.group(1)), int(match.group(2)))] = match.group(3).lower()
    # Loads 1 to patterns unload patterns 0 to patterns - 1
    for load in range(1, patterns + 1):
        for cycle in range(shift_cycles):
            if (load, cycle) not in samples:
                raise InputError(f'{path}: no sample for load {load} cycle {cycle}')
    return samples


def read_masks(path):
    """Mask list: one flop a line, first field; a pin suffix (/D) and escapes are dropped."""
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            name = text.split()[0]
            if '/' in name:
                name = name.rsplit('/', 1)[0]
            names.add(verilog_name(name))
    if not names:
        raise InputError(f'{path}: no mask entries')
    return names


def read_pattern_times(path, patterns):
    """Wall time of each pattern's load and capture from the time-stamped log; the unload-only load
    counts to the last pattern."""
    marks = {}
    end = None
    with open(path) as handle:
        for line in handle:
            match = TIMED_LINE.match(line.rstrip('\n'))
            if not match:
                continue
            stamp = float(match.group(1))
            text = match.group(2)
            mark = PATTERN_MARK.match(text)
            if mark:
                marks[int(mark.group(1))] = stamp
            if text.startswith('BENCH DONE'):
                end = stamp
    if end is None or any(k not in marks for k in range(patterns + 1)):
        raise InputError(f'{path}: pattern marks or BENCH DONE missing')
    times = {}
    for k in range(patterns):
        times[k] = marks[k + 1] - marks[k]
    times[patterns - 1] += end - marks[patterns]
    return times, marks[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--states', required=True, help='loaded state, from gen_patterns.py')
    parser.add_argument('--predict', required=True, help='predicted state after capture')
    parser.add_argument('--unload', required=True, help='tst_so samples of the shift run')
    parser.add_argument('--masks', required=True, action='append', help='mask list; several lists join')
    parser.add_argument('--patterns', type=int, required=True)
    parser.add_argument('--log', required=True, help='time-stamped log of the shift run')
    parser.add_argument('--label', default='capture test')
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        flops = [name for chain in chains for name, _ in chain]
        shift_cycles = max(len(chain) for chain in chains)
        states = read_states(args.states, args.patterns)
        predicted = read_prediction(args.predict, args.patterns, flops)
        samples = read_unload(args.unload, args.patterns, shift_cycles)
        masks = set()
        for path in args.masks:
            masks |= read_masks(path)
        times, startup = read_pattern_times(args.log, args.patterns)
    except (ChainError, InputError, OSError) as error:
        print(f'ERROR: {error}')
        print('0 passed, 1 failed')
        return 1

    flop_set = set(flops)
    unscanned = sorted(masks - flop_set)
    masked_flops = masks & flop_set
    print(f'{args.label}: {len(flops)} scan flops in {len(chains)} chains, {args.patterns} patterns')
    print(f'mask lists {" ".join(args.masks)}: {len(masks)} entries, {len(masked_flops)} scan flops masked,'
          f' {len(unscanned)} entries name no scan flop' + (f' (first {unscanned[0]})' if unscanned else ''))
    if len(states) != len(flops) or set(states) != flop_set:
        print(f'ERROR: {args.states} does not list the flops of {args.chains}')
        print('0 passed, 1 failed')
        return 1

    figures = {window: {'patterns': 0, 'compared': 0, 'masked': 0, 'changed': 0, 'mismatches': [], 'time': 0.0}
               for window in WINDOWS}
    passed = 0
    failed = 0
    for k in range(args.patterns):
        window = figures[window_of(k)]
        window['patterns'] += 1
        window['time'] += times[k]
        mismatches = []
        for c, chain in enumerate(chains):
            length = len(chain)
            for cycle in range(length):
                position = length - 1 - cycle
                name = chain[position][0]
                # tst_so[7:0] is printed MSB first
                seen = samples[(k + 1, cycle)][CHAINS - 1 - c]
                expected = predicted[(k, name)]
                if expected != states[name][k]:
                    window['changed'] += 1
                if name in masked_flops:
                    window['masked'] += 1
                    continue
                window['compared'] += 1
                if seen != expected:
                    mismatches.append((k, name, c, position, seen, expected))
        window['mismatches'].extend(mismatches)
        if mismatches:
            failed += 1
        else:
            passed += 1

    print(f'start-up before the first load: {startup:.1f} s')
    print('window  patterns  bits compared  bits masked  changed by capture  mismatches  wall time')
    for name in WINDOWS:
        window = figures[name]
        print(f'{name:<6}  {window["patterns"]:>8}  {window["compared"]:>13}  {window["masked"]:>11}'
              f'  {window["changed"]:>18}  {len(window["mismatches"]):>10}  {window["time"]:>7.1f} s')
    for name in WINDOWS:
        for k, flop, c, position, seen, expected in figures[name]['mismatches']:
            print(f'MISMATCH window {name} pattern {k}: flop {flop} chain {c} position {position}:'
                  f' unloaded {seen}, predicted {expected}')
    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 and passed == args.patterns else 1


if __name__ == '__main__':
    sys.exit(main())
