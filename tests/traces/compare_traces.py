#!/usr/bin/env python3
"""Compares the port traces of one bench run on the reference RTL and on the RTL under test.

Usage: compare_traces.py RUN REF_PREFIX TEST_PREFIX [--label=NAME] [--no-frames] [--no-words]

REF_PREFIX and TEST_PREFIX name the trace files that tests/traces/trace_probe.sv wrote
(PREFIX.core, .lnk_o, .apb, .lnk_i, .scan). The pass rule ("Port-trace comparison", section "Pass rule"):
the clk_core trace equal edge for edge, and the lnk_o words equal in order. The APB,
lnk_i_ready and tst_so traces are compared and reported, outside the pass rule.
--no-frames and --no-words name a run that is known to have no smp_o frame or no lnk_o
word; otherwise an empty trace fails. NAME (default RUN) starts each printed line, e.g.
minreset_seed2.

Prints one line a trace and a COUNTS line. Exit 0 when the run passes, 1 on a
difference, an empty trace or a sampling difference of the probe, 2 on a missing,
incomplete or unparsed trace.
"""

import sys


class TraceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")


def check_header(path, lines, run):
    if not lines or not lines[0].startswith("# port trace of sundog_ebc, run "):
        raise TraceError(f"{path}: no header line")
    name = lines[0][len("# port trace of sundog_ebc, run "):].split(":")[0]
    if name != run:
        raise TraceError(f"{path}: trace of run {name}, {run} expected")


def parse_end(path, line, keys):
    """END line: 'END key value key value ...' with exactly the given keys."""
    fields = line.split()
    if len(fields) != 1 + 2 * len(keys) or fields[0] != "END":
        raise TraceError(f"{path}: last line is not an END line (trace incomplete): {line!r}")
    values = {}
    for position, key in enumerate(keys):
        if fields[1 + 2 * position] != key:
            raise TraceError(f"{path}: END line without {key}: {line!r}")
        try:
            values[key] = int(fields[2 + 2 * position])
        except ValueError:
            raise TraceError(f"{path}: END line with a bad {key}: {line!r}")
    return values


def read_changes(path, run, tag, width, end_keys):
    """Change-encoded trace: lines 'TAG EDGE FIELD...' with rising edges counted from 1.

    Returns (changes, end): changes is a list of (edge, tuple of fields), end the END values.
    """
    lines = read_lines(path)
    check_header(path, lines, run)
    body = [line for line in lines[1:] if line != ""]
    if not body:
        raise TraceError(f"{path}: no END line (trace incomplete)")
    end = parse_end(path, body[-1], end_keys)
    changes = []
    last_edge = 0
    for number, line in enumerate(body[:-1], start=2):
        fields = line.split()
        if len(fields) != 2 + width or fields[0] != tag:
            raise TraceError(f"{path}:{number}: unparsed line {line!r}")
        try:
            edge = int(fields[1])
        except ValueError:
            raise TraceError(f"{path}:{number}: unparsed edge in {line!r}")
        if edge <= last_edge or (not changes and edge != 1):
            raise TraceError(f"{path}:{number}: edge {edge} out of order")
        changes.append((edge, tuple(fields[2:])))
        last_edge = edge
    if end["edges"] < last_edge or (end["edges"] > 0 and not changes):
        raise TraceError(f"{path}: END edges {end['edges']} disagrees with the last line (edge {last_edge})")
    return changes, end


def read_words(path, run):
    lines = read_lines(path)
    check_header(path, lines, run)
    body = [line for line in lines[1:] if line != ""]
    if not body:
        raise TraceError(f"{path}: no END line (trace incomplete)")
    end = parse_end(path, body[-1], ["words"])
    words = []
    for number, line in enumerate(body[:-1], start=2):
        fields = line.split()
        if len(fields) != 2 or fields[0] != "W" or len(fields[1]) != 8:
            raise TraceError(f"{path}:{number}: unparsed line {line!r}")
        try:
            words.append(int(fields[1], 16))
        except ValueError:
            raise TraceError(f"{path}:{number}: unparsed word {line!r}")
    if len(words) != end["words"]:
        raise TraceError(f"{path}: {len(words)} words, END line says {end['words']}")
    return words


def segments(changes, edges):
    """(first edge, last edge, value) for each run of equal values."""
    result = []
    for position, (edge, value) in enumerate(changes):
        last = changes[position + 1][0] - 1 if position + 1 < len(changes) else edges
        result.append((edge, last, value))
    return result


def count_edges(changes, edges, field, wanted):
    """Edges whose field holds the wanted value."""
    return sum(last - first + 1 for first, last, value in segments(changes, edges) if value[field] == wanted)


