// Scan flush of the stitched gate-level netlist: all eight chains shifted at once in shift mode
`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD_SCAN = 40.0;

    // Pattern: 0011 repeated, then zeros with a single one, each phase this many bits past the
    // longest chain. The one stands WALK_OFFSET + WALK_STEP * chain bits into the second phase, so
    // that each chain's one leaves at its own cycle and a crossed output shows as a wrong length.
    localparam int MARGIN = 16;
    localparam int WALK_OFFSET = 8;
    localparam int WALK_STEP = 3;

    // Ports
    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_apb = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_n = 1'b1;
    logic tst_mode = 1'b1;
    logic tst_scan_en = 1'b1;
    logic tst_cap_core = 1'b0;
    logic tst_cap_link = 1'b0;
    logic [CHAINS-1:0] tst_si = '0;
    wire [CHAINS-1:0] tst_so;

    wire [255:0] smp_o_data;
    wire smp_o_valid;
    wire lnk_i_ready;
    wire [31:0] lnk_o_data;
    wire lnk_o_valid;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    sundog_ebc dut (
        .smp_o_data(smp_o_data),
        .smp_o_valid(smp_o_valid),
        .smp_i_data(256'd0),
        .smp_i_valid(1'b0),
        .lnk_i_data(32'd0),
        .lnk_i_valid(1'b0),
        .lnk_i_ready(lnk_i_ready),
        .lnk_o_data(lnk_o_data),
        .lnk_o_valid(lnk_o_valid),
        .lnk_o_ready(1'b0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(13'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .clk_core(clk_core),
        .clk_link(clk_link),
        .clk_apb(clk_apb),
        .clk_scan(clk_scan),
        .rst_n(rst_n),
        .tst_mode(tst_mode),
        .tst_scan_en(tst_scan_en),
        .tst_si(tst_si),
        .tst_so(tst_so),
        .tst_cap_core(tst_cap_core),
        .tst_cap_link(tst_cap_link)
    );

    // Scan clock; the functional clocks are held low
    always #(PERIOD_SCAN / 2.0) clk_scan = ~clk_scan;

    // Chain lengths in shift cycles, from the run script. A lockup latch is open while its launching
    // clock is low, so it adds no shift cycle: the length is the chain's flop count.
    int expected_length [CHAINS];
    int longest;
    int total_cycles;
    int walk_start;

    logic sent [CHAINS][];
    logic [CHAINS-1:0] seen [];

    // Four-state runs start every flop at X, so each chain's output is X before the first shift;
    // +unknown_start makes that a condition, so that such a run cannot pass from a known state
    bit unknown_start;

    int passed = 0;
    int failed = 0;

    function automatic logic pattern_bit(int chain, int cycle);
        if (cycle < walk_start) begin
            return ((cycle + chain) % 4) >= 2;
        end
        return cycle == walk_start + WALK_OFFSET + WALK_STEP * chain;
    endfunction

    initial begin
        int chain;
        int cycle;
        int measured;
        int mismatches;
        int unknowns;
        int first_mismatch;
        string name;

        // Lengths
        longest = 0;
        for (chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, expected_length[chain]) || expected_length[chain] <= 0) begin
                $display("ERROR: no +length%0d given", chain);
                $fatal(1);
            end
            if (expected_length[chain] > longest) begin
                longest = expected_length[chain];
            end
        end
        unknown_start = $test$plusargs("unknown_start");
        walk_start = longest + MARGIN;
        total_cycles = walk_start + WALK_OFFSET + WALK_STEP * (CHAINS - 1) + longest + MARGIN;

        // Patterns
        seen = new[total_cycles];
        for (chain = 0; chain < CHAINS; chain++) begin
            sent[chain] = new[total_cycles];
            for (cycle = 0; cycle < total_cycles; cycle++) begin
                sent[chain][cycle] = pattern_bit(chain, cycle);
            end
        end

        // Shift: tst_so is read in the low phase before each rising edge, then tst_si is set for
        // that edge. seen[n] is then sent[n - length] once the chain is full.
        for (cycle = 0; cycle < total_cycles; cycle++) begin
            @(negedge clk_scan);
            seen[cycle] = tst_so;
            for (chain = 0; chain < CHAINS; chain++) begin
                tst_si[chain] = sent[chain][cycle];
            end
        end
        $display("shifted %0d cycles at %.1f ns into %0d chains", total_cycles, PERIOD_SCAN, CHAINS);

        // Checks per chain
        for (chain = 0; chain < CHAINS; chain++) begin
            // Measured length: the cycle the one leaves, less the cycle it went in
            measured = -1;
            for (cycle = total_cycles - 1; cycle >= walk_start; cycle--) begin
                if (seen[cycle][chain] === 1'b1) begin
                    measured = cycle - (walk_start + WALK_OFFSET + WALK_STEP * chain);
                    break;
                end
            end

            // Pattern back after the expected length; no X or Z once the chain is full
            mismatches = 0;
            unknowns = 0;
            first_mismatch = -1;
            for (cycle = expected_length[chain]; cycle < total_cycles; cycle++) begin
                if ($isunknown(seen[cycle][chain])) begin
                    unknowns++;
                end else if (seen[cycle][chain] !== sent[chain][cycle - expected_length[chain]]) begin
                    mismatches++;
                    if (first_mismatch < 0) begin
                        first_mismatch = cycle;
                    end
                end
            end

            if (measured == expected_length[chain] && mismatches == 0 && unknowns == 0
                    && (!unknown_start || $isunknown(seen[0][chain]))) begin
                $display("PASS chain %0d: measured length %0d, expected %0d, %0d bits compared, start %b", chain,
                    measured, expected_length[chain], total_cycles - expected_length[chain], seen[0][chain]);
                passed++;
            end else begin
                $display("FAIL chain %0d: measured length %0d, expected %0d, %0d mismatches (first at cycle %0d), %0d X or Z, start %b",
                    chain, measured, expected_length[chain], mismatches, first_mismatch, unknowns, seen[0][chain]);
                failed++;
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
