#!/bin/bash
# Unit bench of the inbound path at the ports of sundog_ebc (inbound_tb), at LANES 2 and 4
#   RTL_DIR   RTL to test (default: rtl/ of this repository)
#   BUILD_DIR scratch output (default: build/inbound_unit of this repository)
# Each build prints its case results and errors; the full log, with every handshake, stays in
# BUILD_DIR. A missing tool or file, a failed build, a run without its PASS line, an ERROR line or
# a time-out fails.
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$REPO/rtl}
BUILD_DIR=${BUILD_DIR:-$REPO/build/inbound_unit}
UNIT_DIR=$REPO/tests/unit
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
THREADS=2
# Wall-clock limit of one run; the bench's own watchdog ends it at 2 ms of simulated time
RUN_LIMIT_S=600

passed=0
failed=0

mkdir -p "$BUILD_DIR"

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

# Warnings are waived for the kit's models only, and for the empty B_DOUT pin
# of the ebc_sram2p wrapper.
WAIVER=$BUILD_DIR/kit_waiver.vlt
cat > "$WAIVER" <<WAIVER_END
\`verilator_config
lint_off -file "$SRAM_DIR/*"
lint_off -file "$CELL_DIR/*"
lint_off -rule PINCONNECTEMPTY -file "*/ebc_sram2p.v"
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

# A missing tool or input file fails every run, and the script stops
missing=0
if ! command -v verilator > /dev/null 2>&1; then
    echo "ERROR: missing tool verilator"
    missing=1
fi
for file in "$UNIT_DIR/inbound_tb.sv" "${KIT_FILES[@]}" "${TOP_FILES[@]}"; do
    if [ ! -f "$file" ]; then
        echo "ERROR: missing file $file"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    for lanes in 2 4; do
        record "inbound_lanes$lanes" 1
    done
    echo "$passed passed, $failed failed"
    exit 1
fi

# bench at one lane count: build with verilator --binary --timing, run, look for the PASS line
bench() {
    local lanes=$1
    local name=inbound_lanes$lanes
    local obj=$BUILD_DIR/obj_$name
    local log=$BUILD_DIR/$name.log
    local status
    rm -rf "$obj"
    if ! verilator --binary --timing -j $THREADS -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN \
            --timescale 1ns/1ps --top-module inbound_tb -GLANES=$lanes --Mdir "$obj" -o sim "$WAIVER" \
            "$UNIT_DIR/inbound_tb.sv" "${TOP_FILES[@]}" "${KIT_FILES[@]}" \
            > "$BUILD_DIR/build_$name.log" 2>&1; then
        cat "$BUILD_DIR/build_$name.log"
        record "$name" 1
        return
    fi
    timeout $RUN_LIMIT_S "$obj/sim" +verilator+seed+1 > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        echo "ERROR: $name: no end within $RUN_LIMIT_S s"
    fi
    # Verilator's own report lines start with "- "; handshakes and other detail lines with two spaces
    grep -v -e "^- " -e "^  " "$log"
    echo "(full log: $log)"
    if [ $status -eq 0 ] && grep -q ": PASS$" "$log" && ! grep -q "^ERROR" "$log"; then
        record "$name" 0
    else
        record "$name" 1
    fi
}

for lanes in 2 4; do
    bench $lanes
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    exit 1
fi
exit 0
