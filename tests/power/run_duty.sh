#!/bin/bash
# Builds the bench with the duty counters of tests/power/duty.sv bound into sundog_ebc,
# runs +test=workload as tests/run_bench.sh does (Verilator, seed 1), and writes one line
# per register group instance to POWER_OUT/duty.txt:
#   <group> <instance> <cycles with the enable high> <counted core cycles>
# Usage: [POWER_OUT=DIR] tests/power/run_duty.sh   (default build/power)
# Fails when the build fails, the run does not end in BENCH PASS, or a group of
# tests/power/groups.txt has no DUTY line.

set -u
cd "$(dirname "$0")/../.."

period_ns=6.998
out=${POWER_OUT:-build/power}
mkdir -p "$out"

# Same sources and options as tests/run_bench.sh, plus the counters
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files="tb/tb_sundog_ebc.sv $(ls rtl/*.v) tests/power/duty.sv
 $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
 $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --x-initial unique --top-module tb_sundog_ebc \
    -Mdir "$out/obj" $files > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vtb_sundog_ebc" ]; then
    echo "duty: build FAILED, see $out/build.log"
    grep -m 20 "%Error" "$out/build.log"
    exit 1
fi

# Workload run
log=$out/workload.log
timeout 600 "$out/obj/Vtb_sundog_ebc" +verilator+seed+1 +verilator+rand+reset+2 \
    +test=workload "+period_ns=$period_ns" > "$log" 2>&1
status=$?
last=$(grep -v '^- ' "$log" | grep -v '^DUTY ' | grep -v '^$' | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
    || grep -q -E "BENCH FAIL|%Error|Assertion failed|%Fatal" "$log"; then
    echo "duty: workload run FAILED (exit $status, last line '$last'), see $log"
    exit 1
fi

grep '^DUTY ' "$log" | cut -d' ' -f2- > "$out/duty.txt"

# Every listed group must have counted
missing=0
for group in $(grep -v '^#' tests/power/groups.txt | grep -v '^\s*$' | cut -d'|' -f1); do
    if ! grep -q "^$group " "$out/duty.txt"; then
        echo "duty: group $group has no DUTY line"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    exit 1
fi

echo "duty: $(wc -l < "$out/duty.txt") counters, workload BENCH PASS, written to $out/duty.txt"
