// Clock gate of a register group: kit latch-based gate with a test enable. The RTL has no
// scan chains, so SCE is tied low here; scan insertion ties it to tst_scan_en with the
// flops' own SCE pins, so that every flop behind a gate shifts.
module ebc_clkgate_scan (
    input  wire clk,
    input  wire enable,
    output wire clk_gated
);

    sg13g2_slgcp_1 u_cell (
        .GCLK(clk_gated),
        .CLK(clk),
        .GATE(enable),
        .SCE(1'b0)
    );

endmodule
