// Outbound channel slice: hysteresis detector for one channel.
// The input sample is registered at the port. In the next cycle, while
// xdet_enable is 1, the slice compares it with the thresholds, updates the
// state and x0, and on a crossing stores the divider operands until ebc_xdet
// takes them. The first frame after reset or after xdet_enable rises only
// sets the state.
module ebc_chslice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        xdet_enable,
    input  wire        smp_valid,
    input  wire [15:0] smp_data,
    input  wire [5:0]  in_index,
    input  wire [31:0] thresh,      // [15:0] high, [31:16] low
    input  wire        take,
    output reg         pending,
    output reg  [15:0] num,
    output reg  [15:0] den,
    output reg  [5:0]  index0,
    output reg         falling
);

    reg         frame_valid;
    reg  [15:0] x1_data;
    reg  [15:0] x0;
    reg  [5:0]  x0_index;
    reg         above;
    reg         first_frame;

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

    // input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            x1_data <= 16'd0;
        end else begin
            frame_valid <= smp_valid;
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
            x0 <= 16'd0;
            x0_index <= 6'd0;
            above <= 1'b0;
            first_frame <= 1'b1;
        end else if (!xdet_enable) begin
            first_frame <= 1'b1;
        end else if (frame) begin
            x0 <= x1_data;
            x0_index <= in_index;
            above <= above_next;
            first_frame <= 1'b0;
        end
    end

    // pending crossing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            num <= 16'd0;
            den <= 16'd0;
            index0 <= 6'd0;
            falling <= 1'b0;
        end else if (!xdet_enable) begin
            pending <= 1'b0;
        end else if (frame && (rise || fall)) begin
            pending <= 1'b1;
            num <= fall ? fall_num : rise_num;
            den <= fall ? fall_den : rise_den;
            index0 <= x0_index;
            falling <= fall;
        end else if (take) begin
            pending <= 1'b0;
        end
    end

endmodule
