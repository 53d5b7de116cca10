#!/bin/bash
# Capture test of the stitched, routed netlist: random patterns through the eight chains, one domain's
# two capture pulses each, unloaded bits compared flop by flop with a zero-delay prediction.
#   prediction        Verilator, zero delay: each pattern's state deposited by flop name, the window
#   zero-delay run    Verilator, zero delay: load, capture and unload through tst_si and tst_so
#   timed runs        the simulator (tools/simulate.sh), four-state, the routed netlist's SDF on the kit's cell models, with
#                     the kit's timing checks reported
# Exit 0 only when every run passes; a missing tool, file or figure fails.
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
cd "$REPO" || exit 1
# The simulator's command (SIM); timed runs go through tools/simulate.sh
. tools/tools.sh

# Inputs, overridden from the environment
NETLIST=${NETLIST:-build/pnr/final.v}
CHAINS_FILE=${CHAINS_FILE:-build/pnr/scan_chains.txt}
# Mask lists, separated by spaces
MASKS=${MASKS:-build/capture_test/masks.txt}
# Timed runs, separated by spaces: CORNER:FIELD:SDF, FIELD min, typ or max
TIMED_RUNS=${TIMED_RUNS:-}
ZERO_DELAY=${ZERO_DELAY:-1}
BUILD_DIR=${BUILD_DIR:-build/capture_test/run}
VERILATOR_DIR=${VERILATOR_DIR:-build/capture_test/verilator}
PATTERNS=${PATTERNS:-16}
SEED=${SEED:-1}
# Extra plusargs of the shift runs, e.g. +core_period_ns=4.0
SHIFT_ARGS=${SHIFT_ARGS:-}
THREADS=4

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_VERILOG=$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_UDP=$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_DIR=$KIT/sg13g2_sram/verilog
SRAM_FILES=(
    "$SRAM_DIR/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
HERE=tests/capture
BENCH=$HERE/capture_tb.sv
# The clock gates' models, which read_liberty leaves out
LGCP=tests/scan/cells/sg13g2_lgcp_1.v
SLGCP=tests/scan/cells/sg13g2_slgcp_1.v

passed=0
failed=0

fail() {
    echo "ERROR: $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# Inputs and tools
read -r -a MASK_FILES <<< "$MASKS"
[ ${#MASK_FILES[@]} -gt 0 ] || fail "no mask list given"
for file in "$NETLIST" "$CHAINS_FILE" "${MASK_FILES[@]}" "$CELL_LIB" "$CELL_VERILOG" "$CELL_UDP" "${SRAM_FILES[@]}" \
        "$BENCH" "$LGCP" "$SLGCP" $HERE/cells/sg13g2_sdfrbpq.v $HERE/capture_dpi.cpp; do
    [ -f "$file" ] || fail "missing file $file"
done
for tool in yosys verilator python3; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
require_tool SIM "the simulator" || fail "missing tool: the simulator"
[ "$ZERO_DELAY" = 1 ] || [ -n "$TIMED_RUNS" ] || fail "neither a zero-delay nor a timed run asked for"
mkdir -p "$BUILD_DIR" "$VERILATOR_DIR"

# Patterns
python3 $HERE/gen_patterns.py --chains "$CHAINS_FILE" --patterns "$PATTERNS" --seed "$SEED" --out "$BUILD_DIR" \
    || fail "no patterns"
shift_cycles=$(sed -nE 's/^\/\/ .*, [0-9]+ loads of ([0-9]+) cycles$/\1/p' "$BUILD_DIR/load.hex")
[ -n "$shift_cycles" ] || fail "no load length in $BUILD_DIR/load.hex"
COMMON_ARGS=(+patterns="$PATTERNS" +shift_cycles="$shift_cycles")

# Verilator build: cell models from the kit's Liberty, the scan flops with their prediction hooks.
# It is kept while the hashes of its inputs stay the same.
VERILATOR_SOURCES=("$BENCH" "$NETLIST" "$VERILATOR_DIR/cells_liberty.v" $HERE/cells/sg13g2_sdfrbpq.v "$LGCP" "$SLGCP"
    "${SRAM_FILES[@]}" $HERE/capture_dpi.cpp)
yosys -q -l "$VERILATOR_DIR/cells_liberty.log" \
    -p "read_liberty -ignore_miss_func $CELL_LIB; delete sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2; write_verilog -noattr $VERILATOR_DIR/cells_liberty.v" \
    > /dev/null 2>&1 || fail "yosys could not write cell models (see $VERILATOR_DIR/cells_liberty.log)"
sha256sum "${VERILATOR_SOURCES[@]}" > "$VERILATOR_DIR/inputs.sha256.new"
if [ -x "$VERILATOR_DIR/obj/sim" ] && cmp -s "$VERILATOR_DIR/inputs.sha256.new" "$VERILATOR_DIR/inputs.sha256"; then
    echo "Verilator: build kept ($VERILATOR_DIR)"
else
    rm -rf "$VERILATOR_DIR/obj" "$VERILATOR_DIR/inputs.sha256"
    start=$(date +%s)
    # The kit's and the generated models raise lint warnings that are no concern here
    verilator --binary --timing -j $THREADS -O1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
        --x-initial unique --x-assign unique +define+FUNCTIONAL +define+CAPTURE_DPI \
        --timescale 1ns/1ps --top-module capture_tb --Mdir "$VERILATOR_DIR/obj" -o sim "${VERILATOR_SOURCES[@]}" \
        > "$VERILATOR_DIR/build.log" 2>&1 || { tail -20 "$VERILATOR_DIR/build.log"; fail "Verilator build failed"; }
    mv "$VERILATOR_DIR/inputs.sha256.new" "$VERILATOR_DIR/inputs.sha256"
    echo "Verilator: built in $(( $(date +%s) - start )) s"
fi
rm -f "$VERILATOR_DIR/inputs.sha256.new"
VERILATOR_SIM=$VERILATOR_DIR/obj/sim
VERILATOR_ARGS=(+verilator+rand+reset+2 +verilator+seed+"$SEED")

# Prediction
python3 $HERE/timestamp_lines.py "$BUILD_DIR/predict.log" "$VERILATOR_SIM" "${VERILATOR_ARGS[@]}" +mode=predict \
    "${COMMON_ARGS[@]}" +states="$BUILD_DIR/states.txt" +predict="$BUILD_DIR/predict.txt" > /dev/null
status=$?
grep -q ' BENCH DONE$' "$BUILD_DIR/predict.log" && [ $status -eq 0 ] \
    || { grep 'FAIL\|ERROR' "$BUILD_DIR/predict.log" | head; fail "prediction run failed (see $BUILD_DIR/predict.log)"; }
echo "prediction: Verilator, zero delay, $PATTERNS patterns"

# One comparison; adds to the totals
compare() {
    local label=$1
    local name=$2
    local mask_args=()
    for file in "${MASK_FILES[@]}"; do
        mask_args+=(--masks "$file")
    done
    if python3 $HERE/compare.py --label "$label" --chains "$CHAINS_FILE" --states "$BUILD_DIR/states.txt" \
            --predict "$BUILD_DIR/predict.txt" --unload "$BUILD_DIR/unload_$name.txt" "${mask_args[@]}" \
            --patterns "$PATTERNS" --log "$BUILD_DIR/$name.log" > "$BUILD_DIR/compare_$name.txt"; then
        cat "$BUILD_DIR/compare_$name.txt"
        return 0
    fi
    cat "$BUILD_DIR/compare_$name.txt"
    return 1
}

# Zero-delay shift run
if [ "$ZERO_DELAY" = 1 ]; then
    python3 $HERE/timestamp_lines.py "$BUILD_DIR/zero_delay.log" "$VERILATOR_SIM" "${VERILATOR_ARGS[@]}" +mode=shift \
        "${COMMON_ARGS[@]}" +load="$BUILD_DIR/load.hex" +unload="$BUILD_DIR/unload_zero_delay.txt" $SHIFT_ARGS > /dev/null
    status=$?
    if [ $status -ne 0 ] || ! grep -q ' BENCH DONE$' "$BUILD_DIR/zero_delay.log"; then
        grep 'FAIL\|ERROR' "$BUILD_DIR/zero_delay.log" | head
        echo "ERROR: zero-delay run failed (see $BUILD_DIR/zero_delay.log)"
        failed=$((failed + 1))
    elif compare "zero delay, Verilator" zero_delay; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
fi

# Timed shift runs: the simulator from X, the SDF on the kit's cell and SRAM models
printf '%s\n' "$BENCH" "$NETLIST" "$CELL_VERILOG" "$CELL_UDP" "${SRAM_FILES[@]}" > "$BUILD_DIR/four_state_files.f"
for run in $TIMED_RUNS; do
    corner=${run%%:*}
    rest=${run#*:}
    field=${rest%%:*}
    sdf=${rest#*:}
    name=timed_$corner
    [ -f "$sdf" ] || fail "missing SDF $sdf for the $corner run"
    # Run-time copy: SRAM setup and hold entries fitted to the kit's models
    python3 $HERE/sdf_check_conds.py "$sdf" "$BUILD_DIR/$name.sdf" || fail "no SDF copy for the $corner run"
    start=$(date +%s)
    python3 $HERE/timestamp_lines.py "$BUILD_DIR/$name.log" tools/simulate.sh sim -f "$BUILD_DIR/four_state_files.f" --top capture_tb \
        --seed "$SEED" --threads $THREADS --build-threads $THREADS --timescale 1ns/1ps \
        -sdf "$field:capture_tb.dut=$BUILD_DIR/$name.sdf" -tchk_report "$BUILD_DIR/${name}_violations.txt" \
        +mode=shift "${COMMON_ARGS[@]}" +load="$BUILD_DIR/load.hex" +unload="$BUILD_DIR/unload_$name.txt" $SHIFT_ARGS \
        > /dev/null
    status=$?
    echo "four-state $corner: ran in $(( $(date +%s) - start )) s"
    # Annotation and timing checks: the simulator's own summary lines
    sdf_line=$(grep -E '\[sdf\] ' "$BUILD_DIR/$name.log" | sed -E 's/^[0-9.]+ //')
    tchk_line=$(grep -E '\[tchk\] timing checks' "$BUILD_DIR/$name.log" | sed -E 's/^[0-9.]+ //')
    echo "  $sdf_line"
    echo "  $tchk_line"
    violations=$(printf '%s\n' "$tchk_line" | sed -nE 's/.*: ([0-9]+) violation\(s\).*/\1/p')
    if [ $status -ne 0 ] || ! grep -q ' BENCH DONE$' "$BUILD_DIR/$name.log"; then
        grep 'FAIL\|ERROR\|error' "$BUILD_DIR/$name.log" | head
        echo "ERROR: timed run $corner failed (see $BUILD_DIR/$name.log)"
        failed=$((failed + 1))
        continue
    fi
    if [ -z "$sdf_line" ] || ! printf '%s\n' "$sdf_line" | grep -q '(0 not found, 0 CELLTYPE mismatch)'; then
        echo "ERROR: timed run $corner: SDF not annotated on every cell"
        failed=$((failed + 1))
        continue
    fi
    if [ -z "$violations" ]; then
        echo "ERROR: timed run $corner: no timing-check summary"
        failed=$((failed + 1))
        continue
    fi
    if compare "timed, four-state, $corner corner SDF ($field)" "$name" && [ "$violations" -eq 0 ]; then
        passed=$((passed + 1))
    else
        [ "$violations" -eq 0 ] || echo "ERROR: timed run $corner: $violations timing-check violations ($BUILD_DIR/${name}_violations.txt)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
    exit 1
fi
exit 0
