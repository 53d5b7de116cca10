#!/bin/bash
# Scan flush of a stitched gate-level netlist in Verilator and in the four-state simulator
# (tools/simulate.sh); exit 0 only when all pass
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
cd "$REPO" || exit 1
# The simulator's command (SIM), kept from the environment when set there
. tools/tools.sh

# Inputs, overridden from the environment
NETLIST=${NETLIST:-build/verif/placed.v}
CHAINS_FILE=${CHAINS_FILE:-build/pnr/scan_chains.txt}
BUILD_DIR=${BUILD_DIR:-build/verif/scan_flush}
THREADS=2
SEED=1
CHAINS=8

CELL_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES=(
    "$SRAM_DIR/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
HAND_CELLS=(tests/scan/cells/*.v)

fail() {
    echo "ERROR: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Inputs and tools
for file in "$NETLIST" "$CHAINS_FILE" "$CELL_LIB" "${SRAM_FILES[@]}" "${HAND_CELLS[@]}" tests/scan/scan_flush_tb.sv; do
    [ -f "$file" ] || fail "missing file $file"
done
for tool in yosys verilator; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
require_tool SIM "the simulator" || fail "missing tool: the simulator"
mkdir -p "$BUILD_DIR"

# Cell models from the kit's Liberty; the cells without a function (clock gates, physical cells)
# are left out, and the clock gate comes from tests/scan/cells
CELL_MODELS=$BUILD_DIR/cells_liberty.v
yosys -q -l "$BUILD_DIR/cells_liberty.log" \
    -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $CELL_MODELS" \
    > /dev/null 2>&1 || fail "yosys could not write cell models from $CELL_LIB (see $BUILD_DIR/cells_liberty.log)"

# Chain lengths: 'chain I tst_si[I] tst_so[I] length N', one line per chain, in order
LENGTH_ARGS=()
for ((chain = 0; chain < CHAINS; chain++)); do
    line=$(grep -E "^chain $chain " "$CHAINS_FILE")
    [ "$(printf '%s\n' "$line" | grep -c .)" -eq 1 ] || fail "$CHAINS_FILE has no single line for chain $chain"
    length=$(printf '%s\n' "$line" | sed -nE 's/^chain [0-9]+ tst_si\[[0-9]+\] tst_so\[[0-9]+\] length ([0-9]+)$/\1/p')
    [ -n "$length" ] || fail "unparsed line in $CHAINS_FILE: $line"
    lockups=$(grep -cE "^lockup $chain " "$CHAINS_FILE")
    echo "chain $chain: $length flops and $lockups lockup latches in $CHAINS_FILE"
    LENGTH_ARGS+=("+length$chain=$length")
done
extra=$(grep -cE '^chain [0-9]+ ' "$CHAINS_FILE")
[ "$extra" -eq $CHAINS ] || fail "$CHAINS_FILE describes $extra chains, not $CHAINS"

SOURCES=(tests/scan/scan_flush_tb.sv "$NETLIST" "$CELL_MODELS" "${HAND_CELLS[@]}" "${SRAM_FILES[@]}")
total_passed=0
total_failed=0

# The bench's closing line of one run, added to the totals; a run without one fails
count_run() {
    local name=$1
    local log=$2
    local status=$3
    local summary
    grep -vE '^- ' "$log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
        echo "ERROR: $name: no closing line in $log (exit $status)"
        total_failed=$((total_failed + 1))
        return
    fi
    total_passed=$((total_passed + ${summary%% passed*}))
    total_failed=$((total_failed + $(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')))
    if [ "$status" -ne 0 ] && [ "${summary#* passed, }" = "0 failed" ]; then
        echo "ERROR: $name: exit $status after a clean closing line"
        total_failed=$((total_failed + 1))
    fi
}

# Verilator: build, then run from a random start state, on which the flush must not depend. The
# kit's and the generated models raise lint warnings that are no concern here.
OBJ=$BUILD_DIR/obj
rm -rf "$OBJ"
start=$(date +%s)
if verilator --binary --timing -j $THREADS --threads $THREADS -O1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
        --x-initial unique --x-assign unique \
        --timescale 1ns/1ps --top-module scan_flush_tb --Mdir "$OBJ" -o sim "${SOURCES[@]}" \
        > "$BUILD_DIR/build.log" 2>&1; then
    echo "Verilator: built in $(( $(date +%s) - start )) s"
    start=$(date +%s)
    "$OBJ/sim" +verilator+rand+reset+2 +verilator+seed+$SEED "${LENGTH_ARGS[@]}" > "$BUILD_DIR/verilator.log" 2>&1
    status=$?
    echo "Verilator: ran in $(( $(date +%s) - start )) s"
    count_run Verilator "$BUILD_DIR/verilator.log" $status
else
    tail -30 "$BUILD_DIR/build.log"
    echo "ERROR: Verilator build failed (see $BUILD_DIR/build.log)"
    total_failed=$((total_failed + 1))
fi

# The simulator: four-state from X; every chain output must be X before the first shift
start=$(date +%s)
printf '%s\n' "${SOURCES[@]}" > "$BUILD_DIR/files.f"
tools/simulate.sh sim -f "$BUILD_DIR/files.f" --top scan_flush_tb --seed $SEED --threads $THREADS \
    --build-threads $THREADS --timescale 1ns/1ps +unknown_start "${LENGTH_ARGS[@]}" \
    > "$BUILD_DIR/four_state.log" 2>&1
status=$?
echo "four-state: ran in $(( $(date +%s) - start )) s"
count_run four-state "$BUILD_DIR/four_state.log" $status

echo "$total_passed passed, $total_failed failed"
if [ $total_failed -ne 0 ] || [ $total_passed -eq 0 ]; then
    exit 1
fi
exit 0
