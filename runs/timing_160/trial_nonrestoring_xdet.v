// Trial, not part of the design: ebc_xdet.v of commit 5e80cd4 with non-restoring divider stages 1 to 10
// (runs/timing_160/causes.rst, divider). Synthesized at 6.25 ns in place of rtl/ebc_xdet.v through
// SYNTH_BASE_DIR; it passed tests/unit/xdet_tb.sv. The design keeps the restoring stages.
// Outbound crossing detector.
// An arbiter takes the pending crossing of the lowest channel each cycle into
// an eleven-stage divider that produces one quotient bit per stage and accepts
// one division a cycle: a restoring first stage, then ten non-restoring stages. A last stage rounds the quotient up,
// forms the event and writes it into u_qout, or drops and counts it when the
// queue has no room. It also counts the input frames for the slices, on the
// input-registered frame valid that the slices use.
module ebc_xdet (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         xdet_enable,
    input  wire         smp_valid,
    output reg  [5:0]   in_index,

    input  wire [15:0]  slice_pending,
    input  wire [255:0] slice_num,       // channel c at [16c+15:16c]
    input  wire [255:0] slice_den,
    input  wire [95:0]  slice_index0,    // channel c at [6c+5:6c]
    input  wire [15:0]  slice_falling,
    output wire [15:0]  slice_take,

    output wire         wr_en,
    output wire [31:0]  wr_data,
    input  wire         wr_room,
    output wire         evt_written,
    output wire         evt_dropped
);

    localparam STAGES = 11;

    reg         frame_valid;
    reg  [3:0]  group_any;
    reg  [3:0]  group_pick;
    reg  [15:0] local_pick;
    reg  [15:0] pick;
    reg  [15:0] group_num [0:3];
    reg  [15:0] group_den [0:3];
    reg  [5:0]  group_index0 [0:3];
    reg  [3:0]  group_falling;
    reg  [1:0]  group_chan [0:3];

    // Selection register, the divider's slot 0: one operand register a group of four slices,
    // loaded with its lowest pending crossing, and the group picked, one-hot
    reg  [3:0]  sel_group;
    wire [63:0] sel_num;                 // group g at [16g+15:16g]
    wire [63:0] sel_den;
    wire [23:0] sel_index0;              // group g at [6g+5:6g]
    wire [3:0]  sel_falling;
    wire [7:0]  sel_chan;                // group g at [2g+1:2g]
    reg  [15:0] pick_num;
    reg  [15:0] pick_den;
    reg  [5:0]  pick_index0;
    reg         pick_falling;
    reg  [3:0]  pick_chan;

    // divider pipeline: the selection register is slot 0, slot s + 1 holds the result of stage s.
    // Slots 1 to STAGES keep their places in the vectors, slot s at [16s+15:16s] (quotient and
    // tag at [11s+10:11s]); slot 0 is the selection register below.
    // Each slot loads on a gated clock of its own, so the vectors have one driving block a slot.
    // The last slot's divisor and the quotient bits shifted out of it are not read.
    reg  [STAGES:0]              div_valid;  // div_valid[0]: the selection register holds a crossing
    /* verilator lint_off MULTIDRIVEN */
    reg  [16*(STAGES+1)-1:16]    div_rem;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [16*(STAGES+1)-1:16]    div_den;
    reg  [11*(STAGES+1)-1:11]    div_quotient;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [11*(STAGES+1)-1:11]    div_tag;    // {chan, index0, falling}
    // Non-restoring partial remainder p of slot s: {div_sign[s], div_rem[16s+15:16s]}, 17 bits
    // two's complement; div_zero[s]: the restoring remainder of the slot before is 0
    reg  [STAGES:1]              div_sign;
    reg  [STAGES:1]              div_zero;
    /* verilator lint_on MULTIDRIVEN */
    wire [16*STAGES-1:0]     stage_rem;
    wire [STAGES-1:0]        stage_sign;
    wire [STAGES-1:0]        stage_zero;
    wire [STAGES-1:0]        stage_bit;

    wire [15:0] last_rem;
    wire        last_rem_zero;
    wire [10:0] last_quotient;
    wire [10:0] last_tag;
    wire [10:0] quotient;
    wire [5:0]  event_index;
    reg         event_valid;
    reg  [31:0] event_data;

    integer c;
    integer s;
    integer g4;
    integer k;

    // input frame index
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            in_index <= 6'd0;
        end else begin
            frame_valid <= smp_valid;
            if (!xdet_enable) begin
                in_index <= 6'd0;
            end else if (frame_valid) begin
                in_index <= in_index + 6'd1;
            end
        end
    end

    // arbiter: lowest pending channel, in groups of four neighbouring slices.
    // Each group picks and selects its operands from its own four slices, and
    // a second level picks the lowest group; this keeps the priority chain
    // short on a path whose wires span the north band.
    always @(*) begin
        for (g4 = 0; g4 < 4; g4 = g4 + 1) begin
            group_any[g4] = |slice_pending[4*g4 +: 4];
        end
        for (c = 0; c < 16; c = c + 1) begin
            local_pick[c] = slice_pending[c];
            for (k = 4 * (c / 4); k < c; k = k + 1) begin
                local_pick[c] = local_pick[c] & ~slice_pending[k];
            end
        end
        for (g4 = 0; g4 < 4; g4 = g4 + 1) begin
            group_pick[g4] = group_any[g4];
            for (k = 0; k < g4; k = k + 1) begin
                group_pick[g4] = group_pick[g4] & ~group_any[k];
            end
        end
        for (c = 0; c < 16; c = c + 1) begin
            pick[c] = local_pick[c] & group_pick[c / 4];
        end
    end

    assign slice_take = xdet_enable ? pick : 16'd0;

    // operands of each group's lowest pending slice
    always @(*) begin
        for (g4 = 0; g4 < 4; g4 = g4 + 1) begin
            group_num[g4] = 16'd0;
            group_den[g4] = 16'd0;
            group_index0[g4] = 6'd0;
            group_falling[g4] = 1'b0;
            group_chan[g4] = 2'd0;
            for (k = 0; k < 4; k = k + 1) begin
                if (local_pick[4*g4 + k]) begin
                    group_num[g4] = group_num[g4] | slice_num[16*(4*g4 + k) +: 16];
                    group_den[g4] = group_den[g4] | slice_den[16*(4*g4 + k) +: 16];
                    group_index0[g4] = group_index0[g4] | slice_index0[6*(4*g4 + k) +: 6];
                    group_falling[g4] = group_falling[g4] | slice_falling[4*g4 + k];
                    group_chan[g4] = group_chan[g4] | k[1:0];
                end
            end
        end
    end

    // Selection register. In the cycle in which the arbiter takes a crossing, each group with a
    // pending slice loads that group's operands, and sel_group the group picked; in the next
    // cycle stage 0 reads the picked group's register. The slices' operands are taken in the
    // cycle of the take, as slot 0 took them before, so a newer crossing of the taken slice in
    // that cycle does not reach this division. The path from the slices' pending flags across
    // the north band ends at sel_group and the takes; the operand multiplexers stay within a
    // group of four neighbouring slices.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_group <= 4'd0;
        end else begin
            sel_group <= xdet_enable ? group_pick : 4'd0;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_group
            wire        group_load;
            wire        group_clk;
            reg  [15:0] group_sel_num;
            reg  [15:0] group_sel_den;
            reg  [5:0]  group_sel_index0;
            reg         group_sel_falling;
            reg  [1:0]  group_sel_chan;

            // a group's register is read only in the cycle after sel_group picks it, which
            // needs a pending slice of the group in the cycle of the load
            assign group_load = xdet_enable & group_any[g];

            ebc_clkgate_scan u_sel_gate (
                .clk(clk),
                .enable(group_load),
                .clk_gated(group_clk)
            );

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    group_sel_num <= 16'd0;
                    group_sel_den <= 16'd0;
                    group_sel_index0 <= 6'd0;
                    group_sel_falling <= 1'b0;
                    group_sel_chan <= 2'd0;
                end else begin
                    group_sel_num <= group_num[g];
                    group_sel_den <= group_den[g];
                    group_sel_index0 <= group_index0[g];
                    group_sel_falling <= group_falling[g];
                    group_sel_chan <= group_chan[g];
                end
            end

            assign sel_num[16*g +: 16] = group_sel_num;
            assign sel_den[16*g +: 16] = group_sel_den;
            assign sel_index0[6*g +: 6] = group_sel_index0;
            assign sel_falling[g] = group_sel_falling;
            assign sel_chan[2*g +: 2] = group_sel_chan;
        end
    endgenerate

    // operands of the picked group
    always @(*) begin
        pick_num = 16'd0;
        pick_den = 16'd0;
        pick_index0 = 6'd0;
        pick_falling = 1'b0;
        pick_chan = 4'd0;
        for (g4 = 0; g4 < 4; g4 = g4 + 1) begin
            if (sel_group[g4]) begin
                pick_num = pick_num | sel_num[16*g4 +: 16];
                pick_den = pick_den | sel_den[16*g4 +: 16];
                pick_index0 = pick_index0 | sel_index0[6*g4 +: 6];
                pick_falling = pick_falling | sel_falling[g4];
                pick_chan = pick_chan | {g4[1:0], sel_chan[2*g4 +: 2]};
            end
        end
    end

    // Divider stages. r is the remainder of restoring division: r(1) = num if the integer bit
    // is 0, else 0, and in stage s > 0 the trial t = 2 r(s) gives the bit t >= den and r(s + 1)
    // = t - den or t. The non-restoring stages hold p(s) instead, with p(s) = r(s) when p(s) >= 0
    // and r(s) - den when p(s) < 0; then p(s + 1) = 2 p(s) - den when p(s) >= 0, 2 p(s) + den
    // when p(s) < 0, which is t - den in both cases. So the bit of stage s is p(s + 1) >= 0, the
    // same bit as the restoring stage's, and -den <= p < den fits 17 bits. The sign flop of the
    // slot chooses add or subtract: no multiplexer follows the adder.
    // Stage 0 divides the operands of the selection register, for which 1 <= num <= den (the
    // specification, section 7.2): its bit is num = den, and r(1) = p(1) is num, or 0 when the
    // bit is 1, as the restoring step gives for those operands.
    // r(s + 1) = 0 exactly when r(s) = 0 or p(s + 1) = 0, for s > 0; r(1) = 0 exactly when
    // p(1) = 0. div_zero carries r = 0 down the slots, each stage adding the test of its own
    // slot's p, so no zero test follows an adder.
    generate
        for (g = 0; g < STAGES; g = g + 1) begin : gen_stage
            if (g == 0) begin : gen_integer
                assign stage_bit[0] = (pick_num == pick_den);
                assign stage_rem[15:0] = stage_bit[0] ? 16'd0 : pick_num;
                assign stage_sign[0] = 1'b0;
                assign stage_zero[0] = 1'b0;
            end else begin : gen_fraction
                wire [16:0] twice;
                wire [16:0] addend;
                wire [16:0] partial;

                // 2 p(s) and +den or -den in 17 bits: p(s + 1) fits, so the sum modulo 2^17 is exact
                assign twice = {div_rem[16*g +: 16], 1'b0};
                assign addend = {1'b0, div_den[16*g +: 16]} ^ {17{~div_sign[g]}};
                assign partial = twice + addend + {16'd0, ~div_sign[g]};

                assign stage_bit[g] = ~partial[16];
                assign stage_rem[16*g +: 16] = partial[15:0];
                assign stage_sign[g] = partial[16];
                // r(s) = 0: r of the slot before was 0, or p(s) = 0
                assign stage_zero[g] = div_zero[g] | ({div_sign[g], div_rem[16*g +: 16]} == 17'd0);
            end
        end
    endgenerate

    // valid of the selection register and of each slot, on the core clock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_valid <= {(STAGES+1){1'b0}};
        end else begin
            div_valid[0] <= xdet_enable & (slice_pending != 16'd0);
            for (s = 0; s < STAGES; s = s + 1) begin
                div_valid[s+1] <= xdet_enable & div_valid[s];
            end
        end
    end

    // Slots on gated clocks: slot s loads on div_valid[s - 1]. A slot is read only by the next
    // slot or event_data, which load only on its valid.
    generate
        for (g = 1; g <= STAGES; g = g + 1) begin : gen_slot
            wire slot_load;
            wire slot_clk;

            assign slot_load = div_valid[g-1];

            if (g == 1) begin : gen_first
                always @(posedge slot_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        div_rem[31:16] <= 16'd0;
                        div_sign[1] <= 1'b0;
                        div_zero[1] <= 1'b0;
                        div_den[31:16] <= 16'd0;
                        div_quotient[21:11] <= 11'd0;
                        div_tag[21:11] <= 11'd0;
                    end else begin
                        div_rem[31:16] <= stage_rem[15:0];
                        div_sign[1] <= stage_sign[0];
                        div_zero[1] <= stage_zero[0];
                        div_den[31:16] <= pick_den;
                        div_quotient[21:11] <= {10'd0, stage_bit[0]};
                        div_tag[21:11] <= {pick_chan, pick_index0, pick_falling};
                    end
                end
            end else begin : gen_next
                always @(posedge slot_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        div_rem[16*g +: 16] <= 16'd0;
                        div_sign[g] <= 1'b0;
                        div_zero[g] <= 1'b0;
                        div_den[16*g +: 16] <= 16'd0;
                        div_quotient[11*g +: 11] <= 11'd0;
                        div_tag[11*g +: 11] <= 11'd0;
                    end else begin
                        div_rem[16*g +: 16] <= stage_rem[16*(g-1) +: 16];
                        div_sign[g] <= stage_sign[g-1];
                        div_zero[g] <= stage_zero[g-1];
                        div_den[16*g +: 16] <= div_den[16*(g-1) +: 16];
                        div_quotient[11*g +: 11] <= {div_quotient[11*(g-1) +: 10], stage_bit[g-1]};
                        div_tag[11*g +: 11] <= div_tag[11*(g-1) +: 11];
                    end
                end
            end

            ebc_clkgate_scan u_slot_gate (
                .clk(clk),
                .enable(slot_load),
                .clk_gated(slot_clk)
            );
        end
    endgenerate

    // round up and form the event
    assign last_rem = div_rem[16*STAGES +: 16];
    assign last_quotient = div_quotient[11*STAGES +: 11];
    assign last_tag = div_tag[11*STAGES +: 11];
    // r(STAGES) = 0: r of the slot before was 0, or p of the last slot is 0
    assign last_rem_zero = div_zero[STAGES] | ({div_sign[STAGES], last_rem} == 17'd0);
    assign quotient = last_quotient + {10'd0, ~last_rem_zero};
    assign event_index = last_tag[6:1] + {5'd0, quotient[10]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= xdet_enable & div_valid[STAGES];
        end
    end

    // event_data loads with event_valid; u_qout reads it only on wr_en, which needs event_valid
    wire event_load;
    wire event_clk;

    assign event_load = xdet_enable & div_valid[STAGES];

    ebc_clkgate_scan u_event_gate (
        .clk(clk),
        .enable(event_load),
        .clk_gated(event_clk)
    );

    always @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_data <= 32'd0;
        end else begin
            event_data <= {last_tag[10:7], (last_tag[0] ? 12'hfff : 12'h001), event_index, quotient[9:0]};
        end
    end

    // write or drop
    assign wr_en = event_valid & wr_room;
    assign wr_data = event_data;
    assign evt_written = event_valid & wr_room;
    assign evt_dropped = event_valid & ~wr_room;

endmodule
