// Outbound link transmitter: register slice from the head of u_qout to lnk_o
module ebc_link_tx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        head_valid,
    input  wire [31:0] head_data,
    output wire        head_pop,
    output wire        lnk_o_valid,
    output wire [31:0] lnk_o_data,
    input  wire        lnk_o_ready
);

    reg         out_valid;
    reg  [31:0] out_data;

    // load when the slice is empty or its word leaves in this cycle
    assign head_pop = head_valid & (~out_valid | lnk_o_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
        end else begin
            if (head_pop) begin
                out_valid <= 1'b1;
                out_data <= head_data;
            end else if (lnk_o_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    assign lnk_o_valid = out_valid;
    assign lnk_o_data = out_data;

endmodule
