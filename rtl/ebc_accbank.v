// Accumulator bank: one 256x32 two-port SRAM with its read-modify-write loop.
// An operation presented in cycle R reads port A at the end of R, the read register
// captures the word at the end of R+1, and the add stage in R+2 writes port B.
// The add stage takes the newer of the writes of one and two cycles ago when it
// hits the same word, else the read register. After reset and on clear_start the
// bank writes 0 to all 256 words through port B.
module ebc_accbank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tst_scan_en,
    input  wire        clear_start,
    output wire        clear_busy,
    input  wire        op_valid,
    input  wire [7:0]  op_addr,
    input  wire        op_drain,
    input  wire [23:0] op_addend,
    output wire [23:0] sum_out,
    output wire        sum_valid
);

    // clear sequencer
    reg        clear_active;
    reg [7:0]  clear_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clear_start) begin
            clear_active <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clear_active) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'hff)
                clear_active <= 1'b0;
        end
    end

    assign clear_busy = clear_active;

    // read stage (R+1)
    reg        read_valid;
    reg [7:0]  read_addr;
    reg        read_drain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_drain <= 1'b0;
        end else begin
            read_valid <= op_valid;
            read_drain <= op_drain;
        end
    end

    // add stage (R+2)
    reg        add_valid;
    reg [7:0]  add_addr;
    reg        add_drain;
    reg [23:0] read_data;

    // write history for the bypass
    reg        write1_valid;
    reg [7:0]  write1_addr;
    reg [23:0] write1_data;
    reg [23:0] write2_data;
    reg        bypass1;
    reg        bypass2;

    wire [31:0] ram_rd_data;
    wire [7:0]  ram_rd_high_unused;
    wire [23:0] ram_rd_sum;
    wire [23:0] base;
    wire [23:0] sum;
    wire [23:0] write_data;
    wire        write_kill;

    // bits [31:24] are always written 0
    assign {ram_rd_high_unused, ram_rd_sum} = ram_rd_data;

    // Register groups on gated clocks, each loaded only with the valid of its stage.
    // The add stage uses base only with add_valid: its read register, its bypass words
    // and the addresses they are compared with were then loaded by the same operation.
    wire op_load;
    wire read_load;
    wire add_load;
    wire write1_load;
    wire drain_load;
    wire op_clk;
    wire read_clk;
    wire add_clk;
    wire write1_clk;
    wire drain_clk;

    assign op_load = op_valid;
    assign read_load = read_valid;
    assign add_load = add_valid;
    assign write1_load = write1_valid;
    assign drain_load = add_valid & add_drain;

    ebc_clkgate_scan u_op_gate (
        .clk(clk),
        .enable(op_load),
        .clk_gated(op_clk)
    );

    ebc_clkgate_scan u_read_gate (
        .clk(clk),
        .enable(read_load),
        .clk_gated(read_clk)
    );

    ebc_clkgate_scan u_add_gate (
        .clk(clk),
        .enable(add_load),
        .clk_gated(add_clk)
    );

    ebc_clkgate_scan u_write1_gate (
        .clk(clk),
        .enable(write1_load),
        .clk_gated(write1_clk)
    );

    ebc_clkgate_scan u_drain_gate (
        .clk(clk),
        .enable(drain_load),
        .clk_gated(drain_clk)
    );

    // operation address, loaded with op_valid
    always @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr <= 8'd0;
        end else begin
            read_addr <= op_addr;
        end
    end

    // read stage word and address, loaded with read_valid
    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            add_addr <= 8'd0;
            read_data <= 24'd0;
        end else begin
            add_addr <= read_addr;
            read_data <= ram_rd_sum;
        end
    end

    // Bypass selects are compared one cycle early against the op now in the add
    // stage (written at the end of this cycle) and the write of the last cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            add_drain <= 1'b0;
            bypass1 <= 1'b0;
            bypass2 <= 1'b0;
        end else begin
            add_valid <= read_valid;
            add_drain <= read_drain;
            bypass1 <= add_valid & (add_addr == read_addr);
            bypass2 <= write1_valid & (write1_addr == read_addr);
        end
    end

    // bypass and add
    assign base = bypass1 ? write1_data :
                  bypass2 ? write2_data :
                  read_data;
    assign sum = base + op_addend;
    assign write_kill = add_drain | clear_active;
    assign write_data = sum & {24{~write_kill}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write1_valid <= 1'b0;
        end else begin
            write1_valid <= add_valid & ~clear_active;
        end
    end

    // last write, loaded with add_valid
    always @(posedge add_clk or negedge rst_n) begin
        if (!rst_n) begin
            write1_addr <= 8'd0;
            write1_data <= 24'd0;
        end else begin
            write1_addr <= add_addr;
            write1_data <= write_data;
        end
    end

    // write before the last, loaded with write1_valid
    always @(posedge write1_clk or negedge rst_n) begin
        if (!rst_n) begin
            write2_data <= 24'd0;
        end else begin
            write2_data <= write1_data;
        end
    end

    // drain result
    reg [23:0] drain_sum;
    reg        drain_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= 1'b0;
        end else begin
            drain_valid <= add_valid & add_drain;
        end
    end

    always @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_sum <= 24'd0;
        end else begin
            drain_sum <= base;
        end
    end

    assign sum_out = drain_sum;
    assign sum_valid = drain_valid;

    // memory
    wire        ram_wr_en;
    wire [7:0]  ram_wr_addr;

    assign ram_wr_en = clear_active | add_valid;
    assign ram_wr_addr = clear_active ? clear_addr : add_addr;

    ebc_sram2p u_ram (
        .rd_clk(clk),
        .rd_en(op_valid),
        .rd_addr(op_addr),
        .rd_data(ram_rd_data),
        .wr_clk(clk),
        .wr_en(ram_wr_en),
        .wr_addr(ram_wr_addr),
        .wr_data({8'd0, write_data}),
        .tst_scan_en(tst_scan_en)
    );

endmodule
