#!/usr/bin/env python3
"""Run a command and copy its output to a log, each line led by the seconds since the start.

Usage: timestamp_lines.py LOG COMMAND [ARGUMENTS...]; exits with the command's status.
"""

import subprocess
import sys
import time


def main():
    if len(sys.argv) < 3:
        print('usage: timestamp_lines.py LOG COMMAND [ARGUMENTS...]')
        return 2
    start = time.monotonic()
    with open(sys.argv[1], 'w') as log:
        process = subprocess.Popen(sys.argv[2:], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors='replace')
        for line in process.stdout:
            log.write(f'{time.monotonic() - start:.3f} {line}')
            log.flush()
        status = process.wait()
        log.write(f'{time.monotonic() - start:.3f} exit {status}\n')
    return status


if __name__ == '__main__':
    sys.exit(main())