def compare_changes(ref_changes, ref_edges, test_changes, test_edges):
    """First edge at which the two traces differ and the number of differing edges up to the shorter
    trace's end. Returns (first edge or None, ref value, test value, differing edges)."""
    points = sorted({edge for edge, _ in ref_changes} | {edge for edge, _ in test_changes})
    limit = min(ref_edges, test_edges)
    points = [edge for edge in points if edge <= limit]
    first = None
    first_values = (None, None)
    differing = 0
    ref_index = -1
    test_index = -1
    for position, edge in enumerate(points):
        while ref_index + 1 < len(ref_changes) and ref_changes[ref_index + 1][0] <= edge:
            ref_index += 1
        while test_index + 1 < len(test_changes) and test_changes[test_index + 1][0] <= edge:
            test_index += 1
        ref_value = ref_changes[ref_index][1]
        test_value = test_changes[test_index][1]
        if ref_value != test_value:
            last = points[position + 1] - 1 if position + 1 < len(points) else limit
            differing += last - edge + 1
            if first is None:
                first = edge
                first_values = (ref_value, test_value)
    return first, first_values[0], first_values[1], differing


def describe_core(ref_value, test_value):
    parts = []
    if ref_value[0] != test_value[0]:
        parts.append(f"smp_o_valid ref {ref_value[0]} test {test_value[0]}")
    if ref_value[1] != test_value[1]:
        ref_data = int(ref_value[1], 16)
        test_data = int(test_value[1], 16)
        channels = [channel for channel in range(16)
                    if (ref_data >> (16 * channel)) & 0xFFFF != (test_data >> (16 * channel)) & 0xFFFF]
        first = channels[0]
        parts.append(f"smp_o_data channels {','.join(str(c) for c in channels)} differ, "
                     f"smp_o_data[{16 * first + 15}:{16 * first}] ref {(ref_data >> (16 * first)) & 0xFFFF:04x} "
                     f"test {(test_data >> (16 * first)) & 0xFFFF:04x}; "
                     f"smp_o_data ref {ref_value[1]} test {test_value[1]}")
    return "; ".join(parts)


def describe_fields(names, ref_value, test_value):
    return "; ".join(f"{name} ref {ref} test {test}"
                     for name, ref, test in zip(names, ref_value, test_value) if ref != test)


def removed_words(longer, shorter):
    """Number of words of longer that shorter lacks when shorter is longer with words removed and the
    rest in order; None otherwise."""
    position = 0
    for word in longer:
        if position < len(shorter) and shorter[position] == word:
            position += 1
    if position == len(shorter):
        return len(longer) - len(shorter)
    return None


def word_difference(ref_words, test_words):
    """What kind of difference two unequal word lists show, for the report only."""
    if sorted(ref_words) == sorted(test_words):
        return "the same words in another order"
    missing = removed_words(ref_words, test_words)
    if missing is not None:
        return f"the test's words are the reference's with {missing} removed, the rest in order"
    extra = removed_words(test_words, ref_words)
    if extra is not None:
        return f"the test's words are the reference's with {extra} added, the rest in order"
    return "words changed or reordered"


def decode(word):
    step = (word >> 16) & 0xFFF
    if step >= 0x800:
        step -= 0x1000
    return f"{word:08x} (chan {word >> 28}, step {step:+d}, index {(word >> 10) & 63}, frac {word & 1023})"


