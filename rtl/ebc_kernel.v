// Kernel bank: 256x32 single-port SRAM shared by the lane reads and APB access
module ebc_kernel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tst_scan_en,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    input  wire        cfg_en,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] rd_data
);

    // address mux, lane read first
    wire        ram_en;
    wire        ram_we;
    wire [7:0]  ram_addr;
    wire [31:0] ram_rdata;

    assign ram_en = rd_en | cfg_en;
    assign ram_we = cfg_en & cfg_we & ~rd_en;
    assign ram_addr = rd_en ? rd_addr : cfg_addr;

    ebc_sram1p u_ram (
        .clk(clk),
        .tst_scan_en(tst_scan_en),
        .en(ram_en),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(cfg_wdata),
        .rdata(ram_rdata)
    );

    // Read register at the macro pins, on a gated clock. The macro's output changes only
    // after a cycle with the macro enabled, so the register loads in the cycle after ram_en.
    reg [31:0] read_data;
    reg        read_load;
    wire       read_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_load <= 1'b0;
        else
            read_load <= ram_en;
    end

    ebc_clkgate_scan u_read_gate (
        .clk(clk),
        .enable(read_load),
        .clk_gated(read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else
            read_data <= ram_rdata;
    end

    assign rd_data = read_data;

endmodule
