// Single-port 256x32 SRAM with BIST tied off
module ebc_sram1p (
    input  wire        clk,
    input  wire        tst_scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    // MEN is held low in scan shift so that the array keeps its contents
    wire men;
    assign men = en & ~tst_scan_en;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(men),
        .A_WEN(we),
        .A_REN(~we),
        .A_ADDR(addr),
        .A_DIN(wdata),
        .A_DLY(1'b1),
        .A_DOUT(rdata),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

endmodule
