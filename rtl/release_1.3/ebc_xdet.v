// Outbound crossing detector.
// An arbiter takes the pending crossing of the lowest channel each cycle into
// an eleven-stage restoring divider that produces one quotient bit per stage
// and accepts one division a cycle. A last stage rounds the quotient up,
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
    reg  [15:0] pick_num;
    reg  [15:0] pick_den;
    reg  [5:0]  pick_index0;
    reg         pick_falling;
    reg  [3:0]  pick_chan;

    // divider pipeline, slot 0 holds the operands, slot s + 1 the result of stage s
    // Each slot loads on a gated clock of its own, so the vectors have one driving block a slot.
    // The last slot's divisor and the quotient bits shifted out of it are not read.
    reg  [STAGES:0]          div_valid;
    reg  [16*(STAGES+1)-1:0] div_rem;
    /* verilator lint_off MULTIDRIVEN */
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [16*(STAGES+1)-1:0] div_den;
    reg  [11*(STAGES+1)-1:0] div_quotient;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [11*(STAGES+1)-1:0] div_tag;        // {chan, index0, falling}
    /* verilator lint_on MULTIDRIVEN */
    wire [16*STAGES-1:0]     stage_rem;
    wire [STAGES-1:0]        stage_bit;

    wire [15:0] last_rem;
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

    // operands: first within each group, then across the groups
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
        pick_num = 16'd0;
        pick_den = 16'd0;
        pick_index0 = 6'd0;
        pick_falling = 1'b0;
        pick_chan = 4'd0;
        for (g4 = 0; g4 < 4; g4 = g4 + 1) begin
            if (group_pick[g4]) begin
                pick_num = pick_num | group_num[g4];
                pick_den = pick_den | group_den[g4];
                pick_index0 = pick_index0 | group_index0[g4];
                pick_falling = pick_falling | group_falling[g4];
                pick_chan = pick_chan | {g4[1:0], group_chan[g4]};
            end
        end
    end

    // divider stages: trial = remainder (stage 0) or twice the remainder
    genvar g;
    generate
        for (g = 0; g < STAGES; g = g + 1) begin : gen_stage
            wire [15:0] rem_in;
            wire [15:0] den_in;
            wire [16:0] trial;
            wire [15:0] difference;

            assign rem_in = div_rem[16*g +: 16];
            assign den_in = div_den[16*g +: 16];

            if (g == 0) begin : gen_integer
                assign trial = {1'b0, rem_in};
            end else begin : gen_fraction
                assign trial = {rem_in, 1'b0};
            end

            // the new remainder is below den_in, so 16 bits of the difference are exact
            assign stage_bit[g] = (trial >= {1'b0, den_in});
            assign difference = trial[15:0] - den_in;
            assign stage_rem[16*g +: 16] = stage_bit[g] ? difference : trial[15:0];
        end
    endgenerate

    // valid of each slot, on the core clock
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

    // Slots on gated clocks: slot 0 loads on a taken crossing, slot s + 1 on div_valid[s].
    // A slot is read only by the next slot or event_data, which load only on its valid.
    generate
        for (g = 0; g <= STAGES; g = g + 1) begin : gen_slot
            wire slot_load;
            wire slot_clk;

            if (g == 0) begin : gen_operands
                assign slot_load = xdet_enable & (slice_pending != 16'd0);

                always @(posedge slot_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        div_rem[15:0] <= 16'd0;
                        div_den[15:0] <= 16'd0;
                        div_quotient[10:0] <= 11'd0;
                        div_tag[10:0] <= 11'd0;
                    end else begin
                        div_rem[15:0] <= pick_num;
                        div_den[15:0] <= pick_den;
                        div_quotient[10:0] <= 11'd0;
                        div_tag[10:0] <= {pick_chan, pick_index0, pick_falling};
                    end
                end
            end else begin : gen_result
                assign slot_load = div_valid[g-1];

                always @(posedge slot_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        div_rem[16*g +: 16] <= 16'd0;
                        div_den[16*g +: 16] <= 16'd0;
                        div_quotient[11*g +: 11] <= 11'd0;
                        div_tag[11*g +: 11] <= 11'd0;
                    end else begin
                        div_rem[16*g +: 16] <= stage_rem[16*(g-1) +: 16];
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
    assign quotient = last_quotient + {10'd0, (last_rem != 16'd0)};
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
