#!/bin/sh
# Stage 13_1_revision refuses bad change lists and faults of the layout: each case below must fail
# with its message, before any routing.
# Usage: run_checks.sh WORK_FOLDER   (from the repository root, with build/pnr/13_fill.odb built)
# Each case runs the stage with REVISION_CHANGES (its change list), REVISION_OUT (its own folder, so
# that the build's database and reports stay as they are) and, for faults of the layout,
# REVISION_FAULT. A case that passes, or fails with another message, is a miss.
set -u
work=$1
# The router's command (PNR), kept from the environment when set there; the stage runs through tools/pnr.sh
. tools/tools.sh
require_tool PNR "the router" || exit 1
rm -rf "$work"
mkdir -p "$work"
[ -f build/pnr/13_fill.odb ] || { echo "ERROR: no build/pnr/13_fill.odb"; exit 1; }
failures=0
cases=0

# expect_failure NAME MESSAGE FAULT LINE...: the stage on a change list of the given lines
expect_failure() {
    name=$1
    message=$2
    fault=$3
    shift 3
    cases=$((cases + 1))
    printf '%s\n' "$@" > "$work/$name.txt"
    if [ -n "$fault" ]; then
        REVISION_CHANGES="$work/$name.txt" REVISION_OUT="$work/$name" REVISION_FAULT="$fault" \
            tools/pnr.sh -exit flow/13_1_revision.tcl > "$work/$name.log" 2>&1
    else
        REVISION_CHANGES="$work/$name.txt" REVISION_OUT="$work/$name" \
            tools/pnr.sh -exit flow/13_1_revision.tcl > "$work/$name.log" 2>&1
    fi
    status=$?
    if [ $status -eq 0 ] && ! grep -q '^\[ERROR\|^Error' "$work/$name.log"; then
        echo "MISS $name: the stage passed"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "MISS $name: failed without '$message':"
        grep -E 'ERROR|Error|revision:' "$work/$name.log" | head -5
        failures=$((failures + 1))
    elif [ -f "$work/$name/13_1_revision.odb" ]; then
        echo "MISS $name: the stage wrote a database"
        failures=$((failures + 1))
    else
        echo "ok   $name: $(grep -o -- "$message.*" "$work/$name.log" | head -1)"
    fi
}

# The first edits of the C-1 change list, on which a fault of the layout is made
first_edits="net c1_edge_nset
disconnect spare_i45_nand3_1_0 A spare_i45_lo_2
connect spare_i45_nand3_1_0 A u_engine.u_sched.evt_edge_q"

expect_failure no_instance "revision: no instance _99999_" "" "disconnect _99999_ A net5868"
expect_failure no_pin "revision: no pin Z on _24208_" "" "disconnect _24208_ Z u_engine.u_sched.evt_edge_q"
expect_failure wrong_net "is on u_engine.u_sched.evt_edge_q, not on net5868" "" "disconnect _24208_ A_N net5868"
expect_failure busy_pin "is still on u_engine.u_sched.evt_edge_q" "" "connect _24208_ A_N net5868"
expect_failure no_net "revision: no net no_such_net" "" \
    "disconnect spare_i45_inv_1_0 A spare_i45_lo_1" "connect spare_i45_inv_1_0 A no_such_net"
expect_failure net_exists "net net5868 exists" "" "net net5868"
expect_failure unreadable "unreadable" "" "connect _24208_ A_N"
expect_failure existing_output "is an output of a cell that is no spare cell" "" "disconnect _24208_ Y _04192_"
expect_failure freed_input "input pin _24208_/A_N is left free" "" "disconnect _24208_ A_N u_engine.u_sched.evt_edge_q"
expect_failure two_drivers "net net5868 has 2 drivers" "" "connect spare_i45_inv_1_0 Y net5868"
expect_failure no_load "net c1_unused has 1 drivers and 0 loads" "" "net c1_unused" "connect spare_i45_inv_1_0 Y c1_unused"
expect_failure moved_cell "instances differ from the base layout after the edits" "move _24208_" "$first_edits"
expect_failure resized_cell "instances differ from the base layout after the edits" "resize _24201_ sg13g2_nor2_1" \
    "$first_edits"

echo "$cases cases, $failures missed"
[ $failures -eq 0 ]
