// Timed bench of the clock selectors on the routed netlist, with SDF delays: u_occ_core,
// u_occ_link and u_tclk_apb in functional, shift and capture modes (the specification, section 11.1)
//
// Sequence: reset and functional mode; shift; a tst_cap_core and a tst_cap_link request; shift;
// functional; shift; capture with a request at each of 16 phases of each functional clock; shift;
// functional; 16 round trips to shift; functional.
// Rules of the test program that the bench keeps and checks:
//   - tst_mode changes only while clk_core, clk_link and clk_apb are stopped low: they stop, stay
//     low for at least one clk_apb period (20 ns), tst_mode changes, and they start again at least
//     one clk_apb period later; tst_mode reaches the gate latches of u_occ_core and u_occ_link
//     untimed, and switches u_tclk_apb alone;
//   - mode changes only while clk_scan is low and no request window is open.
//
// Checks at every point from 400 ns on: no X or Z; every high and low phase at least half the
// domain's functional period less the setup uncertainty (3% of the period) and at least the minimum
// pulse width of the SDF; in a free-running segment, one rising edge a period of the clock that the
// mode selects; in capture, exactly two rising and two falling edges at each core or link point
// within 7 functional periods and 3 ns of a request's rise, and no edge outside a request's window.
// The run prints TIMED PASS or TIMED FAIL, and one POINT line a point with its figures.
//
// The runner (tests/timed/run_timed_occ.sh) writes points.svh: the monitor points (each selector's
// X pin, the westmost and eastmost flop clock pin of each tree) and their minimum pulse widths from
// the SDF. The simulator annotates the SDF (its -sdf option, or +sdf=FILE here).
// Plusargs, the failing inputs of tests/timed/run_failing_inputs.sh, each breaking one rule:
//   +bad_scan_en      tst_scan_en rises while clk_scan is high
//   +apb_mode_late    tst_mode falls while clk_apb runs and is high (clk_core and clk_link stopped)
//   +mode_running=N   the 16 round trips become N round trips with tst_mode rising and falling at
//                     N phases of clk_core while the functional clocks run
`timescale 1ns / 1ps

module occ_timed_tb;

    // Clock periods in ns, the specification, section 11; clk_core at the 160 MHz grade's 6.25 ns,
    // the faster of the two grades (release 2.0)
    localparam real PERIOD_CORE = 6.25;
    localparam real PERIOD_LINK = 8.0;
    localparam real PERIOD_APB = 20.0;
    localparam real PERIOD_SCAN = 40.0;

    // Domains of the points
    localparam int CORE = 0;
    localparam int LINK = 1;
    localparam int APB = 2;

    // Modes of the bench's segments
    localparam int SETTLE = 0;
    localparam int FUNC = 1;
    localparam int SHIFT = 2;
    localparam int CAPTURE = 3;
    localparam int CHANGE = 4;

    // Requests: phases per functional period, high time and spacing in functional periods
    localparam int PHASES = 16;
    localparam int REQUEST_HIGH = 4;
    localparam int REQUEST_SPACING = 14;
    // A request's pulses lie within this many functional periods of its rise, plus the tree
    localparam int WINDOW_PERIODS = 7;
    localparam real WINDOW_TREE = 3.0;
    // Functional and shift segments, in periods of their clock
    localparam int FUNC_CORE_PERIODS = 120;
    localparam int SHIFT_PERIODS = 12;
    // Tolerance of the edge counts of a free-running segment, in edges
    localparam int COUNT_SLACK = 2;

    // Ports
    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_apb = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_n = 1'b0;
    logic tst_mode = 1'b0;
    logic tst_scan_en = 1'b0;
    logic tst_cap_core = 1'b0;
    logic tst_cap_link = 1'b0;

    wire [255:0] smp_o_data;
    wire smp_o_valid;
    wire lnk_i_ready;
    wire [31:0] lnk_o_data;
    wire lnk_o_valid;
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
        .tst_si(8'd0),
        .tst_so(tst_so),
        .tst_cap_core(tst_cap_core),
        .tst_cap_link(tst_cap_link)
    );

    // Clocks on fixed grids from time 0. A stopped functional clock ends its high phase at the
    // grid's falling edge and stays low; started again, it rises at the grid's next rising edge, so
    // the port sees whole phases only.
    bit run_core = 1'b1;
    bit run_link = 1'b1;
    bit run_apb = 1'b1;
    always begin
        #(PERIOD_CORE / 2.0);
        if (run_core) clk_core = 1'b1;
        #(PERIOD_CORE / 2.0);
        clk_core = 1'b0;
    end
    always begin
        #(PERIOD_LINK / 2.0);
        if (run_link) clk_link = 1'b1;
        #(PERIOD_LINK / 2.0);
        clk_link = 1'b0;
    end
    always begin
        #(PERIOD_APB / 2.0);
        if (run_apb) clk_apb = 1'b1;
        #(PERIOD_APB / 2.0);
        clk_apb = 1'b0;
    end
    always #(PERIOD_SCAN / 2.0) clk_scan = ~clk_scan;

    // Points: POINTS, point_signal and the functions point_name, point_domain, point_min_high, point_min_low
    `include "points.svh"

    // Checks
    int errors = 0;
    int mode = SETTLE;
    bit bad_scan_en = 1'b0;
    bit apb_mode_late = 1'b0;
    int running_phases = 0;
    string sdf_file;
    real period_of [3];
    real half_limit [3];
    // Open request window of each domain, and the requests made
    bit window_open [2];
    int requests [2];
    int bursts_checked [2];

    // Per point
    real last_rise [POINTS];
    real last_fall [POINTS];
    bit seen_rise [POINTS];
    bit seen_fall [POINTS];
    int rises [POINTS];
    int window_rises [POINTS];
    int window_falls [POINTS];
    int stray_edges [POINTS];
    int short_pulses [POINTS];
    real min_high [POINTS];
    real min_low [POINTS];
    real burst_min_high [POINTS];
    real burst_min_low [POINTS];
    int burst_pulses [POINTS];

    task automatic error(input string text);
        errors = errors + 1;
        if (errors <= 40) begin
            $display("ERROR %0.3f ns: %s", $realtime, text);
        end
    endtask

    function automatic string domain_name(input int domain);
        case (domain)
            CORE: return "clk_core";
            LINK: return "clk_link";
            default: return "clk_apb";
        endcase
    endfunction

    // Every high and low phase of a point, once the design has settled
    task automatic point_edge(input int p, input logic value);
        real now;
        real width;
        int domain;
        now = $realtime;
        domain = point_domain(p);
        if (mode == SETTLE) begin
            seen_rise[p] = 1'b0;
            seen_fall[p] = 1'b0;
            return;
        end
        if (value !== 1'b0 && value !== 1'b1) begin
            error($sformatf("%s is %b", point_name(p), value));
            return;
        end
        // Capture: the core and link trees pulse only within their own request's window
        if (mode == CAPTURE && domain != APB && !window_open[domain]) begin
            stray_edges[p] = stray_edges[p] + 1;
            error($sformatf("%s: edge outside a %s request's window", point_name(p), domain_name(domain)));
        end
        if (value === 1'b1) begin
            if (seen_fall[p]) begin
                width = now - last_fall[p];
                check_width(p, "low", width, point_min_low(p));
                if (width < min_low[p]) min_low[p] = width;
                if (mode == CAPTURE && domain != APB && window_open[domain] && window_rises[p] > 0) begin
                    if (width < burst_min_low[p]) burst_min_low[p] = width;
                end
            end
            last_rise[p] = now;
            seen_rise[p] = 1'b1;
            rises[p] = rises[p] + 1;
            if (domain != APB && window_open[domain]) window_rises[p] = window_rises[p] + 1;
        end else begin
            if (seen_rise[p]) begin
                width = now - last_rise[p];
                check_width(p, "high", width, point_min_high(p));
                if (width < min_high[p]) min_high[p] = width;
                if (mode == CAPTURE && domain != APB && window_open[domain]) begin
                    if (width < burst_min_high[p]) burst_min_high[p] = width;
                    burst_pulses[p] = burst_pulses[p] + 1;
                end
            end
            last_fall[p] = now;
            seen_fall[p] = 1'b1;
            if (domain != APB && window_open[domain]) window_falls[p] = window_falls[p] + 1;
        end
    endtask

    // A phase against half the functional period less the setup uncertainty, and against the
    // sinks' minimum pulse width from the SDF
    task automatic check_width(input int p, input string phase, input real width, input real cell_limit);
        int domain;
        domain = point_domain(p);
        if (width < half_limit[domain]) begin
            short_pulses[p] = short_pulses[p] + 1;
            error($sformatf("%s: %s for %0.3f ns, under %0.3f ns (half the %s period less 3%%)",
                            point_name(p), phase, width, half_limit[domain], domain_name(domain)));
        end
        if (width < cell_limit) begin
            error($sformatf("%s: %s for %0.3f ns, under the minimum pulse width %0.3f ns",
                            point_name(p), phase, width, cell_limit));
        end
    endtask

    // One monitor a point
    genvar g;
    generate
        for (g = 0; g < POINTS; g = g + 1) begin : monitor
            always @(point_signal[g]) point_edge(g, point_signal[g]);
        end
    endgenerate

    // Edge counts of a free-running segment: each point follows its clock
    int count_start [POINTS];
    real segment_start;

    task automatic begin_segment(input int new_mode);
        int p;
        mode = new_mode;
        segment_start = $realtime;
        for (p = 0; p < POINTS; p = p + 1) count_start[p] = rises[p];
    endtask

    task automatic end_segment(input string name);
        int p;
        int counted;
        int expected;
        real period;
        for (p = 0; p < POINTS; p = p + 1) begin
            if (mode == SHIFT || (mode == CAPTURE && point_domain(p) == APB)) begin
                period = PERIOD_SCAN;
            end else if (mode == FUNC) begin
                period = period_of[point_domain(p)];
            end else begin
                continue;
            end
            counted = rises[p] - count_start[p];
            expected = $rtoi(($realtime - segment_start) / period);
            if (counted < expected - COUNT_SLACK || counted > expected + COUNT_SLACK) begin
                error($sformatf("%s: %0d rising edges in the %s segment, expected %0d",
                                point_name(p), counted, name, expected));
            end
        end
        $display("%0.3f ns: %s segment ended", $realtime, name);
        mode = CHANGE;
    endtask

    // Mode changes: only while clk_scan is low and no request window is open. Into shift, tst_mode
    // first closes the gates, then tst_scan_en selects clk_scan; out of shift the reverse.
    task automatic require_quiet(input string what, input bit apb_too);
        if (clk_scan !== 1'b0) error($sformatf("%s while clk_scan is high", what));
        if (apb_too && clk_apb !== 1'b0) error($sformatf("%s while clk_apb is high", what));
        if (window_open[CORE] || window_open[LINK]) error($sformatf("%s with a burst open", what));
    endtask

    // tst_mode changes only while clk_core, clk_link and clk_apb are stopped low: the gate latches
    // take tst_mode without timing, and u_tclk_apb switches on tst_mode alone
    real clocks_low_at = 0.0;
    real mode_changed_at = -1.0e9;
    int clock_stops = 0;

    // Stop the functional clocks low, then wait one clk_apb period; clk_apb runs on if apb_too is 0
    task automatic stop_clocks(input bit apb_too);
        run_core = 1'b0;
        run_link = 1'b0;
        if (apb_too) run_apb = 1'b0;
        wait (clk_core === 1'b0 && clk_link === 1'b0);
        if (apb_too) wait (clk_apb === 1'b0);
        clocks_low_at = $realtime;
        clock_stops = clock_stops + 1;
        #(PERIOD_APB);
    endtask

    // Start them again one clk_apb period after the last tst_mode change
    task automatic start_clocks();
        if ($realtime < mode_changed_at + PERIOD_APB) #(mode_changed_at + PERIOD_APB - $realtime);
        $display("STOP functional clocks low from %0.3f ns; tst_mode %b from %0.3f ns; clocks start at %0.3f ns",
                 clocks_low_at, tst_mode, mode_changed_at, $realtime);
        run_core = 1'b1;
        run_link = 1'b1;
        run_apb = 1'b1;
    endtask

    task automatic require_stopped(input string what);
        if (run_core || run_link || run_apb || clk_core !== 1'b0 || clk_link !== 1'b0 || clk_apb !== 1'b0) begin
            error($sformatf("%s while a functional clock runs", what));
        end else if ($realtime - clocks_low_at < PERIOD_APB) begin
            error($sformatf("%s %0.3f ns after the functional clocks stopped, under %0.1f ns",
                            what, $realtime - clocks_low_at, PERIOD_APB));
        end
    endtask

    task automatic change_tst_mode(input logic value);
        tst_mode = value;
        mode_changed_at = $realtime;
    endtask

    // Into shift from functional mode: clocks stopped, tst_mode rises; tst_scan_en rises 12 ns
    // later in the same low phase of clk_scan; clocks started again
    task automatic enter_shift();
        stop_clocks(1'b1);
        @(negedge clk_scan);
        #1.0;
        require_quiet("tst_mode rises", 1'b1);
        require_stopped("tst_mode rises");
        mode = CHANGE;
        change_tst_mode(1'b1);
        if (bad_scan_en) begin
            // Failing input: tst_scan_en rises 2 ns before clk_scan falls, while it is high
            @(posedge clk_scan);
            #(PERIOD_SCAN / 2.0 - 2.0);
            $display("%0.3f ns: tst_scan_en rises while clk_scan is high (+bad_scan_en)", $realtime);
        end else begin
            #12.0;
            require_quiet("tst_scan_en rises", 1'b0);
        end
        tst_scan_en = 1'b1;
        start_clocks();
        @(posedge clk_scan);
        begin_segment(SHIFT);
    endtask

    task automatic leave_shift_to_capture();
        @(negedge clk_scan);
        end_segment("shift");
        #1.0;
        require_quiet("tst_scan_en falls", 1'b0);
        tst_scan_en = 1'b0;
        #(2.0 * PERIOD_LINK);
        begin_segment(CAPTURE);
    endtask

    task automatic leave_capture_to_shift();
        @(negedge clk_scan);
        end_segment("capture");
        #1.0;
        require_quiet("tst_scan_en rises", 1'b0);
        tst_scan_en = 1'b1;
        @(posedge clk_scan);
        begin_segment(SHIFT);
    endtask

    // Out of shift to functional mode: tst_scan_en falls with the clocks running and the gates
    // closed; clocks stopped, tst_mode falls in a low phase of clk_scan; clocks started again
    task automatic leave_shift_to_func();
        @(negedge clk_scan);
        end_segment("shift");
        #1.0;
        require_quiet("tst_scan_en falls", 1'b0);
        tst_scan_en = 1'b0;
        stop_clocks(!apb_mode_late);
        @(negedge clk_scan);
        if (apb_mode_late) begin
            // Failing input: clk_apb runs on, and tst_mode falls 13 ns after clk_scan falls, while
            // clk_apb is high
            #13.0;
            $display("%0.3f ns: tst_mode falls while clk_apb is high (+apb_mode_late)", $realtime);
        end else begin
            #1.0;
            require_quiet("tst_mode falls", 1'b1);
            require_stopped("tst_mode falls");
        end
        change_tst_mode(1'b0);
        start_clocks();
        #(3.0 * PERIOD_LINK);
        begin_segment(FUNC);
    endtask

    // A round trip from functional mode to shift and back, by the rules
    task automatic mode_round_trip();
        @(negedge clk_scan);
        end_segment("func");
        enter_shift();
        #(2 * PERIOD_SCAN);
        leave_shift_to_func();
        #(4 * PERIOD_SCAN);
    endtask

    // Failing input +mode_running=N: the round trip with the functional clocks running, tst_mode
    // rising and falling phase/N of a period after a clk_core port edge, within the 10 ns after
    // clk_scan falls in which clk_scan and clk_apb are low
    real last_core_rise = 0.0;
    always @(posedge clk_core) last_core_rise = $realtime;

    task automatic wait_core_phase(input int phase, input int phases, input real earliest);
        real target;
        target = last_core_rise + PERIOD_CORE * phase / phases;
        while (target < earliest) target = target + PERIOD_CORE;
        #(target - $realtime);
    endtask

    task automatic mode_round_trip_running(input int phase, input int phases);
        real fall;
        real rise_time;
        @(negedge clk_scan);
        end_segment("func");
        fall = $realtime;
        wait_core_phase(phase, phases, fall + 0.5);
        require_quiet("tst_mode rises", 1'b1);
        mode = CHANGE;
        change_tst_mode(1'b1);
        rise_time = $realtime;
        #(fall + 12.0 - $realtime);
        require_quiet("tst_scan_en rises", 1'b0);
        tst_scan_en = 1'b1;
        @(posedge clk_scan);
        begin_segment(SHIFT);
        #(2 * PERIOD_SCAN);
        @(negedge clk_scan);
        end_segment("shift");
        fall = $realtime;
        #1.0;
        require_quiet("tst_scan_en falls", 1'b0);
        tst_scan_en = 1'b0;
        wait_core_phase(phase, phases, fall + 1.5);
        require_quiet("tst_mode falls", 1'b1);
        change_tst_mode(1'b0);
        $display("MODE phase %0d/%0d of clk_core, clocks running: tst_mode rises at %0.3f ns, falls at %0.3f ns",
                 phase, phases, rise_time, $realtime);
        #(3.0 * PERIOD_LINK);
        begin_segment(FUNC);
        #(4 * PERIOD_SCAN);
    endtask

    // One capture request at a phase of its functional clock's port edge
    task automatic request(input int domain, input int phase);
        real period;
        real start;
        int p;
        period = period_of[domain];
        if (domain == CORE) @(posedge clk_core); else @(posedge clk_link);
        #(period * phase / PHASES);
        start = $realtime;
        for (p = 0; p < POINTS; p = p + 1) begin
            window_rises[p] = 0;
            window_falls[p] = 0;
        end
        window_open[domain] = 1'b1;
        if (domain == CORE) tst_cap_core = 1'b1; else tst_cap_link = 1'b1;
        #(period * REQUEST_HIGH);
        if (domain == CORE) tst_cap_core = 1'b0; else tst_cap_link = 1'b0;
        #(period * (WINDOW_PERIODS - REQUEST_HIGH) + WINDOW_TREE);
        window_open[domain] = 1'b0;
        requests[domain] = requests[domain] + 1;
        // Exactly two whole pulses at each point of the domain, none at the other
        for (p = 0; p < POINTS; p = p + 1) begin
            if (point_domain(p) == domain) begin
                if (window_rises[p] != 2 || window_falls[p] != 2) begin
                    error($sformatf("%s: request %0d at phase %0d/%0d gave %0d rising and %0d falling edges, expected 2 and 2",
                                    point_name(p), requests[domain], phase, PHASES, window_rises[p], window_falls[p]));
                end
            end
        end
        bursts_checked[domain] = bursts_checked[domain] + 1;
        $display("%0.3f ns: %s request %0d at phase %0d/%0d (%0.3f ns after the port edge)",
                 start, domain_name(domain), requests[domain], phase, PHASES, period * phase / PHASES);
        #(period * (REQUEST_SPACING - WINDOW_PERIODS) - WINDOW_TREE);
    endtask

    // Sequence
    int p;
    int k;
    initial begin
        period_of[CORE] = PERIOD_CORE;
        period_of[LINK] = PERIOD_LINK;
        period_of[APB] = PERIOD_APB;
        for (k = 0; k < 3; k = k + 1) half_limit[k] = period_of[k] / 2.0 - 0.03 * period_of[k];
        for (p = 0; p < POINTS; p = p + 1) begin
            min_high[p] = 1.0e9;
            min_low[p] = 1.0e9;
            burst_min_high[p] = 1.0e9;
            burst_min_low[p] = 1.0e9;
            burst_pulses[p] = 0;
            rises[p] = 0;
            stray_edges[p] = 0;
            short_pulses[p] = 0;
        end
        // SDF by the bench itself, for simulators without an annotation option
        if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
        bad_scan_en = $test$plusargs("bad_scan_en");
        apb_mode_late = $test$plusargs("apb_mode_late");
        if (!$value$plusargs("mode_running=%d", running_phases)) running_phases = 0;

        // Reset with the clocks running; functional mode
        #200.0;
        rst_n = 1'b1;
        #200.0;
        begin_segment(FUNC);
        #(FUNC_CORE_PERIODS * PERIOD_CORE);

        // Shift, a core and a link capture, shift, functional
        @(negedge clk_scan);
        end_segment("func");
        enter_shift();
        #(SHIFT_PERIODS * PERIOD_SCAN);
        leave_shift_to_capture();
        request(CORE, 0);
        request(LINK, 0);
        leave_capture_to_shift();
        #(SHIFT_PERIODS * PERIOD_SCAN);
        leave_shift_to_func();
        #(FUNC_CORE_PERIODS * PERIOD_CORE);

        // Requests at each phase of each functional clock
        @(negedge clk_scan);
        end_segment("func");
        enter_shift();
        #(2 * PERIOD_SCAN);
        leave_shift_to_capture();
        for (k = 0; k < PHASES; k = k + 1) request(CORE, k);
        for (k = 0; k < PHASES; k = k + 1) request(LINK, k);
        leave_capture_to_shift();
        #(SHIFT_PERIODS * PERIOD_SCAN);
        leave_shift_to_func();
        #(FUNC_CORE_PERIODS * PERIOD_CORE);

        // Round trips to shift, or the failing input's changes with the clocks running
        if (running_phases > 0) begin
            $display("%0.3f ns: tst_mode changes at %0d phases of clk_core with the functional clocks running (+mode_running)",
                     $realtime, running_phases);
            for (k = 0; k < running_phases; k = k + 1) mode_round_trip_running(k, running_phases);
        end else begin
            for (k = 0; k < PHASES; k = k + 1) mode_round_trip();
        end
        #(FUNC_CORE_PERIODS * PERIOD_CORE);
        @(negedge clk_scan);
        end_segment("func");

        // Summary
        for (p = 0; p < POINTS; p = p + 1) begin
            // Burst figures only where bursts were seen (the APB selector has none)
            if (burst_pulses[p] == 0) begin
                burst_min_high[p] = 0.0;
                burst_min_low[p] = 0.0;
            end
            $display("POINT %s %s rises %0d min_high %0.3f min_low %0.3f burst_pulses %0d burst_min_high %0.3f burst_min_low %0.3f limit %0.3f cell_high %0.3f cell_low %0.3f",
                     point_name(p), domain_name(point_domain(p)), rises[p], min_high[p], min_low[p],
                     burst_pulses[p], burst_min_high[p], burst_min_low[p], half_limit[point_domain(p)],
                     point_min_high(p), point_min_low(p));
        end
        $display("REQUESTS clk_core %0d clk_link %0d", requests[CORE], requests[LINK]);
        $display("CLOCK_STOPS %0d", clock_stops);
        if (errors == 0) begin
            $display("TIMED PASS");
        end else begin
            $display("TIMED FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
