#!/usr/bin/env python3
"""Run-time copy of an SDF for poppy, with the SRAM setup and hold entries made to fit the kit's models.

OpenSTA writes each SRAM setup and hold entry with one COND on both ports, e.g.
  (HOLD (COND A_RW_ACCESS (posedge A_ADDR[0])) (COND A_RW_ACCESS (posedge A_CLK)) (...))
The kit's SRAM model puts the condition on the clock side alone:
  $setuphold(posedge A_CLK &&& A_RW_ACCESS, posedge A_ADDR, ...)
so poppy applies none of these entries, and the model's own 1.0 ns limits stay. The copy drops the
COND of the data port where both ports carry the same one; the limits are the SDF's. Nothing else
changes. Fails when the SDF holds no such entry.

Usage: sdf_check_conds.py SDF_IN SDF_OUT
"""

import re
import sys

# The data port with or without an edge (OpenSTA leaves the edge out where both edges have one limit)
BOTH_COND = re.compile(r'^(\s*\((?:SETUP|HOLD) )\(COND (\w+) (\((?:posedge|negedge) [^()]+\)|[\w\[\]]+)\) (\(COND \2 \((?:posedge|negedge) [^()]+\)\))')


def main():
    if len(sys.argv) != 3:
        print('usage: sdf_check_conds.py SDF_IN SDF_OUT')
        return 2
    count = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], 'w') as target:
        for line in source:
            line, changed = BOTH_COND.subn(r'\1\3 \4', line)
            count += changed
            target.write(line)
    if count == 0:
        print(f'ERROR: {sys.argv[1]} has no setup or hold entry with one COND on both ports')
        return 1
    print(f'{count} setup and hold entries: the data port\'s COND dropped')
    return 0


if __name__ == '__main__':
    sys.exit(main())
