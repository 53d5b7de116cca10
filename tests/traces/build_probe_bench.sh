#!/bin/bash
# Builds the locked bench tb/tb_sundog_ebc.sv with the port-trace probe against one RTL file list.
# Usage: tests/traces/build_probe_bench.sh LIST OBJ_ROOT [+define+NAME ...]
# LIST is a file with one RTL file a line. The build goes to OBJ_ROOT/KEY, KEY the first 16 hex
# digits of the SHA-256 over the Verilator version, the options, and the path and content of every
# source, so that a second build of the same files is reused. The options are those of
# tests/run_bench.sh with 4 build threads, and the probe file. Prints the binary's path as its last
# line; exit 1 on a failed build or a missing file.

set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
    echo "usage: $0 LIST OBJ_ROOT [+define+NAME ...]"
    exit 1
fi
list=$1
obj_root=$2
shift 2
defines="$*"

if ! command -v verilator > /dev/null; then
    echo "ERROR: verilator not found"
    exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
    echo "ERROR: PDK_ROOT is not set"
    exit 1
fi

# Kit models: SRAM macros with their behavioural cores, and the standard cells (as tests/run_bench.sh)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
 $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

rtl=$(cat "$list")
if [ -z "$rtl" ]; then
    echo "ERROR: $list names no RTL file"
    exit 1
fi
files="tb/tb_sundog_ebc.sv tests/traces/trace_probe.sv $rtl $kit"
for file in $files; do
    if [ ! -f "$file" ]; then
        echo "ERROR: missing source $file"
        exit 1
    fi
done

options="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL $defines
 --x-initial unique --top-module tb_sundog_ebc"

# Key of the build
key=$({
    verilator --version
    echo "$options"
    for file in $files; do
        echo "$file"
        sha256sum < "$file"
    done
} | sha256sum | cut -c1-16)
obj=$obj_root/$key
binary=$obj/Vtb_sundog_ebc

if [ -x "$binary" ] && [ -f "$obj/build.done" ]; then
    echo "build $key reused ($(wc -l < "$list") RTL files of $list)"
    echo "$binary"
    exit 0
fi

rm -rf "$obj"
mkdir -p "$obj"
cp "$list" "$obj/rtl_files.txt"
start=$(date +%s.%N)
# shellcheck disable=SC2086
verilator $options -Mdir "$obj" $files > "$obj/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$binary" ]; then
    echo "ERROR: build FAILED, see $obj/build.log"
    grep -m 20 "%Error" "$obj/build.log"
    exit 1
fi
seconds=$(echo "$(date +%s.%N) - $start" | bc)
# Keep the binary (about 2 MB) and the logs: the generated C++, its objects and precompiled
# headers take about 160 MB a build
rm -f "$obj"/*.o "$obj"/*.a "$obj"/*.d "$obj"/*.cpp "$obj"/*.h "$obj"/*.gch
touch "$obj/build.done"
printf "build %s: %.1f s (%s RTL files of %s)\n" "$key" "$seconds" "$(wc -l < "$list")" "$list"
echo "$binary"
