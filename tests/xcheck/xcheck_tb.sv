// Four-state reset check of a gate-level netlist: from an unknown state, the minimum reset of the
// specification, section 10, must leave no control output X or Z in functional mode
`timescale 1ns / 1ps

module xcheck_tb;

    // Clock periods in ns, the specification, section 11
    localparam real PERIOD_CORE = 6.998;
    localparam real PERIOD_LINK = 8.0;
    localparam real PERIOD_APB = 20.0;
    localparam real PERIOD_SCAN = 40.0;

    // Minimum reset: four periods of the slowest functional clock, clk_apb
    localparam real RESET_LOW = 4.0 * PERIOD_APB;
    // rst_n is X this long before it goes low
    localparam real RESET_UNKNOWN = 10.0;
    // Checked time after reset, before and after the STATUS read
    localparam real WATCH_BEFORE_READ = 5000.0;
    localparam real WATCH_AFTER_READ = 1000.0;
    localparam int READ_LIMIT = 100;
    localparam real DRIVE_DELAY = 1.0;

    localparam logic [12:0] ADDRESS_STATUS = 13'h004;

    // Ports
    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_apb = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_n = 1'bx;

    wire [255:0] smp_o_data;
    wire smp_o_valid;
    wire lnk_i_ready;
    wire [31:0] lnk_o_data;
    wire lnk_o_valid;

    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [12:0] apb_paddr = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    wire [7:0] tst_so;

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
        .lnk_o_ready(1'b1),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .clk_core(clk_core),
        .clk_link(clk_link),
        .clk_apb(clk_apb),
        .clk_scan(clk_scan),
        .rst_n(rst_n),
        .tst_mode(1'b0),
        .tst_scan_en(1'b0),
        .tst_si(8'd0),
        .tst_so(tst_so),
        .tst_cap_core(1'b0),
        .tst_cap_link(1'b0)
    );

    // Clocks, all running from time 0
    always #(PERIOD_CORE / 2.0) clk_core = ~clk_core;
    always #(PERIOD_LINK / 2.0) clk_link = ~clk_link;
    always #(PERIOD_APB / 2.0) clk_apb = ~clk_apb;
    always #(PERIOD_SCAN / 2.0) clk_scan = ~clk_scan;

    // Checks start when rst_n rises and stop at the end
    logic watching = 1'b0;

    // Per output: samples taken, samples X or Z, first bad sample time
    localparam int OUTPUTS = 6;
    string output_name [OUTPUTS] = '{"lnk_i_ready", "lnk_o_valid", "smp_o_valid", "apb_pready",
        "apb_pslverr", "tst_so"};
    int samples [OUTPUTS] = '{default: 0};
    int unknowns [OUTPUTS] = '{default: 0};
    realtime first_unknown [OUTPUTS];

    task automatic sample(int index, logic [7:0] value);
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknowns[index] == 0) begin
                first_unknown[index] = $realtime;
                $display("[%0t] %s is %b", $realtime, output_name[index], value);
            end
            unknowns[index]++;
        end
    endtask

    // Each output once a cycle of its own clock, in the middle of the cycle
    always @(negedge clk_link) begin
        if (watching) begin
            sample(0, {7'd0, lnk_i_ready});
            sample(1, {7'd0, lnk_o_valid});
        end
    end

    always @(negedge clk_core) begin
        if (watching) begin
            sample(2, {7'd0, smp_o_valid});
        end
    end

    always @(negedge clk_apb) begin
        if (watching) begin
            sample(3, {7'd0, apb_pready});
            sample(4, {7'd0, apb_pslverr});
        end
    end

    always @(negedge clk_scan) begin
        if (watching) begin
            sample(5, tst_so);
        end
    end

    int passed = 0;
    int failed = 0;

    initial begin
        int index;
        int cycles;
        logic answered;
        logic [31:0] read_data;
        logic read_error;
        int unknown_at_start;

        $timeformat(-9, 1, " ns", 10);

        // The start state must be unknown, or a four-state run proves nothing: some control
        // output is X before reset
        #(RESET_UNKNOWN);
        unknown_at_start = $countones({$isunknown(lnk_i_ready), $isunknown(lnk_o_valid),
            $isunknown(smp_o_valid), $isunknown(apb_pready), $isunknown(apb_pslverr), $isunknown(tst_so)});
        if (unknown_at_start > 0) begin
            $display("PASS start state: %0d of %0d control outputs X or Z before reset", unknown_at_start,
                OUTPUTS);
            passed++;
        end else begin
            $display("FAIL start state: no control output X or Z before reset; the run is not four-state");
            failed++;
        end

        // Reset from the unknown state
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
        watching = 1'b1;
        $display("[%0t] rst_n rises after %.1f ns low", $realtime, RESET_LOW);

        #(WATCH_BEFORE_READ);

        // One APB read of STATUS
        @(posedge clk_apb);
        #(DRIVE_DELAY);
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = ADDRESS_STATUS;
        @(posedge clk_apb);
        #(DRIVE_DELAY);
        apb_penable = 1'b1;
        answered = 1'b0;
        read_data = 'x;
        read_error = 1'bx;
        for (cycles = 1; cycles <= READ_LIMIT; cycles++) begin
            @(negedge clk_apb);
            if (apb_pready === 1'b1) begin
                answered = 1'b1;
                read_data = apb_prdata;
                read_error = apb_pslverr;
                break;
            end
        end
        @(posedge clk_apb);
        #(DRIVE_DELAY);
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        if (answered && !$isunknown(read_data) && read_error === 1'b0) begin
            $display("PASS STATUS read: 0x%08h, apb_pslverr 0, in access-phase cycle %0d", read_data, cycles);
            passed++;
        end else begin
            $display("FAIL STATUS read: answered %b, apb_prdata %h, apb_pslverr %b", answered, read_data,
                read_error);
            failed++;
        end

        #(WATCH_AFTER_READ);
        watching = 1'b0;

        for (index = 0; index < OUTPUTS; index++) begin
            if (samples[index] > 0 && unknowns[index] == 0) begin
                $display("PASS %s: %0d samples, none X or Z", output_name[index], samples[index]);
                passed++;
            end else begin
                $display("FAIL %s: %0d of %0d samples X or Z, first at %0t", output_name[index],
                    unknowns[index], samples[index], first_unknown[index]);
                failed++;
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("X or Z on a control output after reset");
        end
        $finish;
    end

endmodule
