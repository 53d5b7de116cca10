// Channel slice: thresholds, hysteresis detector and output frame register of one channel.
// The input sample is registered at the port. In the next cycle, while xdet_enable is 1,
// the slice compares it with its thresholds, updates the state and x0, and on a crossing
// stores the divider operands until ebc_xdet takes them. The first frame after reset or
// after xdet_enable rises only sets the state. On the output side the slice takes its own
// sample from the drain's group bus into a staging register, and frame_load moves it to
// smp_o_data.
module ebc_chslice #(
    parameter CHANNEL = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        xdet_enable,
    input  wire        smp_valid,
    input  wire [15:0] smp_data,
    input  wire [5:0]  in_index,

    // THRESH broadcast: [15:0] high, [31:16] low
    input  wire        thresh_wr_en,
    input  wire [3:0]  thresh_chan,
    input  wire [31:0] thresh_wr_data,
    output reg  [31:0] thresh,

    // output frame
    input  wire        frame_bus_valid,
    input  wire [1:0]  frame_bus_group,
    input  wire [15:0] frame_bus_sample,    // this channel's position in the group
    input  wire        frame_load,
    output reg  [15:0] smp_o_data,

    // pending crossing
    input  wire        take,
    output reg         pending,
    output reg  [15:0] num,
    output reg  [15:0] den,
    output reg  [5:0]  index0,
    output reg         falling
);

    localparam [3:0] CHANNEL_NUMBER = CHANNEL;
    localparam [1:0] GROUP = CHANNEL_NUMBER[3:2];

    reg         frame_valid;
    reg  [15:0] x1_data;
    reg  [15:0] x0;
    reg  [5:0]  x0_index;
    reg         above;
    reg         first_frame;
    reg  [15:0] staging;

    wire signed [15:0] x1;
    wire signed [15:0] x0_signed;
    wire signed [15:0] high;
    wire signed [15:0] low;
    wire        frame;
    wire        x1_at_high;
    wire        x1_at_low;
    wire        rise;
    wire        fall;
    reg         above_next;
    wire [15:0] rise_num;
    wire [15:0] fall_num;
    wire [15:0] rise_den;
    wire [15:0] fall_den;

    // Register groups on gated clocks. A group's clock runs only in the cycles in which
    // it loads; the register then takes its next value without a hold multiplexer.
    wire thresh_load;
    wire input_load;
    wire state_load;
    wire crossing_load;
    wire staging_load;
    wire thresh_clk;
    wire input_clk;
    wire state_clk;
    wire crossing_clk;
    wire staging_clk;
    wire output_clk;

    assign thresh_load = thresh_wr_en & (thresh_chan == CHANNEL_NUMBER);
    assign input_load = smp_valid;
    assign state_load = frame;
    assign crossing_load = frame & (rise | fall);
    assign staging_load = frame_bus_valid & (frame_bus_group == GROUP);

    ebc_clkgate_scan u_thresh_gate (
        .clk(clk),
        .enable(thresh_load),
        .clk_gated(thresh_clk)
    );

    ebc_clkgate_scan u_input_gate (
        .clk(clk),
        .enable(input_load),
        .clk_gated(input_clk)
    );

    ebc_clkgate_scan u_state_gate (
        .clk(clk),
        .enable(state_load),
        .clk_gated(state_clk)
    );

    ebc_clkgate_scan u_crossing_gate (
        .clk(clk),
        .enable(crossing_load),
        .clk_gated(crossing_clk)
    );

    ebc_clkgate_scan u_staging_gate (
        .clk(clk),
        .enable(staging_load),
        .clk_gated(staging_clk)
    );

    ebc_clkgate_scan u_output_gate (
        .clk(clk),
        .enable(frame_load),
        .clk_gated(output_clk)
    );

    // thresholds
    always @(posedge thresh_clk or negedge rst_n) begin
        if (!rst_n) begin
            thresh <= 32'd0;
        end else begin
            thresh <= thresh_wr_data;
        end
    end

    // input register: the sample is read only in the cycle after smp_valid, so it
    // loads only with smp_valid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= smp_valid;
        end
    end

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            x1_data <= 16'd0;
        end else begin
            x1_data <= smp_data;
        end
    end

    assign x1 = x1_data;
    assign x0_signed = x0;
    assign high = thresh[15:0];
    assign low = thresh[31:16];
    assign frame = frame_valid & xdet_enable;

    // comparisons
    assign x1_at_high = (x1 >= high);
    assign x1_at_low = (x1 <= low);
    assign rise = ~first_frame & ~above & x1_at_high & (x0_signed < high);
    assign fall = ~first_frame & above & x1_at_low & (x0_signed > low);

    always @(*) begin
        if (first_frame) begin
            above_next = x1_at_high;
        end else if (!above && x1_at_high) begin
            above_next = 1'b1;
        end else if (above && x1_at_low) begin
            above_next = 1'b0;
        end else begin
            above_next = above;
        end
    end

    // divider operands: 1 to 65535 when a crossing is taken, so 16 bits are exact
    assign rise_num = thresh[15:0] - x0;
    assign fall_num = x0 - thresh[31:16];
    assign rise_den = x1_data - x0;
    assign fall_den = x0 - x1_data;

    // state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above <= 1'b0;
            first_frame <= 1'b1;
        end else if (!xdet_enable) begin
            first_frame <= 1'b1;
        end else if (frame) begin
            above <= above_next;
            first_frame <= 1'b0;
        end
    end

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            x0 <= 16'd0;
            x0_index <= 6'd0;
        end else begin
            x0 <= x1_data;
            x0_index <= in_index;
        end
    end

    // pending crossing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (!xdet_enable) begin
            pending <= 1'b0;
        end else if (frame && (rise || fall)) begin
            pending <= 1'b1;
        end else if (take) begin
            pending <= 1'b0;
        end
    end

    always @(posedge crossing_clk or negedge rst_n) begin
        if (!rst_n) begin
            num <= 16'd0;
            den <= 16'd0;
            index0 <= 6'd0;
            falling <= 1'b0;
        end else begin
            num <= fall ? fall_num : rise_num;
            den <= fall ? fall_den : rise_den;
            index0 <= x0_index;
            falling <= fall;
        end
    end

    // output sample: staging from the group bus, output register on frame_load
    always @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
            staging <= 16'd0;
        end else begin
            staging <= frame_bus_sample;
        end
    end

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_o_data <= 16'd0;
        end else begin
            smp_o_data <= staging;
        end
    end

endmodule