def compare_clocked(run, what, ref_trace, test_trace, describe):
    """Report line and differing flag of a change-encoded trace."""
    ref_changes, ref_end = ref_trace
    test_changes, test_end = test_trace
    first, ref_value, test_value, differing = compare_changes(ref_changes, ref_end["edges"],
                                                              test_changes, test_end["edges"])
    if first is not None:
        return True, (f"{run}: {what} DIFFERS at edge {first}: {describe(ref_value, test_value)}; "
                      f"{differing} edges differ")
    if ref_end["edges"] != test_end["edges"]:
        shorter = min(ref_end["edges"], test_end["edges"])
        return True, (f"{run}: {what} DIFFERS at edge {shorter + 1}: ref has {ref_end['edges']} edges, "
                      f"test {test_end['edges']}; equal up to edge {shorter}")
    return False, f"{run}: {what} equal, {ref_end['edges']} edges"


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    options = [arg for arg in sys.argv[1:] if arg.startswith("--")]
    unknown = [option for option in options
               if option not in ("--no-frames", "--no-words") and not option.startswith("--label=")]
    if len(args) != 3 or unknown:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    bench_run, ref_prefix, test_prefix = args
    run = bench_run
    for option in options:
        if option.startswith("--label="):
            run = option[len("--label="):]
    frames_expected = "--no-frames" not in options
    words_expected = "--no-words" not in options

    try:
        traces = {}
        for side, prefix in (("ref", ref_prefix), ("test", test_prefix)):
            traces[side] = {
                "core": read_changes(prefix + ".core", bench_run, "CORE", 2, ["edges", "frames", "sample_errors"]),
                "lnk_o": read_words(prefix + ".lnk_o", bench_run),
                "apb": read_changes(prefix + ".apb", bench_run, "APB", 3, ["edges", "answers", "sample_errors"]),
                "lnk_i": read_changes(prefix + ".lnk_i", bench_run, "LNKI", 1, ["edges", "sample_errors"]),
                "scan": read_changes(prefix + ".scan", bench_run, "SCAN", 1, ["edges"]),
            }
            core_changes, core_end = traces[side]["core"]
            frames = count_edges(core_changes, core_end["edges"], 0, "1")
            if frames != core_end["frames"]:
                raise TraceError(f"{prefix}.core: {frames} edges with smp_o_valid 1, END line says {core_end['frames']}")
    except TraceError as error:
        print(f"{run}: TRACE ERROR: {error}")
        return 2

    failed = False
    ref = traces["ref"]
    test = traces["test"]

    # clk_core ports, edge for edge
    differs, line = compare_clocked(run, "clk_core", ref["core"], test["core"], describe_core)
    failed |= differs
    print(line + f"; frames ref {ref['core'][1]['frames']} test {test['core'][1]['frames']}")

    # lnk_o words in order, their cycle free
    ref_words = ref["lnk_o"]
    test_words = test["lnk_o"]
    first = next((i for i in range(min(len(ref_words), len(test_words))) if ref_words[i] != test_words[i]), None)
    if first is not None:
        failed = True
        print(f"{run}: lnk_o DIFFERS at word {first + 1}: ref {decode(ref_words[first])} "
              f"test {decode(test_words[first])}; words ref {len(ref_words)} test {len(test_words)}; "
              f"{word_difference(ref_words, test_words)}")
    elif len(ref_words) != len(test_words):
        failed = True
        shorter = min(len(ref_words), len(test_words))
        longer = ref_words if len(ref_words) > len(test_words) else test_words
        side = "ref" if len(ref_words) > len(test_words) else "test"
        print(f"{run}: lnk_o DIFFERS at word {shorter + 1}: words ref {len(ref_words)} test {len(test_words)}; "
              f"the first {shorter} equal, {side} word {shorter + 1} is {decode(longer[shorter])}; "
              f"{word_difference(ref_words, test_words)}")
    else:
        print(f"{run}: lnk_o equal in order, {len(ref_words)} words")

    # Outside the pass rule
    apb_names = ("apb_pready", "apb_pslverr", "apb_prdata")
    for key, what, describe in (
            ("apb", "clk_apb (outside the pass rule)", lambda r, t: describe_fields(apb_names, r, t)),
            ("lnk_i", "lnk_i_ready on clk_link (outside the pass rule)",
             lambda r, t: describe_fields(("lnk_i_ready",), r, t)),
            ("scan", "tst_so on clk_scan (outside the pass rule)", lambda r, t: describe_fields(("tst_so",), r, t))):
        _, line = compare_clocked(run, what, ref[key], test[key], describe)
        if key == "apb":
            line += f"; answers ref {ref['apb'][1]['answers']} test {test['apb'][1]['answers']}"
        print(line)

    # Empty traces and the probe's sampling check
    for side in ("ref", "test"):
        if frames_expected and traces[side]["core"][1]["frames"] == 0:
            failed = True
            print(f"{run}: EMPTY: no smp_o frame in the {side} trace")
        if words_expected and len(traces[side]["lnk_o"]) == 0:
            failed = True
            print(f"{run}: EMPTY: no lnk_o word in the {side} trace")
        samples = sum(traces[side][key][1]["sample_errors"] for key in ("core", "apb", "lnk_i"))
        if samples:
            failed = True
            print(f"{run}: SAMPLING: {samples} edges of the {side} trace differ from the falling edge before")

    print(f"COUNTS {run} core_edges {ref['core'][1]['edges']} frames {ref['core'][1]['frames']} "
          f"lnk_o_words {len(ref_words)} apb_edges {ref['apb'][1]['edges']} apb_answers {ref['apb'][1]['answers']} "
          f"test_frames {test['core'][1]['frames']} test_lnk_o_words {len(test_words)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
