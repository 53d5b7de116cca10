// Two-port 256x32 SRAM: port A reads, port B writes, BIST tied off
module ebc_sram2p (
    input  wire        rd_clk,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_data,
    input  wire        wr_clk,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        tst_scan_en
);

    // MEN is held low in scan shift so that the array keeps its contents
    wire rd_men;
    wire wr_men;
    wire [31:0] wr_port_dout_unused;
    assign rd_men = rd_en & ~tst_scan_en;
    assign wr_men = wr_en & ~tst_scan_en;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(rd_clk),
        .A_MEN(rd_men),
        .A_WEN(1'b0),
        .A_REN(1'b1),
        .A_ADDR(rd_addr),
        .A_DIN(32'd0),
        .A_DLY(1'b1),
        .A_DOUT(rd_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(wr_clk),
        .B_MEN(wr_men),
        .B_WEN(1'b1),
        .B_REN(1'b0),
        .B_ADDR(wr_addr),
        .B_DIN(wr_data),
        .B_DLY(1'b1),
        .B_DOUT(wr_port_dout_unused),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

endmodule
