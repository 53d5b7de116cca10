// Tap lane: interpolates the kernel word between phases, scales by the step and rounds
module ebc_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        interp_load,
    input  wire        result_load,
    input  wire [31:0] kernel_word,
    input  wire [4:0]  weight,
    input  wire [11:0] step,
    output wire [21:0] product
);

    // interpolate (I+2)
    wire signed [15:0] coef;
    wire signed [15:0] slope;
    wire signed [20:0] slope_weight;
    wire signed [15:0] slope_term;
    wire [4:0]         slope_fraction_unused;

    assign coef = kernel_word[31:16];
    assign slope = kernel_word[15:0];
    assign slope_weight = slope * $signed({1'b0, weight});

    // floor shift by 5
    assign {slope_term, slope_fraction_unused} = slope_weight;

    reg signed [16:0] interp;
    reg signed [11:0] interp_step;

    // Loads only for a tap group (I+2, I+3): only the addend of a valid bank operation reads the product.
    wire interp_clk;
    wire result_clk;

    ebc_clkgate_scan u_interp_gate (
        .clk(clk),
        .enable(interp_load),
        .clk_gated(interp_clk)
    );

    ebc_clkgate_scan u_result_gate (
        .clk(clk),
        .enable(result_load),
        .clk_gated(result_clk)
    );

    always @(posedge interp_clk or negedge rst_n) begin
        if (!rst_n) begin
            interp <= 17'sd0;
            interp_step <= 12'sd0;
        end else begin
            interp <= coef + slope_term;
            interp_step <= step;
        end
    end

    // scale and round (I+3)
    wire signed [28:0] scaled;
    wire signed [28:0] rounded;
    wire signed [21:0] rounded_sum;
    wire [6:0]         rounded_fraction_unused;

    assign scaled = interp * interp_step;
    assign rounded = scaled + 29'sd64;
    assign {rounded_sum, rounded_fraction_unused} = rounded;

    reg [21:0] result;

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n)
            result <= 22'd0;
        else
            result <= rounded_sum;
    end

    assign product = result;

endmodule
