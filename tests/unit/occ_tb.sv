// Unit bench of ebc_occ for the core and link periods: functional, shift and capture modes.
// Both controllers run on their own clocks; their gate-open intervals in capture mode must
// never overlap (the specification, section 11.1). +both_requests raises both requests
// together once, which must fail that check.
`timescale 1ns/1ps

module occ_tb;

    localparam real CORE_HALF = 3.499;
    localparam real LINK_HALF = 4.0;
    localparam real SCAN_HALF = 20.0;
    localparam real TOLERANCE = 0.001;
    localparam integer REQUESTS = 40;
    localparam integer PAIRS = 20;
    localparam real SPACING = 40.0;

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

    // Gate-open interval of each controller in capture mode: from the first to the last
    // edge that its clock output passes (section 11.1). Index 0 is u_core, 1 is u_link.
    wire capture_mode = tst_mode & ~tst_scan_en;
    bit gate_open [0:1];
    real open_first [0:1];
    real open_last_fall [0:1];
    bit closed_seen [0:1];
    real closed_first [0:1];
    real closed_last [0:1];
    integer intervals [0:1];
    integer overlaps = 0;
    real closest = 1.0e9;

    // First functional edge after each request's rising edge (E1). The top bench takes
    // E1 + 2 T to E1 + 5.5 T as the window in which the gate can be open, both outcomes
    // of a metastable first stage; each measured interval must lie inside it.
    real edge1 [0:1];
    bit edge1_pending [0:1];
    integer outside = 0;

    function automatic string controller_name(input integer i);
        controller_name = (i == 0) ? "u_core" : "u_link";
    endfunction

    function automatic real controller_period(input integer i);
        controller_period = (i == 0) ? 2.0 * CORE_HALF : 2.0 * LINK_HALF;
    endfunction

    // gate opens
    task automatic gate_rise(input integer i);
        if (capture_mode && !gate_open[i]) begin
            gate_open[i] = 1'b1;
            open_first[i] = $realtime;
        end
    endtask

    // overlap check when a gate has closed
    task automatic gate_close(input integer i);
        integer j;
        real t;
        j = 1 - i;
        t = controller_period(i);
        if (gate_open[j] && open_first[j] < open_last_fall[i]) begin
            $display("ERROR capture windows: %s gate open %0.3f to %0.3f ns while %s gate open from %0.3f ns; the controllers are armed in separate windows (section 11.1)",
                     controller_name(i), open_first[i], open_last_fall[i], controller_name(j), open_first[j]);
            errors = errors + 1;
            overlaps = overlaps + 1;
        end else if (closed_seen[j] && closed_first[j] < open_last_fall[i] && open_first[i] < closed_last[j]) begin
            $display("ERROR capture windows: %s gate open %0.3f to %0.3f ns overlaps %s gate open %0.3f to %0.3f ns; the controllers are armed in separate windows (section 11.1)",
                     controller_name(i), open_first[i], open_last_fall[i], controller_name(j), closed_first[j], closed_last[j]);
            errors = errors + 1;
            overlaps = overlaps + 1;
        end
        if (open_first[i] < edge1[i] + 2.0 * t - TOLERANCE || open_last_fall[i] > edge1[i] + 5.5 * t + TOLERANCE) begin
            $display("ERROR %s gate open %0.3f to %0.3f ns, outside E1 + 2 T to E1 + 5.5 T (%0.3f to %0.3f ns)",
                     controller_name(i), open_first[i], open_last_fall[i], edge1[i] + 2.0 * t, edge1[i] + 5.5 * t);
            errors = errors + 1;
            outside = outside + 1;
        end
        if (closed_seen[j] && closed_last[j] <= open_first[i] && open_first[i] - closed_last[j] < closest) begin
            closest = open_first[i] - closed_last[j];
        end
        closed_seen[i] = 1'b1;
        closed_first[i] = open_first[i];
        closed_last[i] = open_last_fall[i];
        gate_open[i] = 1'b0;
        intervals[i] = intervals[i] + 1;
    endtask

    always @(posedge core_out) gate_rise(0);
    always @(posedge link_out) gate_rise(1);
    always @(negedge core_out) if (gate_open[0]) open_last_fall[0] = $realtime;
    always @(negedge link_out) if (gate_open[1]) open_last_fall[1] = $realtime;

    // a functional edge that the output did not pass closes the interval
    always @(posedge clk_core) begin
        if (edge1_pending[0]) begin
            edge1[0] = $realtime;
            edge1_pending[0] = 1'b0;
        end
        #(TOLERANCE);
        if (gate_open[0] && core_out === 1'b0) gate_close(0);
    end
    always @(posedge clk_link) begin
        if (edge1_pending[1]) begin
            edge1[1] = $realtime;
            edge1_pending[1] = 1'b0;
        end
        #(TOLERANCE);
        if (gate_open[1] && link_out === 1'b0) gate_close(1);
    end

    always @(posedge tst_cap_core) edge1_pending[0] = 1'b1;
    always @(posedge tst_cap_link) edge1_pending[1] = 1'b1;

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

    // an edge of any of the three clocks falls in this 1 ps step
    function automatic bit clock_edge_now();
        longint t;
        t = longint'($realtime * 1000.0);
        clock_edge_now = (t % longint'(CORE_HALF * 1000.0) == 0) || (t % longint'(LINK_HALF * 1000.0) == 0)
                         || (t % longint'(SCAN_HALF * 1000.0) == 0);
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
                // an edge of the other clock 1 ps later would race the comparison
                while (clock_edge_now()) #(TOLERANCE);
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
    integer both = 0;

    initial begin
        intervals[0] = 0;
        intervals[1] = 0;
        if ($test$plusargs("both_requests")) both = 1;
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

        // Both requests at the rule's spacing, one clk_scan period (40 ns), in either
        // order and at random phases: two pulses each, and the intervals apart
        for (r = 0; r < PAIRS; r = r + 1) begin
            wait_ps = $urandom % 40000;
            #(200 + wait_ps * 0.001);
            clear_log();
            if (r % 2 == 0) begin
                tst_cap_core = 1'b1;
                #(SPACING);
                tst_cap_link = 1'b1;
                #(80);
                tst_cap_core = 1'b0;
                #(SPACING);
                tst_cap_link = 1'b0;
            end else begin
                tst_cap_link = 1'b1;
                #(SPACING);
                tst_cap_core = 1'b1;
                #(80);
                tst_cap_link = 1'b0;
                #(SPACING);
                tst_cap_core = 1'b0;
            end
            #(60);
            check_burst("paired core", core_rises, core_falls, core_rise, core_fall, CORE_HALF);
            check_burst("paired link", link_rises, link_falls, link_rise, link_fall, LINK_HALF);
        end

        // Both requests together, off the rule: the overlap check must fail
        if ($test$plusargs("both_requests")) begin
            #(200);
            tst_cap_core = 1'b1;
            tst_cap_link = 1'b1;
            #(80);
            tst_cap_core = 1'b0;
            tst_cap_link = 1'b0;
            #(100);
        end

        if (intervals[0] != REQUESTS / 2 + PAIRS + both || intervals[1] != REQUESTS / 2 + PAIRS + both) begin
            $display("ERROR capture windows: %0d u_core and %0d u_link gate-open intervals seen, %0d each expected",
                     intervals[0], intervals[1], REQUESTS / 2 + PAIRS + both);
            errors = errors + 1;
        end

        // back to functional mode
        @(negedge clk_scan);
        tst_mode = 1'b0;
        #(50);
        check_follow("functional after test", 50, 1'b0);

        if (errors == 0) begin
            $display("occ_tb: %0d capture requests checked, %0d pairs at %0.0f ns spacing; %0d and %0d gate-open intervals, none overlapping, closest %0.3f ns apart",
                     REQUESTS, PAIRS, SPACING, intervals[0], intervals[1], closest);
            $display("occ_tb: PASS");
        end else begin
            $display("occ_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
