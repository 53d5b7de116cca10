#!/bin/bash
# Failing inputs of the timed controller bench, each of which must fail it with its own error:
#   bypass       a netlist and SDF copy in which u_occ_core's gate is an AND gate without the latch
#                (tests/timed/bypass_latch.py): short pulses and three pulses a core request
#   scan_en      the routed netlist with tst_scan_en rising 2 ns before clk_scan falls (+bad_scan_en):
#                a short pulse at every core and link point
#   apb_late     the routed netlist with tst_mode falling while clk_apb runs and is high
#                (+apb_mode_late): a short pulse from u_tclk_apb
#   mode_running the routed netlist with tst_mode rising and falling at 80 phases of clk_core while
#                the functional clocks run (+mode_running=80), the case that the rule on tst_mode
#                forbids: a setup violation of a gate latch. The 80 phases hold the 16 phases of the
#                earlier sweep (every fifth); their step of 87.5 ps is under the latch's setup check
#                at the slow corner (94 and 127 ps), so a change falls in its window.
# Slow corner. Exit 0 only when every input fails the bench with its expected error.
# Environment: NETLIST, DEF, SDF_DIR as for run_timed_occ.sh; BUILD_DIR (build/timed/failing);
# RUNNING_PHASES (80), the phases of the last input.
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
cd "$REPO" || exit 1

NETLIST=${NETLIST:-build/pnr/final.v}
DEF=${DEF:-build/pnr/final.def}
SDF_DIR=${SDF_DIR:-build/pnr}
BUILD_DIR=${BUILD_DIR:-build/timed/failing}
RUNNING_PHASES=${RUNNING_PHASES:-80}
CORNER=slow
INPUTS=4
mkdir -p "$BUILD_DIR"
for file in "$NETLIST" "$DEF" "$SDF_DIR/final_$CORNER.sdf"; do
    if [ ! -f "$file" ]; then
        echo "ERROR: missing file $file"
        echo "0 passed, $INPUTS failed"
        exit 1
    fi
done

passed=0
failed=0

# One input: the bench must exit non-zero and its log must hold the expected error
expect_failure() {
    local name=$1
    local pattern=$2
    local log=$BUILD_DIR/$name.log
    shift 2
    env "$@" BUILD_DIR="$BUILD_DIR/$name" DEF="$DEF" tests/timed/run_timed_occ.sh $CORNER > "$log" 2>&1
    local status=$?
    local hits
    hits=$(grep -cE "$pattern" "$log")
    if [ $status -ne 0 ] && [ "$hits" -gt 0 ]; then
        echo "$name: fails as expected ($hits lines match '$pattern')"
        grep -E "$pattern" "$log" | head -3
        passed=$((passed + 1))
    else
        echo "ERROR: $name: exit $status, $hits lines match '$pattern' (see $log)"
        failed=$((failed + 1))
    fi
}

# Gate without its latch
copy=$BUILD_DIR/bypass_input
mkdir -p "$copy"
if python3 tests/timed/bypass_latch.py u_occ_core.u_gate.u_cell "$NETLIST" "$SDF_DIR/final_$CORNER.sdf" \
        "$copy/final.v" "$copy/final_$CORNER.sdf"; then
    expect_failure bypass 'clk_core_(mux|west|east): (high|low) for .* under|clk_core_(mux|west|east): request .* gave 3 rising' \
        NETLIST="$copy/final.v" SDF_DIR="$copy"
else
    echo "ERROR: bypass: no netlist copy"
    failed=$((failed + 1))
fi

# tst_scan_en rising while clk_scan is high
expect_failure scan_en 'clk_(core|link)_(mux|west|east): high for .* under' \
    NETLIST="$NETLIST" SDF_DIR="$SDF_DIR" PLUSARGS=+bad_scan_en

# tst_mode falling while clk_apb is high
expect_failure apb_late 'clk_apb_(mux|west|east): (high|low) for .* under' \
    NETLIST="$NETLIST" SDF_DIR="$SDF_DIR" PLUSARGS=+apb_mode_late

# tst_mode changing with the functional clocks running
expect_failure mode_running 'clock path violation .*u_occ_(core|link)\.u_gate\.u_cell.*\$setup' \
    NETLIST="$NETLIST" SDF_DIR="$SDF_DIR" PLUSARGS=+mode_running=$RUNNING_PHASES

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq $INPUTS ]
