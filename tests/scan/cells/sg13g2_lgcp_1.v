// Clock gate sg13g2_lgcp_1 for simulation: Yosys read_liberty leaves it out, as its Liberty
// describes it by a statetable. Enable latched while CLK is low, GCLK = CLK and the latched enable.
module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
