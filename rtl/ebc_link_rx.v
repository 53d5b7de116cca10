// Inbound link receiver: register slice from lnk_i into the write side of u_qin.
// lnk_i_ready is a flop. It counts the word in the slice and the word accepted
// in the current cycle as reserved, so the queue never holds more than the
// threshold even though ready reacts one cycle late.
module ebc_link_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_ready,
    input  wire        lnk_i_valid,
    input  wire [31:0] lnk_i_data,
    output wire        lnk_i_ready,
    output wire        wr_en,
    output wire [31:0] wr_data,
    output wire [1:0]  wr_reserved,
    input  wire        wr_room
);

    wire        core_ready_link;
    wire        accept;
    reg         ready_reg;
    reg         slice_valid;
    reg  [31:0] slice_data;

    ebc_sync u_core_ready_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(core_ready),
        .q(core_ready_link)
    );

    assign accept = lnk_i_valid & ready_reg;
    assign wr_reserved = {1'b0, slice_valid} + {1'b0, accept};

    // ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_reg <= 1'b0;
        end else begin
            ready_reg <= core_ready_link & wr_room;
        end
    end

    // slice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
            slice_data <= 32'd0;
        end else begin
            slice_valid <= accept;
            if (accept) begin
                slice_data <= lnk_i_data;
            end
        end
    end

    assign lnk_i_ready = ready_reg;
    assign wr_en = slice_valid;
    assign wr_data = slice_data;

endmodule
