#!/bin/bash
# Lint of the top and unit benches of the periphery (ebc_queue, ebc_link_rx, ebc_occ, ebc_xdet, ebc_chslice,
# ebc_regs),
# and one run of occ_tb that must fail
#   RTL_DIR   RTL to test (default: rtl/ of this repository)
#   BUILD_DIR scratch output (default: build/periph_unit of this repository)
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$REPO/rtl}
BUILD_DIR=${BUILD_DIR:-$REPO/build/periph_unit}
UNIT_DIR=$REPO/tests/unit
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
THREADS=2

passed=0
failed=0

mkdir -p "$BUILD_DIR"

# Warnings are waived for the kit's models only, for the empty B_DOUT pin
# of the ebc_sram2p wrapper, and for the empty head_stamp pin of u_qout and the
# unread rd_stamp input of its queue, which keeps no arrival stamps. SPECIFYIGN is switched off on the command line
# because Verilator reports it while parsing, before the waiver file applies;
# the RTL has no specify blocks.
WAIVER=$BUILD_DIR/kit_waiver.vlt
cat > "$WAIVER" <<WAIVER_END
\`verilator_config
lint_off -file "$SRAM_DIR/*"
lint_off -file "$CELL_DIR/*"
lint_off -rule PINCONNECTEMPTY -file "*/ebc_sram2p.v"
lint_off -rule PINCONNECTEMPTY -file "*/sundog_ebc.v" -match "*'head_stamp'*"
lint_off -rule UNUSEDSIGNAL -file "*/ebc_queue.v" -match "*'rd_stamp'*"
WAIVER_END

KIT_FILES=(
    "$SRAM_DIR/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$CELL_DIR/sg13g2_stdcell.v"
    "$CELL_DIR/sg13g2_udp.v"
)

TOP_FILES=(
    "$RTL_DIR/sundog_ebc.v"
    "$RTL_DIR/ebc_sync.v"
    "$RTL_DIR/ebc_rstsync.v"
    "$RTL_DIR/ebc_clkgate.v"
    "$RTL_DIR/ebc_clkgate_scan.v"
    "$RTL_DIR/ebc_clkmux.v"
    "$RTL_DIR/ebc_occ.v"
    "$RTL_DIR/ebc_tclkmux.v"
    "$RTL_DIR/ebc_queue.v"
    "$RTL_DIR/ebc_link_rx.v"
    "$RTL_DIR/ebc_link_tx.v"
    "$RTL_DIR/ebc_apb.v"
    "$RTL_DIR/ebc_regs.v"
    "$RTL_DIR/ebc_chslice.v"
    "$RTL_DIR/ebc_xdet.v"
    "$RTL_DIR/ebc_engine.v"
    "$RTL_DIR/ebc_sched.v"
    "$RTL_DIR/ebc_lane.v"
    "$RTL_DIR/ebc_drain.v"
    "$RTL_DIR/ebc_kernel.v"
    "$RTL_DIR/ebc_accbank.v"
    "$RTL_DIR/ebc_sram1p.v"
    "$RTL_DIR/ebc_sram2p.v"
)

QUEUE_FILES=(
    "$RTL_DIR/ebc_queue.v"
    "$RTL_DIR/ebc_link_rx.v"
    "$RTL_DIR/ebc_sync.v"
    "$RTL_DIR/ebc_rstsync.v"
    "$RTL_DIR/ebc_sram2p.v"
    "$RTL_DIR/ebc_clkgate_scan.v"
)

OCC_FILES=(
    "$RTL_DIR/ebc_occ.v"
    "$RTL_DIR/ebc_sync.v"
    "$RTL_DIR/ebc_rstsync.v"
    "$RTL_DIR/ebc_clkgate.v"
    "$RTL_DIR/ebc_clkmux.v"
)

XDET_FILES=(
    "$RTL_DIR/ebc_xdet.v"
    "$RTL_DIR/ebc_chslice.v"
    "$RTL_DIR/ebc_clkgate_scan.v"
)

CHSLICE_FILES=(
    "$RTL_DIR/ebc_chslice.v"
    "$RTL_DIR/ebc_clkgate_scan.v"
)

REGS_FILES=(
    "$RTL_DIR/ebc_regs.v"
    "$RTL_DIR/ebc_sync.v"
    "$RTL_DIR/ebc_clkgate_scan.v"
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

# lint of the whole top; a missing file fails the run
lint_top() {
    local lanes=$1
    local log=$BUILD_DIR/lint_top_lanes$lanes.log
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
        --top-module sundog_ebc -GLANES=$lanes "$WAIVER" "${KIT_FILES[@]}" "${TOP_FILES[@]}" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        cat "$log"
    fi
    record "lint_top_lanes$lanes" $status
}

for lanes in 4 3 2; do
    lint_top $lanes
done

# bench: build with verilator --binary --timing, run, look for the PASS line
bench() {
    local name=$1
    local top=$2
    local plusargs=$3
    shift 3
    local obj=$BUILD_DIR/obj_$name
    local log=$BUILD_DIR/$name.log
    rm -rf "$obj"
    if ! verilator --binary --timing -j $THREADS -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN \
            --timescale 1ns/1ps --top-module "$top" --Mdir "$obj" -o sim "$WAIVER" "$@" \
            > "$BUILD_DIR/build_$name.log" 2>&1; then
        cat "$BUILD_DIR/build_$name.log"
        record "$name" 1
        return
    fi
    # shellcheck disable=SC2086
    "$obj/sim" +verilator+seed+1 $plusargs > "$log" 2>&1
    local status=$?
    grep -v "^- " "$log"
    if [ $status -eq 0 ] && grep -q ": PASS$" "$log" && ! grep -q "^ERROR" "$log"; then
        record "$name" 0
    else
        record "$name" 1
    fi
}

# u_qin: link writes at 8.0 ns, core reads at 6.998 ns; u_qout the other way
bench queue_link_to_core queue_tb "+wr_period_ps=8000 +rd_period_ps=6998" \
    "$UNIT_DIR/queue_tb.sv" "${QUEUE_FILES[@]}" "${KIT_FILES[@]}"
bench queue_core_to_link queue_tb "+wr_period_ps=6998 +rd_period_ps=8000" \
    "$UNIT_DIR/queue_tb.sv" "${QUEUE_FILES[@]}" "${KIT_FILES[@]}"
bench occ occ_tb "" "$UNIT_DIR/occ_tb.sv" "${OCC_FILES[@]}" "${KIT_FILES[@]}"
bench xdet xdet_tb "" "$UNIT_DIR/xdet_tb.sv" "${XDET_FILES[@]}" "${KIT_FILES[@]}"
bench chslice chslice_tb "" "$UNIT_DIR/chslice_tb.sv" "${CHSLICE_FILES[@]}" "${KIT_FILES[@]}"
bench regs regs_tb "" "$UNIT_DIR/regs_tb.sv" "${REGS_FILES[@]}" "${KIT_FILES[@]}"

# expected failure: rerun a built bench with plusargs that break a rule; it passes
# only when the log holds the check's message and the bench's FAIL line
expect_failure() {
    local name=$1
    local built=$2
    local plusargs=$3
    local message=$4
    local sim=$BUILD_DIR/obj_$built/sim
    local log=$BUILD_DIR/$name.log
    if [ ! -x "$sim" ]; then
        echo "no bench $sim to rerun"
        record "$name" 1
        return
    fi
    # shellcheck disable=SC2086
    "$sim" +verilator+seed+1 $plusargs > "$log" 2>&1
    grep "$message" "$log" | head -n 2
    if grep -q "$message" "$log" && grep -q "FAIL$" "$log" && ! grep -q ": PASS$" "$log"; then
        record "$name" 0
    else
        record "$name" 1
    fi
}

# both capture requests together must fail the capture-window check (section 11.1)
expect_failure occ_both_requests occ "+both_requests" "ERROR capture windows"

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    exit 1
fi
exit 0
