"""Chain description of the stitched netlist, as flow/7_scan_stitch.tcl writes it.

Lines: '# ...' comments; 'chain I tst_si[I] tst_so[I] length N'; then N lines 'POSITION NAME CLOCK' in
shift order (position 0 next to tst_si); 'lockup CHAIN LATCH FROM CLOCK TO CLOCK'. Any other line fails.
Names are kept as the netlist spells them in Verilog, without the escapes of the description.
"""

import re

CHAINS = 8

CHAIN_LINE = re.compile(r'^chain (\d+) tst_si\[(\d+)\] tst_so\[(\d+)\] length (\d+)$')
FLOP_LINE = re.compile(r'^\s+(\d+) (\S+) (\S+)$')
LOCKUP_LINE = re.compile(r'^lockup (\d+) \S+ \S+ \S+ \S+ \S+$')


class ChainError(Exception):
    pass


def verilog_name(name):
    """Drop the description's backslash escapes: u_x.d\\[3\\] -> u_x.d[3]."""
    return re.sub(r'\\(.)', r'\1', name)


def read_chains(path):
    """Return a list of chains, each a list of (name, clock) in shift order."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                index, si, so, length = (int(value) for value in match.groups())
                if index != si or index != so or index in chains:
                    raise ChainError(f'{path}:{number}: bad chain line: {line}')
                chains[index] = {'length': length, 'flops': []}
                current = chains[index]
                continue
            match = FLOP_LINE.match(line)
            if match and current is not None:
                position = int(match.group(1))
                if position != len(current['flops']):
                    raise ChainError(f'{path}:{number}: position {position} out of order')
                current['flops'].append((verilog_name(match.group(2)), match.group(3)))
                continue
            if LOCKUP_LINE.match(line):
                current = None
                continue
            raise ChainError(f'{path}:{number}: unparsed line: {line}')
    if sorted(chains) != list(range(CHAINS)):
        raise ChainError(f'{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}')
    result = []
    seen = set()
    for index in range(CHAINS):
        chain = chains[index]
        if len(chain['flops']) != chain['length']:
            raise ChainError(f'{path}: chain {index} lists {len(chain["flops"])} flops, length {chain["length"]}')
        for name, _ in chain['flops']:
            if name in seen:
                raise ChainError(f'{path}: flop {name} stands twice')
            seen.add(name)
        result.append(chain['flops'])
    return result
