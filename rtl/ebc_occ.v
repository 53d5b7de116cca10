// On-chip clock controller for one functional domain.
// The functional clock passes a latch-based gate and then a multiplexer that
// selects clk_scan in scan shift. In capture mode a rising edge of tst_cap,
// synchronized on the free-running functional clock, loads a burst counter
// with 2; the gate is open while the counter is non-zero, giving two whole
// functional periods per request.
module ebc_occ (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire rst_n,
    input  wire tst_mode,
    input  wire tst_scan_en,
    input  wire tst_cap,
    output wire clk_out
);

    wire       occ_rst_n;
    wire       cap_sync;
    reg        cap_prev;
    reg  [1:0] burst_count;
    wire       gate_enable;
    wire       scan_select;
    wire       clk_gated;

    // Own reset synchronizer, never bypassed: these flops are not scanned and keep
    // counting on the functional clock in test mode.
    ebc_rstsync u_rst_sync (
        .clk(clk_func),
        .rst_n(rst_n),
        .tst_mode(1'b0),
        .rst_sync_n(occ_rst_n)
    );

    // capture request
    ebc_sync u_cap_sync (
        .clk(clk_func),
        .rst_n(occ_rst_n),
        .d(tst_cap),
        .q(cap_sync)
    );

    // burst counter
    always @(posedge clk_func or negedge occ_rst_n) begin
        if (!occ_rst_n) begin
            cap_prev <= 1'b0;
            burst_count <= 2'd0;
        end else begin
            cap_prev <= cap_sync;
            if (cap_sync && !cap_prev) begin
                burst_count <= 2'd2;
            end else if (burst_count != 2'd0) begin
                burst_count <= burst_count - 2'd1;
            end
        end
    end

    // gate and mux
    assign gate_enable = ~tst_mode | (burst_count != 2'd0);
    assign scan_select = tst_mode & tst_scan_en;

    ebc_clkgate u_gate (
        .clk(clk_func),
        .enable(gate_enable),
        .clk_gated(clk_gated)
    );

    ebc_clkmux u_mux (
        .clk0(clk_gated),
        .clk1(clk_scan),
        .select(scan_select),
        .clk_out(clk_out)
    );

endmodule
