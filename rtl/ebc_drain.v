// Drain: held levels, pending steps and the output samples.
// In drain cycle T of group q the four levels of channels 4q to 4q+3 take their pending
// steps of sample s. The accumulator sums of these channels arrive in cycle T+6 and are
// rounded; in T+7 they are added to the levels, saturated and registered on the group bus
// to the channel slices, which stage them in T+8. Once group 3 is out, frame_load is high
// at f = 7 of the next period, so the slices load smp_o_data for f = 8.
module ebc_drain (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         running,
    input  wire [4:0]   frame,
    input  wire [1:0]   sample_low,
    input  wire         drain,
    input  wire         pend_valid,
    input  wire [3:0]   pend_chan,
    input  wire         pend_slot,
    input  wire [11:0]  pend_step,
    input  wire [3:0]   sum_valid,
    input  wire [95:0]  sum,
    input  wire         lvl_wr_en,
    input  wire [3:0]   lvl_wr_chan,
    input  wire [19:0]  lvl_wr_data,
    input  wire [3:0]   lvl_rd_chan,
    output wire [19:0]  lvl_rd_data,
    output reg          frame_bus_valid,
    output reg  [1:0]   frame_bus_group,
    output reg  [63:0]  frame_bus_samples,
    output wire         frame_load
);

    // One always block an element, each on its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    reg [19:0] level [0:15];
    reg [18:0] pend [0:31];
    /* verilator lint_on MULTIDRIVEN */

    wire [1:0] drain_group;
    assign drain_group = frame[4:3];

    // pending step add, one slot a cycle
    wire [4:0]  pend_index;
    wire [18:0] pend_added;

    assign pend_index = {pend_chan, pend_slot};
    assign pend_added = pend[pend_index] + {{7{pend_step[11]}}, pend_step};

    // level update of the drained channels
    wire [20:0] level_total [0:3];
    wire [19:0] level_new [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_level
            localparam [1:0] POSITION = g;
            wire [3:0]  chan;
            wire [19:0] chan_level;
            wire [18:0] chan_pend;

            assign chan = {drain_group, POSITION};
            assign chan_level = level[chan];
            assign chan_pend = pend[{chan, sample_low[0]}];
            assign level_total[g] = {chan_level[19], chan_level} + {{2{chan_pend[18]}}, chan_pend};

            // sat20
            assign level_new[g] = (level_total[g][20:19] == 2'b01) ? 20'h7ffff :
                                  (level_total[g][20:19] == 2'b10) ? 20'h80000 :
                                  level_total[g][19:0];
        end
    endgenerate

    // Pending entries and levels on gated clocks, one gate an entry and one a channel. An
    // entry loads on the clear while stopped (only if it is not already 0), its own add, or
    // the drain clear of its slot; the drain clear takes priority over an add.
    // A pending add never meets the clear of its slot: an add lands one cycle after
    // its pop, and no pop happens in the cycle before a drain cycle.
    wire [31:0] pend_add;
    wire [31:0] pend_clear;
    wire [31:0] pend_load;
    wire [31:0] pend_clk;
    wire [15:0] level_load;
    wire [15:0] level_clk;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : gen_pend
            localparam [4:0] ENTRY = e;

            assign pend_add[e] = pend_valid & (pend_index == ENTRY);
            assign pend_clear[e] = drain & (drain_group == ENTRY[4:3]) & (sample_low[0] == ENTRY[0]);
            assign pend_load[e] = (~running & (|pend[e])) | pend_add[e] | pend_clear[e];

            ebc_clkgate_scan u_pend_gate (
                .clk(clk),
                .enable(pend_load[e]),
                .clk_gated(pend_clk[e])
            );

            always @(posedge pend_clk[e] or negedge rst_n) begin
                if (!rst_n) begin
                    pend[e] <= 19'd0;
                end else if (~running | pend_clear[e]) begin
                    pend[e] <= 19'd0;
                end else begin
                    pend[e] <= pend_added;
                end
            end
        end

        for (e = 0; e < 16; e = e + 1) begin : gen_level_reg
            localparam [3:0] CHANNEL = e;

            assign level_load[e] = drain ? (drain_group == CHANNEL[3:2]) : (lvl_wr_en & (lvl_wr_chan == CHANNEL));

            ebc_clkgate_scan u_level_gate (
                .clk(clk),
                .enable(level_load[e]),
                .clk_gated(level_clk[e])
            );

            always @(posedge level_clk[e] or negedge rst_n) begin
                if (!rst_n) begin
                    level[e] <= 20'd0;
                end else if (drain) begin
                    level[e] <= level_new[CHANNEL[1:0]];
                end else begin
                    level[e] <= lvl_wr_data;
                end
            end
        end
    endgenerate

    assign lvl_rd_data = level[lvl_rd_chan];

    // drain group and sample alignment to the sums (T+1 to T+6)
    reg [1:0] line_group [0:5];
    reg [1:0] line_sample [0:5];
    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (s = 0; s < 6; s = s + 1) begin
                line_group[s] <= 2'd0;
                line_sample[s] <= 2'd0;
            end
        end else begin
            line_group[0] <= drain_group;
            line_sample[0] <= sample_low;
            for (s = 1; s < 6; s = s + 1) begin
                line_group[s] <= line_group[s - 1];
                line_sample[s] <= line_sample[s - 1];
            end
        end
    end

    wire [1:0] sum_group;
    wire [1:0] sum_sample;
    wire       sum_strobe;

    assign sum_group = line_group[5];
    assign sum_sample = line_sample[5];
    assign sum_strobe = running & (&sum_valid);

    // rounding (T+6): channel 4q+i comes from bank (i + s) mod 4
    wire [16:0] sum_rounded [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_round
            localparam [1:0] POSITION = g;
            wire [1:0]  bank;
            wire [23:0] bank_sum;
            wire [24:0] bank_sum_round;
            wire [7:0]  bank_fraction_unused;

            assign bank = POSITION + sum_sample;
            assign bank_sum = sum[24 * bank +: 24];
            assign bank_sum_round = {bank_sum[23], bank_sum} + 25'd128;
            assign {sum_rounded[g], bank_fraction_unused} = bank_sum_round;
        end
    endgenerate

    reg        out_strobe;
    reg [1:0]  out_group;
    reg [16:0] out_rounded [0:3];
    integer r;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_strobe <= 1'b0;
            out_group <= 2'd0;
        end else begin
            out_strobe <= sum_strobe;
            out_group <= sum_group;
        end
    end

    // Rounded sums load only with sum_strobe: only the bus load of the out_strobe cycle reads them.
    wire out_rounded_load;
    wire out_rounded_clk;

    assign out_rounded_load = sum_strobe;

    ebc_clkgate_scan u_out_rounded_gate (
        .clk(clk),
        .enable(out_rounded_load),
        .clk_gated(out_rounded_clk)
    );

    always @(posedge out_rounded_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (r = 0; r < 4; r = r + 1)
                out_rounded[r] <= 17'd0;
        end else begin
            for (r = 0; r < 4; r = r + 1)
                out_rounded[r] <= sum_rounded[r];
        end
    end

    // level add and sat16 (T+7); the level of a channel changes only in its drain cycle
    wire [15:0] out_value [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_out
            localparam [1:0] POSITION = g;
            wire [19:0] chan_level;
            wire [16:0] rounded;
            wire [20:0] total;

            assign chan_level = level[{out_group, POSITION}];
            assign rounded = out_rounded[g];
            assign total = {chan_level[19], chan_level} + {{4{rounded[16]}}, rounded};
            assign out_value[g] = (~total[20] & (total[19:15] != 5'b00000)) ? 16'h7fff :
                                  (total[20] & (total[19:15] != 5'b11111)) ? 16'h8000 :
                                  total[15:0];
        end
    endgenerate

    // group bus to the slices (T+8)
    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_bus_valid <= 1'b0;
            frame_bus_group <= 2'd0;
        end else begin
            frame_bus_valid <= out_strobe;
            frame_bus_group <= out_group;
        end
    end

    // Bus samples load only with out_strobe: the slices stage them only with frame_bus_valid.
    wire frame_bus_samples_load;
    wire frame_bus_samples_clk;

    assign frame_bus_samples_load = out_strobe;

    ebc_clkgate_scan u_frame_bus_samples_gate (
        .clk(clk),
        .enable(frame_bus_samples_load),
        .clk_gated(frame_bus_samples_clk)
    );

    always @(posedge frame_bus_samples_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_bus_samples <= 64'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1)
                frame_bus_samples[16 * k +: 16] <= out_value[k];
        end
    end

    // Frame load is high in f = 7 and gated with running: a frame whose f = 7 finds the
    // block stopped reaches neither the slices nor smp_o_valid (the specification, section 9).
    reg frame_ready;
    reg load_strobe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ready <= 1'b0;
            load_strobe <= 1'b0;
        end else if (~running) begin
            frame_ready <= 1'b0;
            load_strobe <= 1'b0;
        end else begin
            load_strobe <= frame_ready & (frame == 5'd6);
            if (out_strobe & (out_group == 2'd3))
                frame_ready <= 1'b1;
            else if (load_strobe)
                frame_ready <= 1'b0;
        end
    end

    assign frame_load = load_strobe & running;

endmodule
