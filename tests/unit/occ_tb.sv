// Unit bench of ebc_occ for the core and link periods: functional, shift and capture modes
`timescale 1ns/1ps

module occ_tb;

    localparam real CORE_HALF = 3.499;
    localparam real LINK_HALF = 4.0;
    localparam real SCAN_HALF = 20.0;
    localparam real TOLERANCE = 0.001;
    localparam integer REQUESTS = 40;

    reg clk_core = 1'b0;
    reg clk_link = 1'b0;
    reg clk_scan = 1'b0;
    reg rst_n = 1'b0;
    reg tst_mode = 1'b0;
    reg tst_scan_en = 1'b0;
    reg tst_cap_core = 1'b0;
    reg tst_cap_link = 1'b0;
    wire core_out;
    wire link_out;

    integer errors = 0;
    integer core_mismatch = 0;
    integer link_mismatch = 0;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(LINK_HALF) clk_link = ~clk_link;
    always #(SCAN_HALF) clk_scan = ~clk_scan;

    ebc_occ u_core (
        .clk_func(clk_core),
        .clk_scan(clk_scan),
        .rst_n(rst_n),
        .tst_mode(tst_mode),
        .tst_scan_en(tst_scan_en),
        .tst_cap(tst_cap_core),
        .clk_out(core_out)
    );

    ebc_occ u_link (
        .clk_func(clk_link),
        .clk_scan(clk_scan),
        .rst_n(rst_n),
        .tst_mode(tst_mode),
        .tst_scan_en(tst_scan_en),
        .tst_cap(tst_cap_link),
        .clk_out(link_out)
    );

    // edge log of each output
    real core_rise [0:15];
    real core_fall [0:15];
    integer core_rises = 0;
    integer core_falls = 0;
    real link_rise [0:15];
    real link_fall [0:15];
    integer link_rises = 0;
    integer link_falls = 0;

    always @(posedge core_out) begin
        if (core_rises < 16) core_rise[core_rises] = $realtime;
        core_rises = core_rises + 1;
    end
    always @(negedge core_out) begin
        if (core_falls < 16) core_fall[core_falls] = $realtime;
        core_falls = core_falls + 1;
    end
    always @(posedge link_out) begin
        if (link_rises < 16) link_rise[link_rises] = $realtime;
        link_rises = link_rises + 1;
    end
    always @(negedge link_out) begin
        if (link_falls < 16) link_fall[link_falls] = $realtime;
        link_falls = link_falls + 1;
    end

    task clear_log;
        begin
            core_rises = 0;
            core_falls = 0;
            link_rises = 0;
            link_falls = 0;
        end
    endtask

    function bit near(input real a, input real b);
        near = (a - b <= TOLERANCE) && (b - a <= TOLERANCE);
    endfunction

    // follow check: the output equals the expected clock shortly after each edge
    task automatic check_follow(input string name, input integer cycles, input bit scan);
        integer i;
        integer bad;
        begin
            bad = 0;
            for (i = 0; i < 2 * cycles; i = i + 1) begin
                if (scan) @(clk_scan); else @(clk_core or clk_link);
                #(TOLERANCE);
                if (scan) begin
                    if (core_out !== clk_scan || link_out !== clk_scan) bad = bad + 1;
                end else begin
                    if (core_out !== clk_core || link_out !== clk_link) bad = bad + 1;
                end
            end
            if (bad != 0) begin
                $display("ERROR %s: output differs from the expected clock at %0d sampled edges", name, bad);
                errors = errors + 1;
            end
        end
    endtask

    // two pulses per request, and every logged pulse and gap whole
    task automatic check_burst(input string name, input integer rises, input integer falls,
                               input real rise [0:15], input real fall [0:15], input real half);
        integer p;
        integer pulses;
        begin
            if (rises != 2 || falls != 2) begin
                $display("ERROR %s: %0d rising and %0d falling edges for one request, expected 2 and 2",
                         name, rises, falls);
                errors = errors + 1;
            end
            pulses = (rises < falls) ? rises : falls;
            if (pulses > 16) pulses = 16;
            for (p = 0; p < pulses; p = p + 1) begin
                if (!near(fall[p] - rise[p], half)) begin
                    $display("ERROR %s: pulse %0d high for %0.3f ns, expected %0.3f ns",
                             name, p, fall[p] - rise[p], half);
                    errors = errors + 1;
                end
                if (p > 0 && !near(rise[p] - fall[p - 1], half)) begin
                    $display("ERROR %s: low phase before pulse %0d %0.3f ns, expected %0.3f ns",
                             name, p, rise[p] - fall[p - 1], half);
                    errors = errors + 1;
                end
            end
        end
    endtask

    integer r;
    integer wait_ps;
    integer seed = 1;

    initial begin
        // functional mode
        #(100);
        rst_n = 1'b1;
        check_follow("functional", 100, 1'b0);

        // shift mode
        @(negedge clk_scan);
        tst_mode = 1'b1;
        tst_scan_en = 1'b1;
        check_follow("shift", 20, 1'b1);

        // capture mode without a request
        @(negedge clk_scan);
        tst_scan_en = 1'b0;
        #(100);
        clear_log();
        #(2000);
        if (core_rises != 0 || core_falls != 0 || link_rises != 0 || link_falls != 0) begin
            $display("ERROR capture: %0d/%0d core and %0d/%0d link edges without a request",
                     core_rises, core_falls, link_rises, link_falls);
            errors = errors + 1;
        end

        // capture requests at random phases, shift between them
        for (r = 0; r < REQUESTS; r = r + 1) begin
            wait_ps = $urandom % 20000;
            seed = seed + 1;
            #(wait_ps * 0.001);
            clear_log();
            if (r % 2 == 0) begin
                tst_cap_core = 1'b1;
                #(30 + ($urandom % 40));
                tst_cap_core = 1'b0;
                #(60);
                check_burst("capture core", core_rises, core_falls, core_rise, core_fall, CORE_HALF);
                if (link_rises != 0 || link_falls != 0) begin
                    $display("ERROR capture: link clock pulsed on a core request");
                    errors = errors + 1;
                end
            end else begin
                tst_cap_link = 1'b1;
                #(30 + ($urandom % 40));
                tst_cap_link = 1'b0;
                #(60);
                check_burst("capture link", link_rises, link_falls, link_rise, link_fall, LINK_HALF);
                if (core_rises != 0 || core_falls != 0) begin
                    $display("ERROR capture: core clock pulsed on a link request");
                    errors = errors + 1;
                end
            end
            seed = seed + 1;

            // one shift phase every fourth request
            if (r % 4 == 3) begin
                @(negedge clk_scan);
                tst_scan_en = 1'b1;
                check_follow("shift", 4, 1'b1);
                @(negedge clk_scan);
                tst_scan_en = 1'b0;
            end
        end

        // back to functional mode
        @(negedge clk_scan);
        tst_mode = 1'b0;
        #(50);
        check_follow("functional after test", 50, 1'b0);

        if (errors == 0) begin
            $display("occ_tb: %0d capture requests checked", REQUESTS);
            $display("occ_tb: PASS");
        end else begin
            $display("occ_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
