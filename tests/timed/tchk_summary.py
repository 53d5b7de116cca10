#!/usr/bin/env python3
"""Timing check violations of a timed controller run, by kind.

Reads the simulator's report (-tchk_report: tab-separated t, instance, cell, check, t_ref, t_event,
limit, short_by; times in ps) and sorts each row into one of four kinds:
  - clock paths: any pulse-width check, or any check of a cell of u_occ_core, u_occ_link or
    u_tclk_apb other than a synchronizer's first stage;
  - before the first segment: earlier than SETTLE_PS, while the design leaves X and reset;
  - synchronizer first stages: the first flop of a two-flop synchronizer, whose input is
    asynchronous by design (tst_cap_*, rst_n, the crossings of the specification, section 11.2);
  - other data paths.
Exits 1 on a clock-path violation, an unparsed row or a missing report.
Usage: tchk_summary.py REPORT SETTLE_PS
"""
import re
import sys

CONTROLLER = re.compile(r"\.(u_occ_core|u_occ_link|u_tclk_apb)\.")


def main():
    if len(sys.argv) != 3:
        print("ERROR: usage: tchk_summary.py REPORT SETTLE_PS")
        sys.exit(1)
    report, settle = sys.argv[1], int(sys.argv[2])
    groups = {"clock paths": 0, "before the first segment": 0, "synchronizer first stages": 0,
              "other data paths": 0}
    clock_rows = []
    data_rows = []
    try:
        handle = open(report)
    except OSError as error:
        print(f"ERROR: no timing check report: {error}")
        sys.exit(1)
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["t", "instance", "cell", "check"]:
            print(f"ERROR: unparsed header of {report}")
            sys.exit(1)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 8 or not fields[0].isdigit():
                print(f"ERROR: unparsed row of {report}: {line.strip()}")
                sys.exit(1)
            instance = fields[1]
            first_stage = "sync_stage1" in instance
            if fields[3] == "$width" or (CONTROLLER.search(instance) and not first_stage):
                groups["clock paths"] += 1
                clock_rows.append(line.strip())
            elif int(fields[0]) < settle:
                groups["before the first segment"] += 1
            elif first_stage:
                groups["synchronizer first stages"] += 1
            else:
                groups["other data paths"] += 1
                data_rows.append(line.strip())
    print("timing check violations: " + ", ".join(f"{name} {count}" for name, count in groups.items()))
    for row in data_rows[:10]:
        print(f"  data path (ps): {row}")
    for row in clock_rows[:20]:
        print(f"ERROR: clock path violation (ps): {row}")
    sys.exit(1 if clock_rows else 0)


if __name__ == "__main__":
    main()
