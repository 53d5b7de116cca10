// Scan flops sg13g2_sdfrbpq_1 and _2 for the zero-delay Verilator runs of the capture test.
// The function is the kit's Liberty: Q = (SCE & SCD) | (!SCE & D) at the rising CLK, cleared while
// RESET_B is low. Two hooks serve the prediction run: at a rising capture_ctl::deposit_strobe the flop
// takes the value that capture_deposit returns for its instance path, and at a rising
// capture_ctl::readout_strobe it hands its state to capture_readout.

package capture_ctl;
    bit deposit_strobe = 1'b0;
    bit readout_strobe = 1'b0;
endpackage

module sg13g2_sdfrbpq_1 (
    output wire Q,
    input  wire CLK,
    input  wire D,
    input  wire RESET_B,
    input  wire SCD,
    input  wire SCE
);

    import "DPI-C" function bit capture_deposit(input string path);
    import "DPI-C" function void capture_readout(input string path, input bit value);

    reg state;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            state <= 1'b0;
        end else begin
            state <= SCE ? SCD : D;
        end
    end

    // Prediction hooks
    always @(posedge capture_ctl::deposit_strobe) begin
        state <= capture_deposit($sformatf("%m"));
    end
    always @(posedge capture_ctl::readout_strobe) begin
        capture_readout($sformatf("%m"), state);
    end

    assign Q = state;

endmodule

// Drive strength 2: the same function
module sg13g2_sdfrbpq_2 (
    output wire Q,
    input  wire CLK,
    input  wire D,
    input  wire RESET_B,
    input  wire SCD,
    input  wire SCE
);

    import "DPI-C" function bit capture_deposit(input string path);
    import "DPI-C" function void capture_readout(input string path, input bit value);

    reg state;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            state <= 1'b0;
        end else begin
            state <= SCE ? SCD : D;
        end
    end

    // Prediction hooks
    always @(posedge capture_ctl::deposit_strobe) begin
        state <= capture_deposit($sformatf("%m"));
    end
    always @(posedge capture_ctl::readout_strobe) begin
        capture_readout($sformatf("%m"), state);
    end

    assign Q = state;

endmodule
