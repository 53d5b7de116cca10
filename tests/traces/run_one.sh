#!/bin/bash
# Runs one bench run on a bench binary built by build_probe_bench.sh and writes its verdict.
# Usage: tests/traces/run_one.sh BINARY OUT_DIR RUN[:SEED]
# Writes OUT_DIR/NAME.log, the traces OUT_DIR/NAME.core, .lnk_o, .apb, .lnk_i, .scan and
# OUT_DIR/NAME.verdict, NAME being RUN or RUN_seedSEED. The seed is 1 unless given.
# The verdict is that of tests/run_bench.sh: PASS when the last line, after the simulator's "- "
# report lines and the probe's TRACE lines, is BENCH PASS, with no BENCH FAIL, %Error or failed
# assertion, and exit status 0 within the time limit.

set -u
cd "$(dirname "$0")/../.."

binary=$1
out=$2
entry=$3
period_ns=6.998
limit_s=600

run=${entry%%:*}
seed=1
name=$run
if [ "$entry" != "$run" ]; then
    seed=${entry#*:}
    name=${run}_seed$seed
fi
log=$out/$name.log
mkdir -p "$out"
rm -f "$out/$name".*

start=$(date +%s.%N)
timeout $limit_s "$binary" "+verilator+seed+$seed" +verilator+rand+reset+2 \
    "+test=$run" "+period_ns=$period_ns" "+trace_prefix=$out/$name" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

last=$(grep -v '^- ' "$log" | grep -v '^TRACE' | grep -v '^$' | tail -n 1)
verdict=PASS
reason=""
if [ $status -eq 124 ]; then
    verdict=FAIL
    reason="time limit of $limit_s s"
elif [ $status -ne 0 ]; then
    verdict=FAIL
    reason="exit status $status"
elif [ "$last" != "BENCH PASS" ]; then
    verdict=FAIL
    reason="last line: $last"
elif grep -q -E "BENCH FAIL|%Error|Assertion failed|%Fatal" "$log"; then
    verdict=FAIL
    reason="BENCH FAIL, %Error, %Fatal or a failed assertion in the log"
fi
printf "%s %.2f %s\n" "$verdict" "$seconds" "$reason" > "$out/$name.verdict"
