#!/bin/sh
# Runs of runs/reference_registers_1.2.rst, from the repository root, on a layout in build/pnr
# (final.odb, final.def, final_{slow,typ,fast}.spef). Writes into build/refcheck; at most 4 threads.
#   sh runs/reference_registers_1.2/run.sh
set -e
dir=runs/reference_registers_1.2
out=build/refcheck
mkdir -p $out

# Latencies of clk_link at each corner, and the tables of the record
latencies() {
    # latencies NAME "INSTANCE MASTER ..." (what-if sizes, empty for the layout as it is)
    mkdir -p $out/$1
    for corner in slow typ fast; do
        CLOCK_CORNER=$corner CLOCK_DB=build/pnr/final.odb CLOCK_SPEF=build/pnr/final_$corner.spef \
        LATENCY_CLOCK=clk_link LATENCY_MODES="func capture" LATENCY_SIZES="$2" \
        LATENCY_OUT=$out/$1/clk_link_$corner.tsv \
            tools/pnr.sh -exit $dir/latencies.tcl > $out/$1/latencies_$corner.log 2>&1
    done
    python3 $dir/regret.py func $out/$1/clk_link_slow.tsv $out/$1/clk_link_typ.tsv $out/$1/clk_link_fast.tsv \
        > $out/$1/regret_func.txt
}
latencies layout ""
python3 $dir/regret.py capture $out/layout/clk_link_slow.tsv $out/layout/clk_link_typ.tsv \
    $out/layout/clk_link_fast.tsv > $out/layout/regret_capture.txt
python3 $dir/tree.py func $out/layout/clk_link_slow.tsv $out/layout/clk_link_typ.tsv $out/layout/clk_link_fast.tsv \
    'scan_lockup_0_1/GATE_N' 'u_qout.head_binary[4]$_DFFE_PP0P_/CLK' > $out/layout/tree_func.txt

# What-if sizes of the west branch of the clk_link tree
latencies v1 "clkbuf_3_0_0__00644_ sg13g2_buf_8"
latencies v2 "clkbuf_3_0_0__00644_ sg13g2_buf_8 clkbuf_4_0__f__00644_ sg13g2_buf_16"
latencies v3 "clkbuf_3_0_0__00644_ sg13g2_buf_8 clkbuf_4_0__f__00644_ sg13g2_buf_16 clkbuf_leaf_2__00644_ sg13g2_buf_8 clkbuf_leaf_3__00644_ sg13g2_buf_8"
latencies v4 "clkbuf_leaf_2__00644_ sg13g2_buf_8 clkbuf_leaf_3__00644_ sg13g2_buf_8"

# Constraints resolved one corner a session, 4 sessions of one thread at a time, then the routed
# clock report's reference-register check on them, one corner a session
corner_sdc() {
    SDC_MODE=$1 SDC_CORNER=$2 SDC_DIR=build/pnr SDC_OUT=$out/corner/$2/final_$1.sdc \
        openroad -no_splash -threads 1 -exit $dir/corner_sdc.tcl > $out/corner/sdc_$1_$2.log 2>&1
}
mkdir -p $out/corner
for batch in "func:slow capture:slow shift:slow func:typ" "capture:typ shift:typ func:fast capture:fast" "shift:fast"; do
    pids=""
    for job in $batch; do
        corner_sdc ${job%%:*} ${job##*:} &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait $pid
    done
done
status=0
for corner in slow typ fast; do
    CLOCK_CORNER=$corner CLOCK_DB=build/pnr/final.odb CLOCK_SPEF=build/pnr/final_$corner.spef \
    CLOCK_HANDOFF_DIR=$out/corner/$corner CLOCK_REPORT=$out/corner/clocks_routed_$corner.txt \
        tools/pnr.sh -exit scripts/report_clocks.tcl > $out/corner/clocks_routed_$corner.log 2>&1 \
        || { echo "clock report on the constraints of the $corner corner: FAIL"; status=1; }
done
exit $status
