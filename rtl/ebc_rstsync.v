// Reset synchronizer: asserts at once, releases after two clock edges
module ebc_rstsync (
    input  wire clk,
    input  wire rst_n,
    input  wire tst_mode,
    output wire rst_sync_n
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // test mode: the reset pin drives the domain directly
    assign rst_sync_n = tst_mode ? rst_n : sync_stage2;

endmodule
