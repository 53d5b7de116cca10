#!/bin/bash
# Builds tb_sundog_ebc with Verilator against rtl/ and runs every bench run.
# Usage: [RTL_DIR=DIR] [BENCH_OUT=DIR] tests/run_bench.sh [--four-state] [RUN[:SEED] ...]
# --four-state runs the list in the four-state simulator (tools/simulate.sh) instead of Verilator.
# RTL_DIR (default rtl) names the folder of the RTL under test, e.g. a copy
# with another default LANES; its logs go to BENCH_OUT/verilator_NAME or
# BENCH_OUT/four_state_NAME, NAME the folder's name.
# BENCH_OUT (default build/bench) is the folder of builds and logs.
# A run passes when its last line, after the simulator's own "- " report
# lines, is BENCH PASS, with no BENCH FAIL, %Error or failed assertion.
# Every variable without an initial value starts at a random value
# (--x-initial unique, +verilator+rand+reset+2) from the run's seed, 1 unless
# the run is named RUN:SEED; the minreset run runs with seeds 1, 2 and 3.

set -u
cd "$(dirname "$0")/.."

simulator=verilator
if [ "${1:-}" = "--four-state" ]; then
    simulator=four_state
    shift
fi

runs="$*"
if [ -z "$runs" ]; then
    runs="workload close window fullqueue crossing apb corestop reset saturation minreset:1 minreset:2 minreset:3 shift"
fi

period_ns=6.998
rtl_dir=${RTL_DIR:-rtl}
bench_out=${BENCH_OUT:-build/bench}
out=$bench_out/$simulator
if [ "$rtl_dir" != rtl ]; then
    out=$bench_out/${simulator}_$(basename "$rtl_dir")
fi
mkdir -p "$out"

# Kit models: SRAM macros with their behavioural cores, and the standard cells
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files="tb/tb_sundog_ebc.sv $(ls "$rtl_dir"/*.v)
 $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
 $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# Build
start=$(date +%s.%N)
if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        +define+FUNCTIONAL --x-initial unique --top-module tb_sundog_ebc \
        -Mdir "$out/obj" $files > "$out/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -x "$out/obj/Vtb_sundog_ebc" ]; then
        echo "build FAILED, see $out/build.log"
        grep -m 20 "%Error" "$out/build.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
else
    . tools/tools.sh
    if ! require_tool SIM "the simulator"; then
        echo "0 passed, 1 failed"
        exit 1
    fi
    {
        echo "+define+FUNCTIONAL"
        for file in $files; do
            echo "$file"
        done
    } > "$out/files.f"
fi
build_time=$(echo "$(date +%s.%N) - $start" | bc)
printf "build %s against %s: %.1f s\n" "$simulator" "$rtl_dir" "$build_time"

# Runs
passed=0
failed=0
total=0
for entry in $runs; do
    run=${entry%%:*}
    seed=1
    log="$out/$run.log"
    if [ "$entry" != "$run" ]; then
        seed=${entry#*:}
        log="$out/${run}_seed$seed.log"
    fi
    start=$(date +%s.%N)
    if [ "$simulator" = verilator ]; then
        timeout 300 "$out/obj/Vtb_sundog_ebc" "+verilator+seed+$seed" +verilator+rand+reset+2 \
            "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    else
        timeout 1800 tools/simulate.sh sim -f "$out/files.f" --top tb_sundog_ebc --seed "$seed" --threads 2 --build-threads 2 \
            "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)

    # Last line other than the simulator's report lines
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    verdict=PASS
    if [ $status -ne 0 ]; then
        verdict=FAIL
    elif [ "$last" != "BENCH PASS" ]; then
        verdict=FAIL
    elif grep -q -E "BENCH FAIL|%Error|Assertion failed|%Fatal" "$log"; then
        verdict=FAIL
    fi
    if [ $verdict = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf "%-11s %s %6.2f s  %s\n" "$entry" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done

printf "runs together: %.2f s wall time\n" "$total"
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    exit 1
fi
