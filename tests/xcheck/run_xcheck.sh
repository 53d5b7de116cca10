#!/bin/bash
# Four-state reset check of a gate-level netlist in the simulator (tools/simulate.sh); exit 0 only when
# every check passes
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
cd "$REPO" || exit 1
# The simulator's command (SIM), kept from the environment when set there
. tools/tools.sh

# Inputs, overridden from the environment
NETLIST=${NETLIST:-build/synth/sundog_ebc.v}
BUILD_DIR=${BUILD_DIR:-build/verif/xcheck}
THREADS=2
SEED=1

CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES=(
    tests/xcheck/xcheck_tb.sv
    "$NETLIST"
    "$CELL_DIR/sg13g2_stdcell.v"
    "$CELL_DIR/sg13g2_udp.v"
    "$SRAM_DIR/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

fail() {
    echo "ERROR: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Inputs and tools
for file in "${SOURCES[@]}"; do
    [ -f "$file" ] || fail "missing file $file"
done
require_tool SIM "the simulator" || fail "missing tool: the simulator"
mkdir -p "$BUILD_DIR"

FILE_LIST=$BUILD_DIR/files.f
printf '%s\n' "${SOURCES[@]}" > "$FILE_LIST"

# Functional models of the kit's cells, without their specify blocks; the netlist has no timescale
start=$(date +%s)
tools/simulate.sh sim -f "$FILE_LIST" --top xcheck_tb --seed $SEED --threads $THREADS --build-threads $THREADS -nospecify \
    --timescale 1ns/1ps > "$BUILD_DIR/run.log" 2>&1
status=$?
echo "netlist $NETLIST, ran in $(( $(date +%s) - start )) s"
grep -E '^(\[|PASS|FAIL|ERROR|Error|%|[0-9]+ passed)' "$BUILD_DIR/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD_DIR/run.log" | tail -1)
[ -n "$summary" ] || fail "no closing line in $BUILD_DIR/run.log (exit $status)"
if [ $status -ne 0 ] || [ "${summary#* passed, }" != "0 failed" ]; then
    exit 1
fi
exit 0
