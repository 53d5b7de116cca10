#!/bin/sh
# The revision scripts refuse bad inputs: each case below must fail with its message.
# Usage: run_checks.sh NETLIST_WITH_SPARES WORK_FOLDER   (from the repository root)
# NETLIST_WITH_SPARES is the output of tools/add_spares_netlist.py (make revision-netlists).
set -u
netlist=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
failures=0
cases=0

# expect_failure NAME MESSAGE COMMAND...: the command must exit non-zero and print MESSAGE
expect_failure() {
    name=$1
    message=$2
    shift 2
    cases=$((cases + 1))
    if "$@" > "$work/$name.log" 2>&1; then
        echo "MISS $name: the command passed"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "MISS $name: failed without '$message':"
        cat "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "ok   $name: $(tail -1 "$work/$name.log")"
    fi
}

# change_list NAME LINE...: a change list of the given lines
change_list() {
    name=$1
    shift
    printf '%s\n' "$@" > "$work/$name.txt"
}

apply() {
    python3 tools/apply_changes.py "$netlist" "$work/$1.txt" "$work/$1.v"
}

change_list no_instance "disconnect _99999_ A _04188_"
expect_failure no_instance "no instance _99999_" apply no_instance

change_list no_pin "disconnect _24208_ Z u_engine.u_sched.evt_edge_q"
expect_failure no_pin "has no pin Z" apply no_pin

change_list no_net "disconnect _24208_ A_N u_engine.u_sched.evt_edge_q" "connect _24208_ A_N no_such_net"
expect_failure no_net "no net no_such_net" apply no_net

change_list connected_twice "connect _24208_ A_N _04189_"
expect_failure connected_twice "is still on" apply connected_twice

change_list other_net "disconnect _24208_ A_N _04189_"
expect_failure other_net "is on u_engine.u_sched.evt_edge_q, not on _04189_" apply other_net

change_list existing_output "disconnect _24208_ Y _04192_"
expect_failure existing_output "only input pins of existing cells may move" apply existing_output

change_list left_free "disconnect _24208_ A_N u_engine.u_sched.evt_edge_q"
expect_failure left_free "input _24208_/A_N is left free" apply left_free

change_list no_load "net c1_unused" "connect spare_i49_inv_1_0 Y c1_unused"
expect_failure no_load "created net c1_unused has no load" apply no_load

change_list two_drivers "connect spare_i49_inv_1_0 Y _04188_"
expect_failure two_drivers "more than one driver" apply two_drivers

change_list unreadable "connect _24208_ A_N"
expect_failure unreadable "unreadable edit" apply unreadable

# Islands: a line of four fields
sed -e 's/^spare_i49 logic 2059.68 117.18 -$/spare_i49 logic 2059.68 117.18/' flow/spare_islands.txt > "$work/islands.txt"
expect_failure island_line "unreadable line 'spare_i49 logic 2059.68 117.18'" \
    python3 tools/add_spares_netlist.py "$netlist" "$work/islands.v" --islands "$work/islands.txt"

# Register map: an instance that is not in the netlist
printf 'spare_i99_sdfrbpq_1_0 u_regs.stopped[0]$_DFF_PP0_ u_regs.stopped[0]\n' > "$work/registers.txt"
expect_failure register_map "no instance spare_i99_sdfrbpq_1_0" \
    python3 tools/pair_registers.py "$netlist" "$work/registers.txt" "$work/registers.v"

echo "$cases cases, $failures missed"
test "$failures" -eq 0
