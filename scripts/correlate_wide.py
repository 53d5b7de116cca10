#!/usr/bin/env python3
"""Flow's timer against sign-off at every endpoint that sign-off reads under a bound.

Reads a table of scripts/correlate_wide.tcl (the flow's worst max-check slack of each endpoint
under its bound) and sign-off's figures of each mode at the slow corner (timing/MODE/CORNER/sta.tsv),
and for every endpoint whose sign-off slack is under --bound gives the difference, flow less
sign-off, in ns: its spread, the count over the tolerance on either side, and the endpoints of the
largest differences. An endpoint that the flow's table lacks reads above the table's bound; it is
counted apart and listed, and the bound given must leave room for it (--bound plus the tolerance
under the table's bound), or the script fails.

Fails on a missing file, an unparsed line, sign-off figures without their end line, and a bound
that the flow's table does not cover.
"""
import argparse
import os
import statistics
import sys

MODES = ("func", "capture", "shift")


def fail(message):
    print(f"correlate_wide: {message}", file=sys.stderr)
    sys.exit(1)


def read_flow(path):
    """The flow's table: its bound and {mode: {endpoint: slack}}."""
    if not os.path.isfile(path):
        fail(f"missing flow table {path}")
    rows = {mode: {} for mode in MODES}
    bound = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# Worst max-check slack of each endpoint under "):
                bound = float(line.split(" under ")[1].split()[0])
                continue
            if not line or line.startswith("#") or line == "mode\tslack_ns\tendpoint":
                continue
            fields = line.split("\t")
            if len(fields) != 3 or fields[0] not in rows:
                fail(f"{path}:{number}: unparsed line: {line}")
            try:
                rows[fields[0]][fields[2]] = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line}")
    if bound is None:
        fail(f"{path}: no line that gives the bound")
    return bound, rows


def read_signoff(path):
    """Worst max-check slack of each endpoint in a sign-off figures file."""
    if not os.path.isfile(path):
        fail(f"missing sign-off figures {path}")
    worst = {}
    ended = False
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "max":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack line")
            if fields[5] not in worst or slack < worst[fields[5]]:
                worst[fields[5]] = slack
    if not ended:
        fail(f"{path}: no end line; the sign-off run did not finish this file")
    if not worst:
        fail(f"{path}: no setup slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="table of scripts/correlate_wide.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the same layout")
    parser.add_argument("--corner", default="slow_1p08V_125C", help="sign-off's name of the corner")
    parser.add_argument("--bound", type=float, default=0.8, help="sign-off slack bound in ns")
    parser.add_argument("--tolerance", type=float, default=0.020, help="difference in ns counted as over")
    parser.add_argument("--list", type=int, default=5, help="endpoints of the largest differences to list")
    parser.add_argument("--report", help="file for the listing")
    parser.add_argument("--trace-table", help="file for the listed endpoints of func and shift, in the"
                        " form of scripts/correlate_setup.tcl's tables, for scripts/correlate_paths.tcl")
    args = parser.parse_args()

    flow_bound, flow = read_flow(args.flow)
    if args.bound + args.tolerance > flow_bound:
        fail(f"bound {args.bound} ns plus tolerance {args.tolerance} ns is over the flow table's {flow_bound} ns")
    traced = []
    lines = [f"flow's timer ({args.flow}) at sign-off's endpoints under {args.bound:.3f} ns ({args.signoff}),"
             f" {args.corner}; difference is flow less sign-off, ns; tolerance {args.tolerance:.3f} ns"]
    for mode in MODES:
        signoff = read_signoff(os.path.join(args.signoff, "timing", mode, args.corner, "sta.tsv"))
        ends = sorted(end for end, slack in signoff.items() if slack < args.bound)
        if not ends:
            lines.append("")
            lines.append(f"mode {mode}: no endpoint under {args.bound:.3f} ns at sign-off")
            continue
        differences = []
        missing = []
        for end in ends:
            if end in flow[mode]:
                differences.append((flow[mode][end] - signoff[end], end, flow[mode][end], signoff[end]))
            else:
                missing.append(end)
        values = [entry[0] for entry in differences]
        optimistic = sum(1 for value in values if value > args.tolerance)
        pessimistic = sum(1 for value in values if value < -args.tolerance)
        lines.append("")
        lines.append(f"mode {mode}: {len(ends)} endpoints under {args.bound:.3f} ns at sign-off")
        if values:
            lines.append(f"  difference: min {min(values):+.3f}, median {statistics.median(values):+.3f},"
                         f" max {max(values):+.3f}")
        lines.append(f"  over +{args.tolerance:.3f} (flow reads better): {optimistic};"
                     f" under -{args.tolerance:.3f} (flow reads worse): {pessimistic};"
                     f" over the flow table's bound {flow_bound:.3f} ns: {len(missing)}")
        for end in missing:
            lines.append(f"    above the flow table's bound: {end} (sign-off {signoff[end]:.3f})")
        ranked = sorted(differences)
        if ranked:
            lines.append(f"  largest differences (flow, sign-off, difference):")
            shown = ranked[:args.list] + [entry for entry in ranked[-args.list:] if entry not in ranked[:args.list]]
            for value, end, flow_slack, signoff_slack in shown:
                lines.append(f"    {flow_slack:7.3f} {signoff_slack:7.3f} {value:+7.3f}  {end}")
                if mode != "capture":
                    traced.append((mode, flow_slack, end))
    if args.trace_table:
        with open(args.trace_table, "w") as table:
            table.write(f"# Endpoints of the largest differences in {args.flow} against {args.signoff}\n")
            table.write("# Generated by scripts/correlate_wide.py; do not edit.\n")
            table.write("mode\trank\tslack_ns\tendpoint\tstartpoint\n")
            ranks = {}
            for mode, slack, end in traced:
                ranks[mode] = ranks.get(mode, 0) + 1
                table.write(f"{mode}\t{ranks[mode]}\t{slack:.4f}\t{end}\t-\n")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")


if __name__ == "__main__":
    main()
