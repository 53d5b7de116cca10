// Clock gate sg13g2_slgcp_1 for simulation: Yosys read_liberty leaves it out, as its Liberty
// describes it by a statetable. GATE or SCE latched while CLK is low, GCLK = CLK and the latch.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
