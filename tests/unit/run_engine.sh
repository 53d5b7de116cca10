#!/bin/bash
# Lint and unit benches of the core datapath (ebc_accbank, ebc_engine)
#   RTL_DIR   RTL to test (default: rtl/ of this repository)
#   BUILD_DIR scratch output (default: build/engine_unit of this repository)
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$REPO/rtl}
BUILD_DIR=${BUILD_DIR:-$REPO/build/engine_unit}
UNIT_DIR=$REPO/tests/unit
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
THREADS=2

passed=0
failed=0

mkdir -p "$BUILD_DIR"

# Warnings are waived for the kit's SRAM and cell models only, and for the
# empty B_DOUT pin of the ebc_sram2p wrapper.
WAIVER=$BUILD_DIR/sram_waiver.vlt
cat > "$WAIVER" <<EOF
\`verilator_config
lint_off -file "$SRAM_DIR/*"
lint_off -file "$CELL_DIR/*"
lint_off -rule PINCONNECTEMPTY -file "*/ebc_sram2p.v"
EOF

SRAM_FILES=(
    "$SRAM_DIR/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$RTL_DIR/ebc_sram1p.v"
    "$RTL_DIR/ebc_sram2p.v"
    "$RTL_DIR/ebc_clkgate_scan.v"
    "$CELL_DIR/sg13g2_stdcell.v"
    "$CELL_DIR/sg13g2_udp.v"
)

ENGINE_FILES=(
    "$RTL_DIR/ebc_accbank.v"
    "$RTL_DIR/ebc_kernel.v"
    "$RTL_DIR/ebc_sched.v"
    "$RTL_DIR/ebc_lane.v"
    "$RTL_DIR/ebc_drain.v"
    "$RTL_DIR/ebc_engine.v"
)

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

# lint: one run per top and lane count
lint() {
    local name=$1
    shift
    local log=$BUILD_DIR/lint_$name.log
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL "$WAIVER" "$@" "${SRAM_FILES[@]}" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        cat "$log"
    fi
    record "lint_$name" $status
}

lint accbank --top-module ebc_accbank "$RTL_DIR/ebc_accbank.v"
lint kernel --top-module ebc_kernel "$RTL_DIR/ebc_kernel.v"
for lanes in 4 3 2; do
    lint engine_lanes$lanes --top-module ebc_engine -GLANES=$lanes "${ENGINE_FILES[@]}"
done

# bench: build with verilator --binary --timing, run, look for the PASS line
bench() {
    local name=$1
    local top=$2
    shift 2
    local obj=$BUILD_DIR/obj_$name
    local log=$BUILD_DIR/$name.log
    rm -rf "$obj"
    if ! verilator --binary --timing -j $THREADS -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN \
            --top-module "$top" --Mdir "$obj" -o sim "$WAIVER" "$@" "${SRAM_FILES[@]}" \
            > "$BUILD_DIR/build_$name.log" 2>&1; then
        cat "$BUILD_DIR/build_$name.log"
        record "$name" 1
        return
    fi
    "$obj/sim" +verilator+seed+1 > "$log" 2>&1
    local status=$?
    cat "$log"
    if [ $status -eq 0 ] && grep -q ": PASS$" "$log"; then
        record "$name" 0
    else
        record "$name" 1
    fi
}

bench accbank_tb accbank_tb "$UNIT_DIR/accbank_tb.sv" "$RTL_DIR/ebc_accbank.v"
for lanes in 4 3 2; do
    bench engine_tb_lanes$lanes engine_tb -GLANES=$lanes "$UNIT_DIR/engine_tb.sv" "${ENGINE_FILES[@]}"
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    exit 1
fi
exit 0
