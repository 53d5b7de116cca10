#!/bin/bash
# Writes the RTL copies on which the port-trace comparison must fail, or for lnk_o_late pass the
# lnk_o rule ("Port-trace comparison", section "Bad inputs").
# Usage: tests/traces/make_bad_copies.sh [OUT_DIR]   (default build/traces/bad)
# Each copy is OUT_DIR/NAME: every file of rtl/, with one edit by sed. The script fails when an
# edit does not change its file exactly where it should.
#   smp_valid_late  sundog_ebc.v: smp_o_valid one clk_core cycle after the frame data
#   frame_late      ebc_drain.v: frame_load at f = 7, not 6: smp_o_valid and smp_o_data one cycle later
#   lnk_o_late      ebc_link_tx.v: a word enters the lnk_o register one clk_link cycle after it
#                   reaches the head of u_qout, so every word leaves later, in the same order
#   xout_swap       ebc_xdet.v: the arbiter takes the highest group of four channels first, not the
#                   lowest, so events of one frame leave in another order
#   xout_drop       ebc_xdet.v: the first event after each core-domain reset is not written to
#                   u_qout (XOUT_COUNT still counts it)
#   syntax_error    ebc_link_tx.v: a line that is not Verilog after endmodule, so the build fails
#   xdet_late       ebc_xdet.v: the arbiter's pick and operands are registered before the divider,
#                   so each division starts and ends one clk_core cycle later; a trial of a timing
#                   change of the kind planned for u_xdet, not a bad input (run by hand)

set -u
cd "$(dirname "$0")/../.."

out=${1:-build/traces/bad}
# The folder is emptied, so it must lie under build/
case "$out" in
    *..*) out_ok=0 ;;
    build/?*) out_ok=1 ;;
    *) out_ok=0 ;;
esac
if [ $out_ok = 0 ]; then
    echo "ERROR: $out is not a folder under build/"
    exit 1
fi
rm -rf "$out"

# new_copy NAME: OUT_DIR/NAME with the files of rtl/
new_copy() {
    mkdir -p "$out/$1"
    cp rtl/*.v "$out/$1/"
}

# edit NAME FILE EXPECTED_TEXT SED_SCRIPT: applies the sed script and checks that the file changed
# and now holds EXPECTED_TEXT (a fixed string)
edit() {
    local file=$out/$1/$2
    sed -i "$4" "$file"
    if cmp -s "$file" "rtl/$2"; then
        echo "ERROR: $1: the edit of $2 changed nothing"
        exit 1
    fi
    if ! grep -q -F "$3" "$file"; then
        echo "ERROR: $1: $2 does not hold '$3' after the edit"
        exit 1
    fi
}

new_copy smp_valid_late
edit smp_valid_late sundog_ebc.v "reg          frame_load_late;" \
    's/^\(    wire         frame_load;\)$/\1\n    reg          frame_load_late;/'
edit smp_valid_late sundog_ebc.v "frame_load_late <= 1'b0;" \
    "s/^\(            \)smp_o_valid <= 1'b0;$/\1smp_o_valid <= 1'b0;\n\1frame_load_late <= 1'b0;/"
edit smp_valid_late sundog_ebc.v "smp_o_valid <= frame_load_late;" \
    's/^\(            \)smp_o_valid <= frame_load;$/\1frame_load_late <= frame_load;\n\1smp_o_valid <= frame_load_late;/'

new_copy frame_late
edit frame_late ebc_drain.v "load_strobe <= frame_ready & (frame == 5'd7);" \
    "s/load_strobe <= frame_ready & (frame == 5'd6);/load_strobe <= frame_ready \& (frame == 5'd7);/"

new_copy lnk_o_late
edit lnk_o_late ebc_link_tx.v "reg         head_seen;" \
    's/^\(    reg  \[31:0\] out_data;\)$/\1\n    reg         head_seen;/'
edit lnk_o_late ebc_link_tx.v "head_seen <= head_valid;" \
    's/^\(    \)assign head_pop = head_valid & (~out_valid | lnk_o_ready);$/\1assign head_pop = head_valid \& head_seen \& (~out_valid | lnk_o_ready);\n\n\1always @(posedge clk or negedge rst_n) begin\n\1\1if (!rst_n) head_seen <= 1'"'"'b0;\n\1\1else head_seen <= head_valid;\n\1end/'

new_copy xout_swap
edit xout_swap ebc_xdet.v "for (k = g4 + 1; k < 4; k = k + 1) begin" \
    's/for (k = 0; k < g4; k = k + 1) begin/for (k = g4 + 1; k < 4; k = k + 1) begin/'

new_copy xout_drop
edit xout_drop ebc_xdet.v "reg         first_written;" \
    's/^\(    \)assign wr_en = event_valid & wr_room;$/\1reg         first_written;\n\n\1always @(posedge clk or negedge rst_n) begin\n\1\1if (!rst_n) first_written <= 1'"'"'b0;\n\1\1else if (event_valid \& wr_room) first_written <= 1'"'"'b1;\n\1end\n\n\1assign wr_en = event_valid \& wr_room \& first_written;/'

new_copy syntax_error
edit syntax_error ebc_link_tx.v "this line is not Verilog" \
    's/^endmodule$/endmodule\nthis line is not Verilog/'

new_copy xdet_late
# The registered pick, inserted after the arbiter's slice_take
cat > "$out/xdet_late_pick.v" <<'VERILOG'

    // registered pick: the divider takes the operands one cycle after the arbiter picks them
    reg         pre_valid;
    reg  [15:0] pre_num;
    reg  [15:0] pre_den;
    reg  [10:0] pre_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_valid <= 1'b0;
            pre_num <= 16'd0;
            pre_den <= 16'd0;
            pre_tag <= 11'd0;
        end else begin
            pre_valid <= xdet_enable & (slice_pending != 16'd0);
            pre_num <= pick_num;
            pre_den <= pick_den;
            pre_tag <= {pick_chan, pick_index0, pick_falling};
        end
    end
VERILOG
edit xdet_late ebc_xdet.v "reg  [10:0] pre_tag;" \
    "/^    assign slice_take = xdet_enable ? pick : 16'd0;\$/r $out/xdet_late_pick.v"
edit xdet_late ebc_xdet.v "div_valid[0] <= xdet_enable & pre_valid;" \
    "s/div_valid\[0\] <= xdet_enable & (slice_pending != 16'd0);/div_valid[0] <= xdet_enable \& pre_valid;/"
edit xdet_late ebc_xdet.v "assign slot_load = xdet_enable & pre_valid;" \
    "s/assign slot_load = xdet_enable & (slice_pending != 16'd0);/assign slot_load = xdet_enable \& pre_valid;/"
edit xdet_late ebc_xdet.v "div_rem[15:0] <= pre_num;" 's/div_rem\[15:0\] <= pick_num;/div_rem[15:0] <= pre_num;/'
edit xdet_late ebc_xdet.v "div_den[15:0] <= pre_den;" 's/div_den\[15:0\] <= pick_den;/div_den[15:0] <= pre_den;/'
edit xdet_late ebc_xdet.v "div_tag[10:0] <= pre_tag;" \
    's/div_tag\[10:0\] <= {pick_chan, pick_index0, pick_falling};/div_tag[10:0] <= pre_tag;/'

for name in smp_valid_late frame_late lnk_o_late xout_swap xout_drop syntax_error xdet_late; do
    echo "$name: $(diff rtl "$out/$name" | grep -c '^[<>]') lines differ from rtl/"
done
