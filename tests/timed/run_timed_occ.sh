#!/bin/bash
# Timed simulation of the clock controllers on the routed netlist with the SDF of each corner.
# Exit 0 only when every corner's run passes. Usage: tests/timed/run_timed_occ.sh [slow] [fast]
# Environment: NETLIST (build/pnr/final.v), DEF (build/pnr/final.def), SDF_DIR (build/pnr, holding
# final_<corner>.sdf), BUILD_DIR (build/timed), PLUSARGS (extra plusargs of the bench).
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
cd "$REPO" || exit 1

NETLIST=${NETLIST:-build/pnr/final.v}
DEF=${DEF:-build/pnr/final.def}
SDF_DIR=${SDF_DIR:-build/pnr}
BUILD_DIR=${BUILD_DIR:-build/timed}
PLUSARGS=${PLUSARGS:-}
# The router's and the simulator's commands (PNR, SIM), kept from the environment when set there
. tools/tools.sh
THREADS=4
# The bench checks from 400 ns on (reset released at 200 ns)
SETTLE_PS=400000
CORNERS=("$@")
if [ ${#CORNERS[@]} -eq 0 ]; then
    CORNERS=(slow fast)
fi

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELL_FILES=("$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v")
# The SRAM models without FUNCTIONAL: their specify blocks take the SDF's delays and checks
SRAM_DIR=$KIT/sg13g2_sram/verilog
SRAM_FILES=(
    "$SRAM_DIR/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
BENCH=tests/timed/occ_timed_tb.sv

fail() {
    echo "ERROR: $1"
    echo "0 passed, ${#CORNERS[@]} failed"
    exit 1
}

# Inputs and tools
for file in "$NETLIST" "$DEF" "$BENCH" "${CELL_FILES[@]}" "${SRAM_FILES[@]}" \
            tests/timed/pick_points.tcl tests/timed/sdf_points.py tests/timed/tchk_summary.py; do
    [ -f "$file" ] || fail "missing file $file"
done
require_tool PNR "the router" || fail "missing tool: the router"
require_tool SIM "the simulator" || fail "missing tool: the simulator"
command -v python3 > /dev/null || fail "missing tool python3"
for corner in "${CORNERS[@]}"; do
    case $corner in
        slow|fast) ;;
        *) fail "corner $corner: slow or fast" ;;
    esac
    [ -f "$SDF_DIR/final_$corner.sdf" ] || fail "missing file $SDF_DIR/final_$corner.sdf (make sdf)"
done
mkdir -p "$BUILD_DIR"

# Monitor points from the layout
POINTS=$BUILD_DIR/points.txt
TIMED_DEF=$DEF TIMED_POINTS=$POINTS tools/pnr.sh -exit tests/timed/pick_points.tcl > "$BUILD_DIR/pick_points.log" 2>&1 \
    || { tail -20 "$BUILD_DIR/pick_points.log"; fail "no monitor points (see $BUILD_DIR/pick_points.log)"; }
grep -E '^(point|tree) ' "$POINTS"

passed=0
failed=0
for corner in "${CORNERS[@]}"; do
    out=$BUILD_DIR/$corner
    mkdir -p "$out"
    sdf=$SDF_DIR/final_$corner.sdf
    # The slow corner takes the SDF's late values, the fast corner its early ones
    if [ "$corner" = slow ]; then
        sdf_field=max
    else
        sdf_field=min
    fi
    echo "== $corner corner: $NETLIST with $sdf ($sdf_field values)"

    # Points, widths and the SDF's cover of the netlist
    if ! python3 tests/timed/sdf_points.py --points "$POINTS" --netlist "$NETLIST" --sdf "$sdf" \
            --svh "$out/points.svh" --cover "$out/cover.txt" > "$out/sdf_points.log" 2>&1; then
        cat "$out/sdf_points.log"
        echo "ERROR: $corner: no points or widths from $sdf"
        failed=$((failed + 1))
        continue
    fi
    grep -E '^(instances without|sdf cells not)' "$out/cover.txt"

    # Simulation: notifiers rest, so that an asynchronous request into its synchronizer gives no X;
    # every timing check is written to tchk.txt instead. -sdf_port_wires applies the rows from
    # cells to the output ports.
    printf '%s\n' "$BENCH" "$NETLIST" "${CELL_FILES[@]}" "${SRAM_FILES[@]}" > "$out/files.f"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    tools/simulate.sh sim -f "$out/files.f" -I "$out" --top occ_timed_tb --threads $THREADS --build-threads $THREADS \
        --timescale 1ns/1ps -sdf "$sdf_field:occ_timed_tb.dut=$sdf" -sdf_port_wires +no_notifier -tchk_report "$out/tchk.txt" \
        $PLUSARGS > "$out/sim.log" 2>&1
    status=$?
    wall=$(echo "$(date +%s.%N) - $start" | bc)
    printf '%s: simulated in %.1f s (exit %d)\n' "$corner" "$wall" "$status"
    verdict=pass

    # Annotation: every SDF cell found with its type, every IOPATH and check applied
    annotation=$(grep -E '^\[sdf\] ' "$out/sim.log" | head -1)
    if [ -z "$annotation" ]; then
        echo "ERROR: $corner: no annotation summary in $out/sim.log"
        verdict=fail
    else
        echo "$annotation"
        cells=$(echo "$annotation" | sed -nE 's/.*cells ([0-9]+)\/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\).*/\1 \2 \3 \4/p')
        iopath=$(echo "$annotation" | sed -nE 's/.*IOPATH ([0-9]+) \(([0-9]+) applied\).*/\1 \2/p')
        checks=$(echo "$annotation" | sed -nE 's/.*TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*/\1 \2/p')
        errors=$(echo "$annotation" | sed -nE 's/.*parse errors ([0-9]+).*/\1/p')
        if [ -z "$cells" ] || [ -z "$iopath" ] || [ -z "$checks" ] || [ -z "$errors" ]; then
            echo "ERROR: $corner: unparsed annotation summary"
            verdict=fail
        else
            read -r matched total not_found mismatched <<< "$cells"
            read -r iopath_total iopath_applied <<< "$iopath"
            read -r checks_total checks_applied <<< "$checks"
            if [ "$matched" -ne "$total" ] || [ "$not_found" -ne 0 ] || [ "$mismatched" -ne 0 ] \
                    || [ "$iopath_applied" -ne "$iopath_total" ] || [ "$checks_applied" -ne "$checks_total" ] \
                    || [ "$errors" -ne 0 ]; then
                echo "ERROR: $corner: SDF not fully applied"
                verdict=fail
            fi
        fi
    fi
    grep -E 'entries were not applied' "$out/sim.log"

    # Timing checks by kind; a violation on a clock path fails the corner
    python3 tests/timed/tchk_summary.py "$out/tchk.txt" $SETTLE_PS > "$out/tchk_summary.txt" 2>&1
    tchk_status=$?
    cat "$out/tchk_summary.txt"
    [ $tchk_status -eq 0 ] || verdict=fail

    # The bench's own verdict
    grep -E '^(ERROR|POINT|REQUESTS|CLOCK_STOPS)' "$out/sim.log" | head -60
    last=$(grep -E '^TIMED (PASS|FAIL)' "$out/sim.log" | tail -1)
    if [ "$status" -ne 0 ] || [ "$last" != "TIMED PASS" ]; then
        echo "ERROR: $corner: bench ${last:-ended without a verdict} (exit $status, see $out/sim.log)"
        verdict=fail
    fi
    echo "$corner: $verdict"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
