#!/bin/bash
# Port-trace comparison of two RTL versions over every run of the locked bench
# ("Port-trace comparison", section "Use").
# Usage: [REF_RTL_DIR=DIR] [RTL_DIR=DIR] [TRACES_OUT=DIR] [TRACE_DEFINES=...] tests/traces/run_traces.sh [RUN[:SEED] ...]
#   REF_RTL_DIR  reference RTL: its files replace the same-named files of rtl/ (default rtl/release_1.3)
#   RTL_DIR      RTL under test, a folder of every RTL file (default rtl)
#   TRACES_OUT   folder of the run logs, traces and summary (default build/traces/cmp_NAME,
#                NAME the last part of RTL_DIR); builds go to build/traces/obj
#   TRACE_DEFINES extra Verilator options for both builds, e.g. +define+TRACE_PROBE_SAMPLE_LATE
# Runs: the run list of tests/run_bench.sh unless RUN[:SEED] are given.
# Exit 0 only when every run passes its bench on both RTLs and every trace compares equal under the
# pass rule; exit 1 on a difference, a missing, incomplete or empty trace, a failed build or a failed
# bench run; exit 2 when the reference or the RTL under test is missing, or TRACES_OUT is not under build/.

set -u
cd "$(dirname "$0")/../.."

# Runs known to have no lnk_o word, and no smp_o frame, on release 1.3's RTL
# ("Port-trace comparison", section "Figures"); every other run must have some.
NO_WORDS_RUNS="close window fullqueue apb corestop reset saturation shift"
NO_FRAMES_RUNS=""

runs="$*"
if [ -z "$runs" ]; then
    runs="workload close window fullqueue crossing apb corestop reset saturation minreset:1 minreset:2 minreset:3 shift"
fi

ref_dir=${REF_RTL_DIR:-rtl/release_1.3}
rtl_dir=${RTL_DIR:-rtl}
out=${TRACES_OUT:-build/traces/cmp_$(basename "$rtl_dir")}
defines=${TRACE_DEFINES:-}
obj_root=build/traces/obj

# Inputs. The output folder is emptied, so it must lie under build/
case "$out" in
    *..*) out_ok=0 ;;
    build/?*) out_ok=1 ;;
    *) out_ok=0 ;;
esac
if [ $out_ok = 0 ]; then
    echo "ERROR: TRACES_OUT=$out is not a folder under build/"
    exit 2
fi
if [ ! -d "$ref_dir" ]; then
    if [ -z "${REF_RTL_DIR:-}" ]; then
        echo "ERROR: no reference RTL: rtl/release_1.3 does not exist. Give REF_RTL_DIR, a folder whose files"
        echo "       replace the same-named files of rtl/ (for example release 1.3's files of every module changed since)."
    else
        echo "ERROR: no reference RTL: REF_RTL_DIR=$ref_dir does not exist"
    fi
    exit 2
fi
if [ -z "$(ls "$ref_dir"/*.v 2> /dev/null)" ]; then
    echo "ERROR: the reference folder $ref_dir holds no .v file"
    exit 2
fi
if [ -z "$(ls "$rtl_dir"/*.v 2> /dev/null)" ]; then
    echo "ERROR: the RTL under test $rtl_dir holds no .v file"
    exit 2
fi
for tool in python3 bc timeout xargs; do
    if ! command -v $tool > /dev/null; then
        echo "ERROR: $tool not found"
        exit 2
    fi
done

rm -rf "$out"
mkdir -p "$out/ref" "$out/test"

