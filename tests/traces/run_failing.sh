#!/bin/bash
# Bad inputs of the port-trace comparison ("Port-trace comparison", section "Bad inputs").
# Usage: tests/traces/run_failing.sh
# The reference of every case is a copy of rtl/ in build/traces/rtl_copy. Passes only when
#   - the control (rtl/ against the copy, workload) passes;
#   - each bad RTL copy of make_bad_copies.sh gives the result its case names;
#   - the probe sampling after the rising edge fails the sampling check;
#   - the comparison fails on a missing, incomplete, unparsed and empty trace and on a missing
#     reference folder.
# Logs go to build/traces/failing/.

set -u
cd "$(dirname "$0")/../.."

out=build/traces/failing
copy=build/traces/rtl_copy
all="workload close window fullqueue crossing apb corestop reset saturation minreset:1 minreset:2 minreset:3 shift"
names="workload close window fullqueue crossing apb corestop reset saturation minreset_seed1 minreset_seed2 minreset_seed3 shift"

rm -rf "$out" "$copy"
mkdir -p "$out" "$copy"
cp rtl/*.v "$copy/"
tests/traces/make_bad_copies.sh build/traces/bad || exit 1

passed=0
failed=0

# result CASE OK MESSAGE
result() {
    if [ "$2" = 1 ]; then
        echo "CASE $1: as expected: $3"
        passed=$((passed + 1))
    else
        echo "ERROR: case $1: $3"
        failed=$((failed + 1))
    fi
}

# compare CASE RTL_DIR RUNS...: runs the comparison against the copy; its output in OUT/CASE.txt
compare() {
    local name=$1
    local rtl_dir=$2
    shift 2
    REF_RTL_DIR=$copy RTL_DIR=$rtl_dir TRACES_OUT=build/traces/cmp_$name \
        tests/traces/run_traces.sh "$@" > "$out/$name.txt" 2>&1
    echo $? > "$out/$name.status"
}

# Control: rtl/ against its copy
compare control rtl workload
ok=0
[ "$(cat $out/control.status)" = 0 ] && grep -q '^PORT TRACES PASS$' "$out/control.txt" && ok=1
result control $ok "rtl/ against its copy, workload: exit $(cat $out/control.status)"

# smp_o_valid one cycle late: the clk_core comparison names smp_o_valid in every run, and the bench
# fails on the copy
compare smp_valid_late build/traces/bad/smp_valid_late $all
ok=1
[ "$(cat $out/smp_valid_late.status)" = 1 ] || ok=0
grep -q "^workload: BENCH FAIL on the RTL under test" "$out/smp_valid_late.txt" || ok=0
for name in $names; do
    grep -q -E "^$name: clk_core DIFFERS at edge [0-9]+: smp_o_valid ref 1 test 0" "$out/smp_valid_late.txt" || ok=0
done
result smp_valid_late $ok "exit $(cat $out/smp_valid_late.status); $(grep -m 1 '^workload: clk_core' "$out/smp_valid_late.txt" | cut -c1-120)"

# The whole frame one cycle late: smp_o_valid differs in every run, smp_o_data too where the frame
# changes the data (workload's first frame does)
compare frame_late build/traces/bad/frame_late $all
ok=1
[ "$(cat $out/frame_late.status)" = 1 ] || ok=0
for name in $names; do
    grep -q -E "^$name: clk_core DIFFERS at edge [0-9]+: smp_o_valid ref 1 test 0" "$out/frame_late.txt" || ok=0
done
grep -q -E "^workload: clk_core DIFFERS at edge [0-9]+: smp_o_valid ref 1 test 0; smp_o_data channels" "$out/frame_late.txt" || ok=0
result frame_late $ok "exit $(cat $out/frame_late.status); $(grep -c 'clk_core DIFFERS' "$out/frame_late.txt") runs differ on clk_core, \
$(grep -c '^[a-z_0-9]* *PASS *PASS' build/traces/cmp_frame_late/summary.txt) of 13 pass the bench on both RTLs"

# lnk_o words one clk_link cycle late: the clk_core trace equal in every run, and the lnk_o rule
# holds in workload, where the words that leave do not depend on the link's timing. In crossing
# and minreset the copy changes which words leave ("Port-trace comparison", section "Bad inputs"); reported, not checked.
compare lnk_o_late build/traces/bad/lnk_o_late $all
ok=1
for name in $names; do
    grep -q "^$name: clk_core equal" "$out/lnk_o_late.txt" || ok=0
done
grep -q "^workload: lnk_o equal in order" "$out/lnk_o_late.txt" || ok=0
result lnk_o_late $ok "clk_core equal in $(grep -c ': clk_core equal' "$out/lnk_o_late.txt") runs; \
lnk_o equal in $(grep -c ': lnk_o equal' "$out/lnk_o_late.txt") runs, differs in: $(grep ': lnk_o DIFFERS' "$out/lnk_o_late.txt" | cut -d: -f1 | tr '\n' ' ')"

# Outbound events in another order, and one event dropped after each core reset: the lnk_o
# comparison fails in every run with lnk_o words
for name in xout_swap xout_drop; do
    compare $name build/traces/bad/$name $all
    ok=1
    [ "$(cat $out/$name.status)" = 1 ] || ok=0
    for run in workload crossing minreset_seed1 minreset_seed2 minreset_seed3; do
        grep -q -E "^$run: lnk_o DIFFERS at word [0-9]+: " "$out/$name.txt" || ok=0
    done
    result $name $ok "exit $(cat $out/$name.status); $(grep -m 1 '^workload: lnk_o' "$out/$name.txt" | cut -c1-160)"
done

# A copy that does not build
compare syntax_error build/traces/bad/syntax_error workload
ok=0
[ "$(cat $out/syntax_error.status)" = 1 ] && grep -q "^ERROR: build of the test RTL failed" "$out/syntax_error.txt" && ok=1
result syntax_error $ok "exit $(cat $out/syntax_error.status); $(grep -m 1 '^ERROR' "$out/syntax_error.txt")"

# The probe sampling 0.5 ns after the rising edge: the sampling check fails
REF_RTL_DIR=$copy RTL_DIR=rtl TRACES_OUT=build/traces/cmp_sample_late TRACE_DEFINES=+define+TRACE_PROBE_SAMPLE_LATE \
    tests/traces/run_traces.sh workload > "$out/sample_late.txt" 2>&1
status=$?
ok=0
[ $status = 1 ] && grep -q '^workload: SAMPLING: [0-9]* edges of the test trace' "$out/sample_late.txt" && ok=1
result sample_late $ok "exit $status; $(grep -m 1 'SAMPLING' "$out/sample_late.txt")"

# Traces made bad after the control run: each must fail the comparison with its message
base=build/traces/cmp_control
bad=$out/traces
# trace_case CASE EXPECTED_TEXT: compares the control's ref trace with the bad test trace in $bad
trace_case() {
    python3 tests/traces/compare_traces.py workload "$base/ref/workload" "$bad/workload" > "$out/$1.txt" 2>&1
    local status=$?
    local ok=0
    [ $status != 0 ] && grep -q -F "$2" "$out/$1.txt" && ok=1
    result "$1" $ok "exit $status; $(grep -m 1 -F "$2" "$out/$1.txt")"
}
# fresh: the control's test traces of workload, unchanged
fresh() {
    rm -rf "$bad"
    mkdir -p "$bad"
    cp "$base/test/workload".{core,lnk_o,apb,lnk_i,scan} "$bad/"
}

fresh
rm "$bad/workload.lnk_o"
trace_case missing_trace "TRACE ERROR: cannot read"

fresh
sed -i '$d' "$bad/workload.core"
trace_case no_end_line "not an END line (trace incomplete)"

fresh
sed -i '5s/^CORE /CORF /' "$bad/workload.core"
trace_case unparsed_line "unparsed line"

fresh
{ head -n 1 "$base/test/workload.lnk_o"; echo "END words 0"; } > "$bad/workload.lnk_o"
trace_case empty_lnk_o "EMPTY: no lnk_o word in the test trace"

REF_RTL_DIR=build/traces/no_such_folder tests/traces/run_traces.sh workload > "$out/no_reference.txt" 2>&1
status=$?
ok=0
[ $status = 2 ] && grep -q "ERROR: no reference RTL" "$out/no_reference.txt" && ok=1
result no_reference $ok "exit $status; $(head -n 1 "$out/no_reference.txt")"

echo "$passed of $((passed + failed)) cases as expected"
if [ $failed -ne 0 ]; then
    echo "PORT TRACES FAILING: FAIL"
    exit 1
fi
echo "PORT TRACES FAILING: PASS"
