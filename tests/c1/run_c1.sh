#!/bin/bash
# Change C-1 check (tests/c1/README.rst): c1_tb.sv on the RTL, or on a gate-level netlist with the
# kit's cell models and an SDF at each corner asked for. Exit 0 only when every run passes; a missing
# tool, file or summary line fails.
#   RTL run:      [RTL_DIR=DIR] tests/c1/run_c1.sh rtl
#   netlist runs: NETLIST=FILE TIMED_RUNS="slow:max:SLOW.sdf fast:min:FAST.sdf" tests/c1/run_c1.sh netlist
# BUILD_DIR (default build/c1_test/rtl or build/c1_test/netlist) holds the logs.
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
cd "$REPO" || exit 1
# The simulator's command (SIM); runs go through tools/simulate.sh
. tools/tools.sh

MODE=${1:-}
RTL_DIR=${RTL_DIR:-rtl}
NETLIST=${NETLIST:-}
# Timed runs, separated by spaces: CORNER:FIELD:SDF, FIELD min, typ or max
TIMED_RUNS=${TIMED_RUNS:-}
BUILD_DIR=${BUILD_DIR:-build/c1_test/$MODE}
SEED=1
THREADS=4
# Timing-check violations before this time (ps) fall while the design leaves X and reset
SETTLE_PS=400000

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELL_VERILOG=$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_UDP=$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_DIR=$KIT/sg13g2_sram/verilog
SRAM_FILES=(
    "$SRAM_DIR/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
HERE=tests/c1
BENCH=$HERE/c1_tb.sv

passed=0
failed=0

fail() {
    echo "ERROR: $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# One run's verdict from its log: the last line is C1 PASS and no line says ERROR
judge() {
    local name=$1
    local log=$2
    local status=$3
    local last
    # The reads are in the log as CHECK lines; the errors and the bench's summary are shown
    grep -E '^(ERROR|c1_tb:)' "$log" | head -70
    last=$(grep -vE '^(- |\[)' "$log" | grep -v '^$' | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "C1 PASS" ] && ! grep -q '^ERROR' "$log"; then
        echo "PASS $name"
        return 0
    fi
    echo "FAIL $name (exit $status, last line: $last)"
    return 1
}

case "$MODE" in
rtl)
    for file in "$BENCH" "$CELL_VERILOG" "$CELL_UDP" "${SRAM_FILES[@]}"; do
        [ -f "$file" ] || fail "missing file $file"
    done
    [ -d "$RTL_DIR" ] || fail "missing RTL folder $RTL_DIR"
    require_tool SIM "the simulator" || fail "missing tool: the simulator"
    mkdir -p "$BUILD_DIR"
    {
        echo "+define+FUNCTIONAL"
        printf '%s\n' "$BENCH" "$RTL_DIR"/*.v "$CELL_VERILOG" "$CELL_UDP" "${SRAM_FILES[@]}"
    } > "$BUILD_DIR/files.f"
    start=$(date +%s)
    tools/simulate.sh sim -f "$BUILD_DIR/files.f" --top c1_tb --seed $SEED --threads $THREADS --build-threads $THREADS \
        --timescale 1ns/1ps > "$BUILD_DIR/rtl.log" 2>&1
    status=$?
    echo "RTL $RTL_DIR, four-state simulator: ran in $(( $(date +%s) - start )) s"
    if judge "rtl ($RTL_DIR)" "$BUILD_DIR/rtl.log" $status; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    ;;
netlist)
    [ -n "$NETLIST" ] || fail "no NETLIST given"
    [ -n "$TIMED_RUNS" ] || fail "no TIMED_RUNS given"
    for file in "$BENCH" "$NETLIST" "$CELL_VERILOG" "$CELL_UDP" "${SRAM_FILES[@]}" \
            $HERE/deposit_forces.py tests/capture/sdf_check_conds.py tests/timed/tchk_summary.py; do
        [ -f "$file" ] || fail "missing file $file"
    done
    require_tool SIM "the simulator" || fail "missing tool: the simulator"
    command -v python3 > /dev/null || fail "missing tool python3"
    mkdir -p "$BUILD_DIR"
    # Deposit tasks by flop name, from this netlist
    python3 $HERE/deposit_forces.py "$NETLIST" "$BUILD_DIR/c1_deposit.svh" || fail "no deposit tasks for $NETLIST"
    {
        echo "+define+C1_GATES"
        echo "+incdir+$BUILD_DIR"
        printf '%s\n' "$BENCH" "$NETLIST" "$CELL_VERILOG" "$CELL_UDP" "${SRAM_FILES[@]}"
    } > "$BUILD_DIR/files.f"
    for run in $TIMED_RUNS; do
        corner=${run%%:*}
        rest=${run#*:}
        field=${rest%%:*}
        sdf=${rest#*:}
        name=timed_$corner
        [ -f "$sdf" ] || fail "missing SDF $sdf for the $corner run"
        # Run-time copy: SRAM setup and hold entries fitted to the kit's models, as the capture test does
        python3 tests/capture/sdf_check_conds.py "$sdf" "$BUILD_DIR/$name.sdf" || fail "no SDF copy for the $corner run"
        start=$(date +%s)
        # +no_notifier: a violated check is reported, not turned into X, as in the timed controller
        # test: the crossings' synchronizer first stages take asynchronous data by design
        tools/simulate.sh sim -f "$BUILD_DIR/files.f" --top c1_tb --seed $SEED --threads $THREADS --build-threads $THREADS \
            --timescale 1ns/1ps -sdf "$field:c1_tb.dut=$BUILD_DIR/$name.sdf" +no_notifier \
            -tchk_report "$BUILD_DIR/${name}_violations.txt" > "$BUILD_DIR/$name.log" 2>&1
        status=$?
        echo "netlist $NETLIST, four-state simulator, $corner corner ($field delays of $sdf): ran in $(( $(date +%s) - start )) s"
        # Annotation and timing checks: the simulator's own summary lines
        sdf_line=$(grep -E '\[sdf\] ' "$BUILD_DIR/$name.log" | head -1)
        tchk_line=$(grep -E '\[tchk\] timing checks' "$BUILD_DIR/$name.log" | head -1)
        echo "  $sdf_line"
        echo "  $tchk_line"
        violations=$(printf '%s\n' "$tchk_line" | sed -nE 's/.*: ([0-9]+) violation\(s\).*/\1/p')
        verdict=0
        judge "$name" "$BUILD_DIR/$name.log" $status || verdict=1
        if [ -z "$sdf_line" ] || ! printf '%s\n' "$sdf_line" | grep -q '(0 not found, 0 CELLTYPE mismatch)'; then
            echo "ERROR: $name: SDF not annotated on every cell"
            verdict=1
        fi
        # Violations by kind (tests/timed/tchk_summary.py): any on a clock path, or on a data path
        # other than a synchronizer's first stage after the start, fails the run
        if [ -z "$violations" ]; then
            echo "ERROR: $name: no timing-check summary"
            verdict=1
        elif [ "$violations" -ne 0 ]; then
            python3 tests/timed/tchk_summary.py "$BUILD_DIR/${name}_violations.txt" $SETTLE_PS \
                > "$BUILD_DIR/${name}_tchk_summary.txt"
            tchk_status=$?
            sed 's/^/  /' "$BUILD_DIR/${name}_tchk_summary.txt"
            other=$(sed -nE 's/.*other data paths ([0-9]+)$/\1/p' "$BUILD_DIR/${name}_tchk_summary.txt")
            if [ $tchk_status -ne 0 ] || [ -z "$other" ] || [ "$other" -ne 0 ]; then
                echo "ERROR: $name: timing-check violations on clock or data paths ($BUILD_DIR/${name}_violations.txt)"
                verdict=1
            fi
        fi
        if [ $verdict -eq 0 ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
    ;;
*)
    fail "usage: tests/c1/run_c1.sh rtl | netlist"
    ;;
esac

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
    exit 1
fi
exit 0
