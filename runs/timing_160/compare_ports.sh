#!/bin/bash
# Port-trace comparison of the RTL in rtl/ against release 1.3's RTL (rtl/ with the files of
# rtl/release_1.3 in place), on every run of the locked bench (tests/run_bench.sh, Verilator).
# runs/timing_160/port_monitor.v, bound into sundog_ebc, prints the ports of each clock domain at
# each edge where they change, and the words taken on lnk_o in order. A run passes when both RTLs
# pass the bench and print the same lines for clk_core, clk_apb, clk_scan and lnk_i, and the same
# words on lnk_o in the same order. The cycles in which lnk_o words leave may differ (the interface
# specification, section 3.4); the summary says whether they do.
# Usage: [NEW_RTL=DIR] [COMPARE_OUT=DIR] runs/timing_160/compare_ports.sh [RUN[:SEED] ...]
#   NEW_RTL      the RTL under comparison (default rtl)
#   COMPARE_OUT  folder of the RTL copies, builds and logs (default build/port_compare)
# Exit 0 only when every run passes; a missing log, a failed bench run or a run without port
# lines fails.
set -u
cd "$(dirname "$0")/../.." || exit 1

new_rtl=${NEW_RTL:-rtl}
out=${COMPARE_OUT:-build/port_compare}
runs="$*"
if [ -z "$runs" ]; then
    runs="workload close window fullqueue crossing apb corestop reset saturation minreset:1 minreset:2 minreset:3 shift"
fi
monitor=runs/timing_160/port_monitor.v

for file in "$monitor" tests/run_bench.sh; do
    [ -f "$file" ] || { echo "ERROR: missing $file"; exit 1; }
done
[ -d "$new_rtl" ] || { echo "ERROR: missing RTL folder $new_rtl"; exit 1; }
ls rtl/release_1.3/*.v > /dev/null 2>&1 || { echo "ERROR: no files in rtl/release_1.3"; exit 1; }

# The two RTL folders: the RTL under comparison, and rtl/ with release 1.3's files in place; each
# with the monitor
rm -rf "$out/rtl_new" "$out/rtl_1.3"
mkdir -p "$out/rtl_new" "$out/rtl_1.3"
cp "$new_rtl"/*.v "$out/rtl_new/"
cp rtl/*.v "$out/rtl_1.3/"
cp rtl/release_1.3/*.v "$out/rtl_1.3/"
cp "$monitor" "$out/rtl_new/"
cp "$monitor" "$out/rtl_1.3/"

# Bench runs of the two RTLs side by side (two build threads each); their summaries follow
for dir in rtl_new rtl_1.3; do
    RTL_DIR="$out/$dir" BENCH_OUT="$out" tests/run_bench.sh $runs > "$out/bench_$dir.txt" 2>&1 &
done
wait
for dir in rtl_new rtl_1.3; do
    echo "== bench on $dir"
    cat "$out/bench_$dir.txt"
done

# Comparison, run by run
passed=0
failed=0
printf "%-11s %-7s %9s %9s %9s %9s %9s %7s  %s\n" run verdict core apb lnki scan lnk_o lnk_o_t note
for entry in $runs; do
    run=${entry%%:*}
    name=$run
    if [ "$entry" != "$run" ]; then
        name=${run}_seed${entry#*:}
    fi
    new_log=$out/verilator_rtl_new/$name.log
    ref_log=$out/verilator_rtl_1.3/$name.log
    verdict=PASS
    note=""
    counts=()
    lnko_time="-"
    if [ ! -f "$new_log" ] || [ ! -f "$ref_log" ]; then
        verdict=FAIL
        note="missing log"
    else
        for log in "$new_log" "$ref_log"; do
            last=$(grep -v '^- ' "$log" | grep -v '^$' | grep -v -E '^(PORTS|LNKO) ' | tail -n 1)
            if [ "$last" != "BENCH PASS" ]; then
                verdict=FAIL
                note="$note bench failed in $log;"
            fi
        done
        for kind in core apb lnki scan; do
            grep "^PORTS $kind " "$new_log" > "$out/$name.$kind.new"
            grep "^PORTS $kind " "$ref_log" > "$out/$name.$kind.ref"
            lines=$(wc -l < "$out/$name.$kind.ref")
            if ! cmp -s "$out/$name.$kind.new" "$out/$name.$kind.ref"; then
                verdict=FAIL
                first=$(diff "$out/$name.$kind.ref" "$out/$name.$kind.new" | grep -m 1 '^[<>]' | cut -c1-60)
                note="$note $kind differs ($first);"
                counts+=("diff")
            else
                counts+=("$lines")
            fi
        done
        grep '^LNKO ' "$new_log" > "$out/$name.lnko_words.new"
        grep '^LNKO ' "$ref_log" > "$out/$name.lnko_words.ref"
        words=$(wc -l < "$out/$name.lnko_words.ref")
        if ! cmp -s "$out/$name.lnko_words.new" "$out/$name.lnko_words.ref"; then
            verdict=FAIL
            note="$note lnk_o words differ ($(wc -l < "$out/$name.lnko_words.new") against $words);"
            counts+=("diff")
        else
            counts+=("$words")
        fi
        grep '^PORTS lnko ' "$new_log" > "$out/$name.lnko.new"
        grep '^PORTS lnko ' "$ref_log" > "$out/$name.lnko.ref"
        if cmp -s "$out/$name.lnko.new" "$out/$name.lnko.ref"; then
            lnko_time=same
        else
            lnko_time=differ
        fi
        # a run whose monitor printed nothing on clk_core compares nothing
        if [ "${counts[0]}" = "0" ]; then
            verdict=FAIL
            note="$note no clk_core port lines;"
        fi
    fi
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf "%-11s %-7s %9s %9s %9s %9s %9s %7s  %s\n" "$entry" "$verdict" "${counts[0]:--}" "${counts[1]:--}" \
        "${counts[2]:--}" "${counts[3]:--}" "${counts[4]:--}" "$lnko_time" "$note"
done
echo "columns: lines of port changes compared for clk_core, clk_apb, lnk_i and clk_scan; words on lnk_o; lnk_o_t: the cycles of lnk_o"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
