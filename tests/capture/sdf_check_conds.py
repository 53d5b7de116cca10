#!/usr/bin/env python3
"""Run-time copy of an SDF for the simulator: SRAM setup and hold entries made to fit the kit's models.

OpenSTA writes each SRAM setup and hold entry with one COND on both ports, e.g.
  (HOLD (COND A_RW_ACCESS (posedge A_ADDR[0])) (COND A_RW_ACCESS (posedge A_CLK)) (...))
The kit's SRAM model puts the condition on the clock side alone:
  $setuphold(posedge A_CLK &&& A_RW_ACCESS, posedge A_ADDR, ...)
so the simulator applies none of these entries, and the model's own 1.0 ns limits stay. The copy drops the
COND of the data port where both ports carry the same one; the limits are the SDF's. Nothing else
changes. An SDF whose SRAM entries carry no COND (flow/handoff/write_sdf.tcl writes them so) is
copied unchanged. Fails when the SDF holds no setup or hold entry on an SRAM clock (A_CLK, B_CLK).

Usage: sdf_check_conds.py SDF_IN SDF_OUT
"""

import re
import sys

# The data port with or without an edge (OpenSTA leaves the edge out where both edges have one limit)
SRAM_CHECK = re.compile(r'^\s*\((?:SETUP|HOLD) .*\(posedge [AB]_CLK\)')
BOTH_COND = re.compile(r'^(\s*\((?:SETUP|HOLD) )\(COND (\w+) (\((?:posedge|negedge) [^()]+\)|[\w\[\]]+)\) (\(COND \2 \((?:posedge|negedge) [^()]+\)\))')


def main():
    if len(sys.argv) != 3:
        print('usage: sdf_check_conds.py SDF_IN SDF_OUT')
        return 2
    count = 0
    sram_checks = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], 'w') as target:
        for line in source:
            if SRAM_CHECK.match(line):
                sram_checks += 1
            line, changed = BOTH_COND.subn(r'\1\3 \4', line)
            count += changed
            target.write(line)
    if sram_checks == 0:
        print(f'ERROR: {sys.argv[1]} has no setup or hold entry on an SRAM clock')
        return 1
    print(f'{sram_checks} setup and hold entries on A_CLK or B_CLK; {count} entries with the data port\'s COND dropped')
    return 0


if __name__ == '__main__':
    sys.exit(main())
