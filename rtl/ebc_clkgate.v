// Clock gate: kit latch-based integrated clock gate
module ebc_clkgate (
    input  wire clk,
    input  wire enable,
    output wire clk_gated
);

    sg13g2_lgcp_1 u_cell (
        .GCLK(clk_gated),
        .CLK(clk),
        .GATE(enable)
    );

endmodule
