#!/usr/bin/env python3
"""Setup slack of the flow's timer beside sign-off's, endpoint by endpoint.

Reads the table of scripts/correlate_setup.tcl (the 10 worst setup endpoints of each mode at the
slow corner, as the flow's timer reads them) and, for the same endpoints, the slack that sign-off's
timing run of each mode at the slow corner wrote in its figures file (timing/MODE/CORNER/sta.tsv of
the sign-off output folder). Prints both and the difference, flow less sign-off, in ns.

Fails on a missing or unreadable file, a mode without its 10 rows, an endpoint that sign-off's
figures do not hold, and a difference over the tolerance (unless --list-only).
"""
import argparse
import os
import sys

MODES = ("func", "capture", "shift")
ENDPOINTS = 10


def fail(message):
    print(f"correlate_setup: {message}", file=sys.stderr)
    sys.exit(1)


def read_flow(path):
    """Rows of the flow's table: {mode: [(rank, slack, endpoint, startpoint)]}."""
    if not os.path.isfile(path):
        fail(f"missing flow table {path}")
    rows = {mode: [] for mode in MODES}
    header_seen = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == ["mode", "rank", "slack_ns", "endpoint", "startpoint"]:
                header_seen = True
                continue
            if len(fields) != 5 or fields[0] not in rows:
                fail(f"{path}:{number}: unparsed line: {line}")
            try:
                rank = int(fields[1])
                slack = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line}")
            rows[fields[0]].append((rank, slack, fields[3], fields[4]))
    if not header_seen:
        fail(f"{path}: no header line")
    for mode, entries in rows.items():
        if len(entries) != ENDPOINTS:
            fail(f"{path}: mode {mode} has {len(entries)} rows, not {ENDPOINTS}")
    return rows


def read_signoff(path):
    """Worst max-check slack of each endpoint in a sign-off figures file: {pin: (slack, check)}."""
    if not os.path.isfile(path):
        fail(f"missing sign-off figures {path}")
    worst = {}
    ended = False
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != "max":
                continue
            # slack, max, check, port flag, slack in ns, endpoint, startpoint
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack line")
            pin = fields[5]
            if pin not in worst or slack < worst[pin][0]:
                worst[pin] = (slack, fields[2])
    if not ended:
        fail(f"{path}: no end line; the sign-off run did not finish this file")
    if not worst:
        fail(f"{path}: no setup slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="table of scripts/correlate_setup.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the same layout")
    parser.add_argument("--corner", default="slow_1p08V_125C", help="sign-off's name of the corner")
    parser.add_argument("--tolerance", type=float, default=0.020, help="largest difference in ns")
    parser.add_argument("--report", help="file for the comparison table")
    parser.add_argument("--list-only", action="store_true",
                        help="list differences over the tolerance without failing on them")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    lines = [f"flow's timer ({args.flow}) against sign-off ({args.signoff}), {args.corner},"
             f" setup slack in ns; difference is flow less sign-off; tolerance {args.tolerance:.3f} ns"]
    over = 0
    for mode in MODES:
        signoff = read_signoff(os.path.join(args.signoff, "timing", mode, args.corner, "sta.tsv"))
        lines.append("")
        lines.append(f"mode {mode}")
        lines.append(f"  {'#':>2} {'flow':>8} {'sign-off':>9} {'diff':>8}  {'check':<9} endpoint")
        for rank, slack, endpoint, _start in flow[mode]:
            if endpoint not in signoff:
                fail(f"mode {mode}: endpoint {endpoint} not in sign-off's figures")
            signoff_slack, check = signoff[endpoint]
            difference = slack - signoff_slack
            mark = ""
            if abs(difference) > args.tolerance:
                mark = "  over"
                over += 1
            lines.append(f"  {rank:>2} {slack:8.3f} {signoff_slack:9.3f} {difference:+8.3f}  {check:<9} {endpoint}{mark}")
    total = ENDPOINTS * len(MODES)
    lines.append("")
    lines.append(f"{total - over} of {total} endpoints within {args.tolerance:.3f} ns of sign-off")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    if over and not args.list_only:
        fail(f"{over} of {total} endpoints differ from sign-off by more than {args.tolerance:.3f} ns")


if __name__ == "__main__":
    main()