# Reference file list: rtl/*.v, each replaced by the same-named file of the reference folder,
# and any file of the reference folder that rtl/ does not have
for file in rtl/*.v; do
    if [ -f "$ref_dir/$(basename "$file")" ]; then
        echo "$ref_dir/$(basename "$file")"
    else
        echo "$file"
    fi
done > "$out/ref.files"
for file in "$ref_dir"/*.v; do
    if [ ! -f "rtl/$(basename "$file")" ]; then
        echo "$file"
    fi
done >> "$out/ref.files"
ls "$rtl_dir"/*.v > "$out/test.files"
echo "reference: rtl/ with $(ls "$ref_dir"/*.v | wc -l) files of $ref_dir in place"
echo "under test: $rtl_dir ($(wc -l < "$out/test.files") files)"

# Builds, one after the other, 4 threads each
start=$(date +%s)
for side in ref test; do
    tests/traces/build_probe_bench.sh "$out/$side.files" "$obj_root" $defines > "$out/$side.build" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        cat "$out/$side.build"
        echo "ERROR: build of the $side RTL failed"
        echo "PORT TRACES FAIL"
        exit 1
    fi
    # The last line is the binary's path
    head -n -1 "$out/$side.build"
    tail -n 1 "$out/$side.build" > "$out/$side.binary"
done

# Bench runs, four at a time
for entry in $runs; do
    echo "$(cat "$out/ref.binary") $out/ref $entry"
    echo "$(cat "$out/test.binary") $out/test $entry"
done | xargs -P 4 -L 1 tests/traces/run_one.sh
run_seconds=$(( $(date +%s) - start ))

# Comparison of each run
failed=0
printf "%-15s %-5s %-5s %7s %7s %9s %7s %7s %7s %8s  %-8s %-8s %s\n" run ref test "ref s" "test s" clk_core frames \
    lnk_o answers "trace kB" clk_core lnk_o "APB" > "$out/summary.txt"
for entry in $runs; do
    run=${entry%%:*}
    name=$run
    if [ "$entry" != "$run" ]; then
        name=${run}_seed${entry#*:}
    fi
    # Verdict files: PASS or FAIL, seconds, reason
    verdict_ref=$(cat "$out/ref/$name.verdict" 2> /dev/null || echo "MISSING - no verdict file")
    verdict_test=$(cat "$out/test/$name.verdict" 2> /dev/null || echo "MISSING - no verdict file")
    read -r bench_ref seconds_ref _ <<< "$verdict_ref"
    read -r bench_test seconds_test _ <<< "$verdict_test"
    if [ "$bench_ref" != PASS ]; then
        echo "$name: BENCH FAIL on the reference RTL: $verdict_ref (see $out/ref/$name.log)"
        failed=1
    fi
    if [ "$bench_test" != PASS ]; then
        echo "$name: BENCH FAIL on the RTL under test: $verdict_test (see $out/test/$name.log)"
        failed=1
    fi

    flags="--label=$name"
    case " $NO_FRAMES_RUNS " in *" $run "*) flags="$flags --no-frames" ;; esac
    case " $NO_WORDS_RUNS " in *" $run "*) flags="$flags --no-words" ;; esac
    python3 tests/traces/compare_traces.py "$run" "$out/ref/$name" "$out/test/$name" $flags > "$out/$name.compare" 2>&1
    status=$?
    grep -v '^COUNTS' "$out/$name.compare"
    if [ $status -ne 0 ]; then
        failed=1
    fi

    # Summary line from the COUNTS line, the verdicts and the size of the reference's five trace files
    counts=$(grep '^COUNTS' "$out/$name.compare")
    if [ -z "$counts" ]; then
        printf "%-15s %-5s %-5s %s\n" "$name" "$bench_ref" "$bench_test" "no comparison (exit $status)" >> "$out/summary.txt"
        failed=1
        continue
    fi
    read -r _ _ _ core_edges _ frames _ words _ _ _ answers _ <<< "$counts"
    kbytes=$(cat "$out/ref/$name".{core,lnk_o,apb,lnk_i,scan} | wc -c)
    kbytes=$(( (kbytes + 512) / 1024 ))
    core_rule=equal
    grep -q "^$name: clk_core DIFFERS" "$out/$name.compare" && core_rule=DIFFERS
    lnk_rule=equal
    grep -q "^$name: lnk_o DIFFERS" "$out/$name.compare" && lnk_rule=DIFFERS
    apb_note=equal
    grep -q "^$name: clk_apb (outside the pass rule) DIFFERS" "$out/$name.compare" && apb_note=differs
    printf "%-15s %-5s %-5s %7s %7s %9s %7s %7s %7s %8s  %-8s %-8s %s\n" "$name" "$bench_ref" "$bench_test" \
        "$seconds_ref" "$seconds_test" "$core_edges" "$frames" "$words" "$answers" "$kbytes" \
        "$core_rule" "$lnk_rule" "$apb_note" >> "$out/summary.txt"
done

echo
echo "bench verdicts and run times in s; counts of the reference trace: clk_core rising edges, smp_o frames,"
echo "lnk_o words, apb_pready cycles; trace kB: the reference's five trace files; the pass rule; APB outside it"
cat "$out/summary.txt"
echo "builds and runs: $run_seconds s wall time; logs and traces in $out"
if [ $failed -ne 0 ]; then
    echo "PORT TRACES FAIL"
    exit 1
fi
echo "PORT TRACES PASS"
