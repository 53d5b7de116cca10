// Unit bench of the inbound path of sundog_ebc, driven at its ports only: the flush of u_qin while
// the block is not running (the specification, section 6.1; the interface specification, section
// 5.2) and the window class of events that wait behind an early head (the specification, sections
// 6.2 and 6.5).
//
// Kernel: every word has coefficient 0x4000 and slope 0 (the specification, section 3). A taken edge
// of step s adds r = (16384 * s + 64) >>> 7 to each of its 32 samples n0 to n0 + 31 and its step to
// the level from sample n0; a frame shows y = sat16(level + ((sum + 128) >>> 8)). A late edge adds
// only its step to the level, from sample d + 1.
//
// Frame position: the first frame of a run is the frame of sample 0 and comes in cycle f = 8 of
// period 1 (the interface specification, section 3.3). From it the bench knows the period k and the
// cycle f of every core cycle, and d_c (the specification, section 5). Every lnk_i handshake lies
// more than 3 core cycles away from the drain cycle of its channel's group, so d_c holds from the
// handshake until the event stands in u_qin's head register, 6 to 7 core edges later (section 6.1).
// Each handshake prints k, f and d.
//
// Expected class of an event (section 6.2): from its distance at its handshake, n0 - d (-31 to 32),
// less the samples it has waited, d at its pop less d at its handshake. The bench bounds the pop
// cycle from the pop of the early head in front of it, whose cycle section 6.2 fixes; a class that
// the bound leaves open fails the run.
//
// Frame check: every channel of every frame of a run against the model: the level at the start, the
// taken edges (step from n0, residual over n0 to n0 + 31) and the late edges of the channel in queue
// order, each step from one sample inside its window. The value must match the model exactly for
// some number of late steps in, and that number never falls.
//
// Cases, each from ENABLE 0 with all 16 LEVEL registers and EDGE_COUNT and LATE_COUNT written 0:
//   1 flush over a short disable: A on channel 1 (step 1000, n0 = d + 32) holds the head, N events
//     on channel 1 behind it (steps 1 to N, n0 within two samples of A's), lnk_i_ready low; 40 core
//     cycles later CTRL = 0 and CTRL = 1 with 0, 10 or 40 idle clk_apb cycles between the two
//     writes; the clear and 70 samples. Expected: EDGE_COUNT 0, LATE_COUNT 0, LEVEL[1] 0, channel 1
//     0 in every frame of the new run.
//   2 a late event behind an early head: A on channel 2 (step 10, n0 = d + 32), in the next clk_link
//     cycle B on channel 9 (step 1000, n0 = d - 4, d - 19 or d). Expected: A taken 30 samples after
//     its handshake, B late once A leaves the head, LEVEL[9] 1000 within 31 samples of B's
//     handshake, EDGE_COUNT 2, LATE_COUNT 1, channel 9 exactly 1000 from the first frame that shows
//     it and 0 before.
//   3 late events behind a backlog: A on channel 5 (n0 = d + 32) and N events on channels 5 and 6
//     behind it, the last late by 29 samples at its handshake (n0 = d - 28). Expected: each event
//     the class of its distance less its wait, LATE_COUNT the count of late ones, no residual of a
//     late event in any frame (its time 64 samples on included).
//
// Inputs change at the falling edge of their port clock. lnk_i_ready is sampled at the falling edge
// of clk_link before the edge that takes a word, apb_pready at the rising edge of clk_apb, and
// smp_o_valid and smp_o_data at the falling edge of clk_core.
// Each case ends with a line "RESULT case ...: PASS" or "RESULT case ...: FAIL (N errors)".
// The last line is "inbound_tb(LANES=L): PASS" or "inbound_tb(LANES=L): N errors, FAIL".
`timescale 1ns / 1ps

module inbound_tb #(
    parameter int LANES = 2
);

    // Threshold and window of the specification, sections 6.2 and 6.6
    localparam int G = (32 + LANES - 1) / LANES;
    localparam int N = 840 / G - 16;
    localparam int W = 2;

    // Register map, interface specification, section 5.1
    localparam logic [12:0] A_CTRL = 13'h000;
    localparam logic [12:0] A_STATUS = 13'h004;
    localparam logic [12:0] A_INFO = 13'h008;
    localparam logic [12:0] A_EDGE_COUNT = 13'h010;
    localparam logic [12:0] A_LATE_COUNT = 13'h014;
    localparam logic [12:0] A_LEVEL = 13'h080;
    localparam logic [12:0] A_KERNEL = 13'h1000;

    // {coef[15:0], slope[15:0]}
    localparam logic [31:0] KERNEL_WORD = 32'h4000_0000;

    localparam real PERIOD_CORE = 6.998;
    localparam real PERIOD_LINK = 8.0;
    localparam real PERIOD_APB = 20.0;
    localparam int APB_LIMIT = 100;
    // A handshake keeps more than this many core cycles away from its group's drain cycle
    localparam int DRAIN_MARGIN = 3;
    // clk_link cycles that a word may wait for lnk_i_ready and a clear window
    localparam int LINK_WAIT_LIMIT = 2000;
    // Frame mismatches printed a channel and run; the rest are counted in one summary error
    localparam int FRAME_REPORTS = 3;
    // A whole run takes 361 us (LANES 2) and 363 us (LANES 4) of simulated time
    localparam real WATCHDOG_NS = 2_000_000.0;

    localparam int CLASS_LATE = 0;
    localparam int CLASS_TAKEN = 1;
    localparam int CLASS_OPEN = -1;

    // Ports
    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_apb = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_n = 1'b0;

    wire [255:0] smp_o_data;
    wire smp_o_valid;
    logic [255:0] smp_i_data = '0;
    logic smp_i_valid = 1'b0;

    logic [31:0] lnk_i_data = '0;
    logic lnk_i_valid = 1'b0;
    wire lnk_i_ready;
    wire [31:0] lnk_o_data;
    wire lnk_o_valid;
    logic lnk_o_ready = 1'b1;

    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [12:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    // Functional mode throughout; clk_scan is held low
    logic tst_mode = 1'b0;
    logic tst_scan_en = 1'b0;
    logic [7:0] tst_si = 8'h00;
    logic tst_cap_core = 1'b0;
    logic tst_cap_link = 1'b0;
    wire [7:0] tst_so;

    sundog_ebc #(
        .LANES(LANES)
    ) dut (
        .smp_o_data(smp_o_data),
        .smp_o_valid(smp_o_valid),
        .smp_i_data(smp_i_data),
        .smp_i_valid(smp_i_valid),
        .lnk_i_data(lnk_i_data),
        .lnk_i_valid(lnk_i_valid),
        .lnk_i_ready(lnk_i_ready),
        .lnk_o_data(lnk_o_data),
        .lnk_o_valid(lnk_o_valid),
        .lnk_o_ready(lnk_o_ready),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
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

    // Clocks: 6.998 ns, 8.0 ns and 20 ns, with the phase offsets of the locked bench. Each starts low
    // and rises half a period after its offset. No core edge meets a clk_link edge on the 1 ps grid.
    initial begin
        forever begin
            #(PERIOD_CORE / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        #1.3;
        forever begin
            #(PERIOD_LINK / 2.0);
            clk_link = ~clk_link;
        end
    end

    initial begin
        #2.1;
        forever begin
            #(PERIOD_APB / 2.0);
            clk_apb = ~clk_apb;
        end
    end

    // Errors: every one is counted, the first 200 printed
    int errors = 0;
    int case_errors = 0;
    string case_name = "start";

    function automatic void fail(input string message);
        errors++;
        case_errors++;
        if (errors <= 200) begin
            $display("ERROR [%s] at %0.3f ns: %s", case_name, $realtime, message);
        end
    endfunction

    initial begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: no end after %0.0f ns", WATCHDOG_NS));
        $display("inbound_tb(LANES=%0d): %0d errors, FAIL", LANES, errors);
        $finish;
    end

    // Core cycles: cyc is the number of clk_core rising edges so far, so the core cycle in progress
    // (a run takes under 300,000 core cycles)
    int cyc = 0;

    always @(posedge clk_core) begin
        cyc <= cyc + 1;
    end

    // Frame monitor. frame_mode 0: no frame may come (ENABLE 0 or before the run); 1: frames of the
    // run are recorded, the first one fixes the frame origin; 2: a frame is let pass unrecorded
    // (around CTRL writes: a frame whose f = 8 falls in the cycle in which ENABLE falls, the
    // interface specification, section 5.2).
    int frame_mode = 0;
    int origin = 0;
    logic [255:0] frame_data [$];
    int frame_cycle [$];
    logic [255:0] held_data = '0;
    bit data_report = 1'b0;

    always @(negedge clk_core) begin
        if (rst_n === 1'b1) begin
            if (smp_o_valid === 1'b1) begin
                if (frame_mode == 1) begin
                    if (frame_data.size() == 0) begin
                        // frame of sample 0 in cycle 8 of period 1
                        origin = cyc - 40;
                    end else if (cyc - frame_cycle[frame_cycle.size() - 1] != 32) begin
                        fail($sformatf("frame %0d came %0d cycles after the previous one, not 32",
                                       frame_data.size(), cyc - frame_cycle[frame_cycle.size() - 1]));
                    end
                    frame_data.push_back(smp_o_data);
                    frame_cycle.push_back(cyc);
                end else if (frame_mode == 0) begin
                    fail("smp_o_valid high while the block is not running");
                end
                held_data = smp_o_data;
            end else if (smp_o_valid !== 1'b0) begin
                fail($sformatf("smp_o_valid is %b", smp_o_valid));
            end else if (smp_o_data !== held_data && !data_report) begin
                fail("smp_o_data changed in a cycle without smp_o_valid");
                data_report = 1'b1;
            end
        end
    end

    // Frame position and d_c of a core cycle c, from the frame origin of the run
    function automatic int period_of(input int c);
        int r;
        r = c - origin;
        if (r < 0) begin
            return -1;
        end
        return r / 32;
    endfunction

    function automatic int f_of(input int c);
        int r;
        r = c - origin;
        if (r < 0) begin
            return -1;
        end
        return int'(r % 32);
    endfunction

    // d_c(c), the specification, section 5, as an absolute sample: -1 (63 modulo 64) before the
    // channel's first drain
    function automatic int d_of(input int c, input int chan);
        int k;
        int f;
        int q;
        q = chan / 4;
        k = period_of(c);
        f = f_of(c);
        if (k < 0) begin
            return -1;
        end
        if (f > 8 * q + 4) begin
            return k;
        end
        return k - 1;
    endfunction

    // Core cycle of cycle f of period k
    function automatic int cycle_at(input int k, input int f);
        return origin + 32 * k + f;
    endfunction

    // True when core cycle c lies within DRAIN_MARGIN cycles of the drain cycle of chan's group
    function automatic bit near_drain(input int c, input int chan);
        int f;
        int distance;
        f = f_of(c);
        if (f < 0) begin
            return 1'b1;
        end
        distance = (f - (8 * (chan / 4) + 4) + 32) % 32;
        if (distance > 16) begin
            distance = 32 - distance;
        end
        return distance <= DRAIN_MARGIN;
    endfunction

    function automatic int sat16(input int value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return int'(value);
    endfunction

    // Residual of one tap of a taken edge, the specification, section 3: k = 0x4000, m = k * s,
    // r = (m + 64) >>> 7
    function automatic int tap_residual(input int step);
        int m;
        m = 16384 * step;
        return (m + 64) >>> 7;
    endfunction

    // Event word, the interface specification, section 2: n0 = index for frac 0, index + 1 otherwise
    function automatic logic [31:0] event_word(input int chan, input int step, input int n0, input int frac);
        logic [5:0] index;
        if (frac == 0) begin
            index = 6'(n0);
        end else begin
            index = 6'(n0 - 1);
        end
        return {4'(chan), 12'(step), index, 10'(frac)};
    endfunction

    // APB master, interface specification, section 4: setup phase, access phase until apb_pready is
    // high at a rising edge. With keep set the task returns at that edge and the next access's setup
    // phase follows at once (back to back); otherwise the bus goes idle at the next falling edge.
    real apb_access_time = 0.0;

    task automatic apb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                              input bit keep, output logic [31:0] rdata);
        int cycles;
        @(negedge clk_apb);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
        @(negedge clk_apb);
        apb_penable = 1'b1;
        // the first access-phase cycle ends at the next rising edge
        apb_access_time = $realtime + PERIOD_APB / 2.0;
        cycles = 0;
        forever begin
            @(posedge clk_apb);
            cycles++;
            if (apb_pready !== 1'b0 || cycles >= APB_LIMIT) begin
                break;
            end
        end
        rdata = apb_prdata;
        if (apb_pready !== 1'b1) begin
            fail($sformatf("APB access 0x%04h: apb_pready is %b after %0d cycles", addr, apb_pready, cycles));
        end else if (apb_pslverr !== 1'b0) begin
            fail($sformatf("APB %s 0x%04h: apb_pslverr is %b", write ? "write" : "read", addr, apb_pslverr));
        end else if (!write && $isunknown(rdata)) begin
            fail($sformatf("APB read 0x%04h: apb_prdata is %h", addr, rdata));
        end
        if (!keep) begin
            @(negedge clk_apb);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
        end
    endtask

    // n idle clk_apb cycles (apb_psel low at their rising edges)
    task automatic apb_idle(input int n);
        repeat (n) begin
            @(negedge clk_apb);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
        end
    endtask

    task automatic apb_write(input logic [12:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        apb_access(1'b1, addr, data, 1'b0, unused);
    endtask

    task automatic apb_read(input logic [12:0] addr, output logic [31:0] data);
        apb_access(1'b0, addr, 32'h0, 1'b0, data);
    endtask

    // A register read compared with a signed value; LEVEL reads sign-extended (interface section 5.1)
    task automatic expect_register(input logic [12:0] addr, input string name, input int expected,
                                   input string why);
        logic [31:0] data;
        apb_read(addr, data);
        if ($signed(data) != expected) begin
            fail($sformatf("%s reads %0d (0x%08h), expected %0d%s", name, $signed(data), data, expected, why));
        end else begin
            $display("  %s reads %0d", name, $signed(data));
        end
    endtask

    // Handshakes of the case
    int hs_count = 0;
    logic [31:0] hs_word [$];
    int hs_chan [$];
    int hs_step [$];
    int hs_cycle [$];
    int hs_d [$];
    int hs_n0 [$];

    // Expected model of the run. Taken edges: step from n0, residual over n0 to n0 + 31. Late edges in
    // queue order: step from one sample of lt_lo to lt_hi.
    int level0 [16];
    int tk_chan [$];
    int tk_step [$];
    int tk_n0 [$];
    int lt_chan [$];
    int lt_step [$];
    int lt_lo [$];
    int lt_hi [$];
    int lt_event [$];

    function automatic void clear_model();
        tk_chan.delete();
        tk_step.delete();
        tk_n0.delete();
        lt_chan.delete();
        lt_step.delete();
        lt_lo.delete();
        lt_hi.delete();
        lt_event.delete();
    endfunction

    // Inbound link, interface specification, section 3.1. The word is offered at a falling edge of
    // clk_link at which lnk_i_ready is high, so the next rising edge takes it, and only when that edge
    // lies more than DRAIN_MARGIN core cycles from the drain cycle of the channel's group (the edge
    // comes 4 ns later, within one core edge). n0 is absolute (n0_absolute set) or d + n0_value, with
    // d = d_c at the handshake. With pair_chan 0 to 15 the edge must also suit a word on pair_chan in
    // the clk_link cycle after it (up to three core cycles later). With at_once set the word must go
    // at the first falling edge.
    task automatic send_event(input int chan, input int step, input bit n0_absolute, input int n0_value,
                              input int frac, input int pair_chan, input bit at_once);
        int waited;
        bit clear;
        int c;
        int d;
        int n0;
        logic [31:0] word;
        waited = 0;
        forever begin
            @(negedge clk_link);
            clear = (lnk_i_ready === 1'b1) && !near_drain(cyc, chan) && !near_drain(cyc + 1, chan);
            if (pair_chan >= 0) begin
                for (int i = 1; i <= 3; i++) begin
                    if (near_drain(cyc + i, pair_chan)) begin
                        clear = 1'b0;
                    end
                end
            end
            if (clear) begin
                break;
            end
            lnk_i_valid = 1'b0;
            if (at_once && waited == 0) begin
                fail($sformatf("event %0d (channel %0d) not sent in the clk_link cycle after the previous one (lnk_i_ready %b, f %0d)",
                               hs_count, chan, lnk_i_ready, f_of(cyc)));
            end
            waited++;
            if (waited > LINK_WAIT_LIMIT) begin
                fail($sformatf("event %0d (channel %0d) not offered in %0d clk_link cycles: lnk_i_ready %b",
                               hs_count, chan, LINK_WAIT_LIMIT, lnk_i_ready));
                return;
            end
        end
        d = d_of(cyc, chan);
        n0 = n0_absolute ? n0_value : d + n0_value;
        word = event_word(chan, step, n0, frac);
        lnk_i_valid = 1'b1;
        lnk_i_data = word;
        @(posedge clk_link);
        c = cyc;
        if (d_of(c, chan) != d) begin
            fail($sformatf("handshake %0d: d moved from %0d to %0d before the edge", hs_count, d, d_of(c, chan)));
        end
        hs_word.push_back(word);
        hs_chan.push_back(chan);
        hs_step.push_back(step);
        hs_cycle.push_back(c);
        hs_d.push_back(d);
        hs_n0.push_back(n0);
        $display("  handshake %0d: word %08h channel %0d step %0d n0 %0d: core cycle %0d, k %0d f %0d d %0d, (n0 - d) mod 64 = %0d",
                 hs_count, word, chan, step, n0 % 64 < 0 ? n0 % 64 + 64 : n0 % 64, c, period_of(c), f_of(c),
                 d % 64 < 0 ? d % 64 + 64 : d % 64, ((n0 - d) % 64 + 64) % 64);
        hs_count++;
        // valid falls 1 ns after the edge unless the next word is offered at the falling edge
        #1.0;
        lnk_i_valid = 1'b0;
    endtask

    // Waits until the frame of sample s of the run has come
    task automatic wait_sample(input int s);
        int start;
        start = cyc;
        while (frame_data.size() <= s) begin
            @(posedge clk_core);
            if (cyc - start > 32 * (s + 16) + 400) begin
                fail($sformatf("no frame of sample %0d after %0d core cycles (%0d frames)", s, cyc - start,
                               frame_data.size()));
                return;
            end
        end
    endtask

    // Class of section 6.2 for an event whose pop lies in cycles pop_lo to pop_hi: its distance at
    // the handshake, n0 - d_hs, less the samples it has waited, d at the issue cycle (pop + 1) less
    // d_hs. d_lo and d_hi give d at the issue cycle for the earliest and the latest pop.
    function automatic int expected_class(input int d_hs, input int n0, input int chan,
                                          input int pop_lo, input int pop_hi,
                                          output int d_lo, output int d_hi);
        int distance;
        d_lo = d_of(pop_lo + 1, chan);
        d_hi = d_of(pop_hi + 1, chan);
        distance = n0 - d_hs;
        if (distance <= 0 || distance > 32) begin
            return CLASS_LATE;
        end
        // n0 - d at the pop is the distance less the wait
        if (n0 - d_lo <= 0) begin
            return CLASS_LATE;
        end
        if (n0 - d_hi >= 1 && n0 - d_lo <= W) begin
            return CLASS_TAKEN;
        end
        return CLASS_OPEN;
    endfunction

    function automatic string class_name(input int klass);
        case (klass)
            CLASS_LATE: return "late";
            CLASS_TAKEN: return "taken";
            default: return "open";
        endcase
    endfunction

    // Puts handshake e into the model with the class its pop window gives; returns the class
    function automatic int model_event(input int e, input int pop_lo, input int pop_hi);
        int d_lo;
        int d_hi;
        int klass;
        klass = expected_class(hs_d[e], hs_n0[e], hs_chan[e], pop_lo, pop_hi, d_lo, d_hi);
        if (klass == CLASS_TAKEN) begin
            tk_chan.push_back(hs_chan[e]);
            tk_step.push_back(hs_step[e]);
            tk_n0.push_back(hs_n0[e]);
        end else if (klass == CLASS_LATE) begin
            lt_chan.push_back(hs_chan[e]);
            lt_step.push_back(hs_step[e]);
            lt_lo.push_back(d_lo + 1);
            lt_hi.push_back(d_hi + 1);
            lt_event.push_back(e);
        end else begin
            fail($sformatf("event %0d: distance %0d at the handshake and a pop in cycles %0d to %0d (d %0d to %0d) leave its class open",
                           e, hs_n0[e] - hs_d[e], pop_lo, pop_hi, d_lo, d_hi));
        end
        return klass;
    endfunction

    // Expected frame value of channel c at sample s with late_sum of its late steps in
    function automatic int expected_value(input int c, input int s, input int late_sum);
        int level;
        int sum;
        level = level0[c] + late_sum;
        sum = 0;
        for (int i = 0; i < tk_chan.size(); i++) begin
            if (tk_chan[i] == c && tk_n0[i] <= s) begin
                level += tk_step[i];
                if (s <= tk_n0[i] + 31) begin
                    sum += tap_residual(tk_step[i]);
                end
            end
        end
        return sat16(level + ((sum + 128) >>> 8));
    endfunction

    // Final level of channel c in the model
    function automatic int final_level(input int c);
        int level;
        level = level0[c];
        for (int i = 0; i < tk_chan.size(); i++) begin
            if (tk_chan[i] == c) begin
                level += tk_step[i];
            end
        end
        for (int i = 0; i < lt_chan.size(); i++) begin
            if (lt_chan[i] == c) begin
                level += lt_step[i];
            end
        end
        return level;
    endfunction

    // Every channel of frames 0 to last of the run against the model
    task automatic check_frames(input string run, input int last);
        int checked;
        int run_errors;
        int limit;
        checked = 0;
        run_errors = case_errors;
        limit = last;
        if (frame_data.size() < last + 1) begin
            fail($sformatf("%s: %0d frames, the check needs %0d", run, frame_data.size(), last + 1));
            limit = frame_data.size() - 1;
        end
        for (int c = 0; c < 16; c++) begin
            int late_index [$];
            int applied;
            int late_sum;
            bit overdue;
            int shown;
            int differ;
            int first_differ;
            int last_differ;
            int misplaced;
            applied = 0;
            late_sum = 0;
            overdue = 1'b0;
            shown = 0;
            differ = 0;
            first_differ = -1;
            last_differ = -1;
            misplaced = 0;
            for (int i = 0; i < lt_chan.size(); i++) begin
                if (lt_chan[i] == c) begin
                    late_index.push_back(i);
                end
            end
            for (int s = 0; s <= limit; s++) begin
                int y;
                int found;
                int sum_j;
                y = int'($signed(frame_data[s][16 * c +: 16]));
                found = -1;
                sum_j = late_sum;
                for (int j = applied; j <= late_index.size(); j++) begin
                    if (expected_value(c, s, sum_j) == y) begin
                        found = j;
                        break;
                    end
                    if (j < late_index.size()) begin
                        sum_j += lt_step[late_index[j]];
                    end
                end
                if (found < 0) begin
                    // the first FRAME_REPORTS of a channel are printed, the rest counted
                    differ++;
                    if (first_differ < 0) begin
                        first_differ = s;
                    end
                    last_differ = s;
                    if (differ > FRAME_REPORTS) begin
                        // counted in the channel's summary below
                    end else if (applied < late_index.size()) begin
                        fail($sformatf("%s: channel %0d, frame of sample %0d (period %0d, f 8): %0d, expected %0d with %0d of %0d late steps in, or more late steps",
                                       run, c, s, s + 1, y, expected_value(c, s, late_sum), applied, late_index.size()));
                    end else begin
                        fail($sformatf("%s: channel %0d, frame of sample %0d (period %0d, f 8): %0d, expected %0d",
                                       run, c, s, s + 1, y, expected_value(c, s, late_sum)));
                    end
                end else begin
                    for (int m = applied; m < found; m++) begin
                        int e;
                        e = late_index[m];
                        if (s < lt_lo[e] || s > lt_hi[e]) begin
                            misplaced++;
                        end
                        if ((s < lt_lo[e] || s > lt_hi[e]) && misplaced <= FRAME_REPORTS) begin
                            fail($sformatf("%s: channel %0d: step %0d of late event %0d shows from sample %0d, outside samples %0d to %0d",
                                           run, c, lt_step[e], lt_event[e], s, lt_lo[e], lt_hi[e]));
                        end
                        late_sum += lt_step[e];
                        if (shown < 3 || m == late_index.size() - 1) begin
                            $display("  %s: channel %0d: step %0d of late event %0d from sample %0d (window %0d to %0d)",
                                     run, c, lt_step[e], lt_event[e], s, lt_lo[e], lt_hi[e]);
                        end
                        shown++;
                    end
                    applied = found;
                end
                if (applied < late_index.size() && s >= lt_hi[late_index[applied]] && !overdue) begin
                    fail($sformatf("%s: channel %0d: step %0d of late event %0d not in the frame of sample %0d, the end of its window",
                                   run, c, lt_step[late_index[applied]], lt_event[late_index[applied]], s));
                    overdue = 1'b1;
                end
                checked++;
            end
            if (differ > FRAME_REPORTS) begin
                fail($sformatf("%s: channel %0d: %0d of %0d frames differ from the model, samples %0d to %0d",
                               run, c, differ, limit + 1, first_differ, last_differ));
            end
            if (misplaced > FRAME_REPORTS) begin
                fail($sformatf("%s: channel %0d: %0d late steps outside their windows", run, c, misplaced));
            end
        end
        $display("CHECK %s: %0d channel samples of frames 0 to %0d against the model, %0d errors", run, checked,
                 limit, case_errors - run_errors);
    endtask

    // EDGE_COUNT, LATE_COUNT and all 16 levels at the end of a run
    task automatic check_registers(input int edges, input int lates, input string why);
        expect_register(A_EDGE_COUNT, "EDGE_COUNT", edges, why);
        expect_register(A_LATE_COUNT, "LATE_COUNT", lates, why);
        for (int c = 0; c < 16; c++) begin
            expect_register(A_LEVEL + 13'(4 * c), $sformatf("LEVEL[%0d]", c), final_level(c), why);
        end
    endtask

    // A case starts with ENABLE 0, every LEVEL 0 and the counters cleared, then ENABLE 1; it returns
    // once the frame of sample 0 has fixed the frame origin
    task automatic begin_case(input string name);
        case_name = name;
        case_errors = 0;
        $display("CASE %s", name);
        frame_mode = 2;
        apb_write(A_CTRL, 32'h0);
        frame_mode = 0;
        for (int c = 0; c < 16; c++) begin
            apb_write(A_LEVEL + 13'(4 * c), 32'h0);
            level0[c] = 0;
        end
        apb_write(A_EDGE_COUNT, 32'h0);
        apb_write(A_LATE_COUNT, 32'h0);
        hs_count = 0;
        hs_word.delete();
        hs_chan.delete();
        hs_step.delete();
        hs_cycle.delete();
        hs_d.delete();
        hs_n0.delete();
        start_run();
    endtask

    // ENABLE written 1, frames recorded from the first one (sample 0)
    task automatic start_run();
        clear_model();
        frame_data.delete();
        frame_cycle.delete();
        frame_mode = 1;
        apb_write(A_CTRL, 32'h1);
        wait_sample(0);
    endtask

    task automatic end_case();
        if (case_errors == 0) begin
            $display("RESULT %s: PASS", case_name);
        end else begin
            $display("RESULT %s: FAIL (%0d errors)", case_name, case_errors);
        end
    endtask

    // Case 1: flush of u_qin over a short disable, idle clk_apb cycles between CTRL = 0 and CTRL = 1
    task automatic case_flush(input int idle);
        int n0_a;
        int last_cycle;
        real t_disable;
        real t_enable;
        bit ready_seen;
        begin_case($sformatf("1 flush, %0d idle clk_apb cycles between CTRL = 0 and CTRL = 1", idle));
        wait_sample(1);
        // A holds the head; N events behind it fill the queue
        send_event(1, 1000, 1'b0, 32, 0, -1, 1'b0);
        n0_a = hs_n0[0];
        for (int i = 1; i <= N; i++) begin
            send_event(1, i, 1'b1, n0_a - (i % 3), 0, -1, 1'b0);
        end
        if (hs_count != N + 1) begin
            fail($sformatf("%0d events taken on lnk_i, expected N + 1 = %0d", hs_count, N + 1));
        end
        // N events behind the head: lnk_i_ready stays low (interface section 3.1)
        last_cycle = hs_cycle[hs_cycle.size() - 1];
        ready_seen = 1'b0;
        while (cyc < last_cycle + 40) begin
            @(negedge clk_link);
            if (cyc > last_cycle + 3 && lnk_i_ready !== 1'b0 && !ready_seen) begin
                fail($sformatf("lnk_i_ready %b %0d core cycles after the last handshake, with N + 1 = %0d events queued",
                               lnk_i_ready, cyc - last_cycle, N + 1));
                ready_seen = 1'b1;
            end
        end
        $display("  %0d events queued, lnk_i_ready low; CTRL = 0 at core cycle %0d (k %0d f %0d)", hs_count, cyc,
                 period_of(cyc), f_of(cyc));
        // Old run: nothing popped, A early, so the frames show the levels only
        frame_mode = 2;
        begin
            logic [31:0] unused;
            apb_access(1'b1, A_CTRL, 32'h0, 1'b1, unused);
            t_disable = apb_access_time;
            apb_idle(idle);
            apb_access(1'b1, A_CTRL, 32'h1, 1'b0, unused);
            t_enable = apb_access_time;
        end
        $display("  first access-phase cycles of CTRL = 0 and CTRL = 1 end %0.1f ns apart: ENABLE 0 for about %0.1f core cycles",
                 t_enable - t_disable, (t_enable - t_disable) / PERIOD_CORE);
        check_frames("run before the disable", frame_data.size() - 1);
        // New run: the frames of the run that ENABLE 1 started; no event of the old run may show
        clear_model();
        frame_data.delete();
        frame_cycle.delete();
        frame_mode = 1;
        wait_sample(0);
        wait_sample(2);
        if (lnk_i_ready !== 1'b1) begin
            fail($sformatf("lnk_i_ready %b in period 3 of the new run", lnk_i_ready));
        end
        wait_sample(69);
        check_registers(0, 0, " (events accepted before ENABLE fell are dropped and not counted, section 6.1)");
        check_frames("new run", 69);
        end_case();
    endtask

    // Case 2: A early at the head, B on channel 9 late by late_by samples at its handshake in the next
    // clk_link cycle
    task automatic case_late_behind(input int late_by);
        int n0_a;
        int d_b;
        int a_pop;
        int klass;
        string unit;
        string n0_text;
        if (late_by == 1) begin
            unit = "sample";
            n0_text = "n0 = d";
        end else begin
            unit = "samples";
            n0_text = $sformatf("n0 = d - %0d", late_by - 1);
        end
        begin_case($sformatf("2 late behind an early head, B late by %0d %s (%s)", late_by, unit, n0_text));
        wait_sample(1);
        send_event(2, 10, 1'b0, 32, 0, 9, 1'b0);
        send_event(9, 1000, 1'b0, -(late_by - 1), 0, -1, 1'b1);
        n0_a = hs_n0[0];
        d_b = hs_d[1];
        // A is taken in the first issue cycle with d = n0 - 2: the pop in the drain cycle of group 0
        // in period n0 - 2 (no pop before a drain cycle, section 6.3)
        a_pop = cycle_at(n0_a - 2, 4);
        tk_chan.push_back(2);
        tk_step.push_back(10);
        tk_n0.push_back(n0_a);
        $display("  A taken: pop at core cycle %0d (k %0d f 4), %0d samples after its handshake", a_pop, n0_a - 2,
                 n0_a - 2 - hs_d[0]);
        // B stands at the head in the cycle after A's pop and pops there or in the next cycle
        klass = model_event(1, a_pop + 1, a_pop + 2);
        if (klass != CLASS_LATE) begin
            fail($sformatf("bench: B's expected class is %s, not late", class_name(klass)));
        end else begin
            $display("  B late: step from sample %0d to %0d", lt_lo[0], lt_hi[0]);
            if (lt_hi[0] > d_b + 31) begin
                fail($sformatf("bench: B's step window ends at sample %0d, beyond d + 31 = %0d", lt_hi[0], d_b + 31));
            end
        end
        // Within 31 samples of B's handshake
        wait_sample(d_b + 31);
        $display("  frame of sample %0d (d + 31 of B's handshake) seen", d_b + 31);
        expect_register(A_LEVEL + 13'(4 * 9), "LEVEL[9]", 1000, " within 31 samples of B's handshake (section 6.2, late)");
        expect_register(A_LATE_COUNT, "LATE_COUNT", 1, " within 31 samples of B's handshake");
        expect_register(A_EDGE_COUNT, "EDGE_COUNT", 2, " within 31 samples of B's handshake");
        wait_sample(n0_a + 40);
        check_registers(2, 1, "");
        check_frames("run", n0_a + 40);
        end_case();
    endtask

    // Case 3: an early head on channel 5 and N events behind it on channels 5 and 6
    task automatic case_backlog();
        // n0 - d at the handshake of events 4 to N - 1, in turn: early ones that turn late while they
        // wait, and late ones
        int offsets [8] = '{20, 0, 3, -4, 10, -9, 1, -19};
        int n0_a;
        int a_pop;
        int pop_end;
        int klass;
        int lates;
        int takens;
        begin_case("3 late events behind a backlog");
        wait_sample(1);
        send_event(5, 100, 1'b0, 32, 0, -1, 1'b0);
        n0_a = hs_n0[0];
        for (int i = 1; i <= N; i++) begin
            int chan;
            int frac;
            chan = (i % 2 == 1) ? 6 : 5;
            frac = (i * 97) % 1024;
            if (i <= 3) begin
                // taken with A: same n0
                send_event(chan, 10 + i, 1'b1, n0_a, frac, -1, 1'b0);
            end else if (i == N) begin
                // late by 29 samples
                send_event(chan, 10 + i, 1'b0, -28, frac, -1, 1'b0);
            end else begin
                send_event(chan, 10 + i, 1'b0, offsets[(i - 4) % 8], frac, -1, 1'b0);
            end
        end
        if (hs_count != N + 1) begin
            fail($sformatf("%0d events taken on lnk_i, expected N + 1 = %0d", hs_count, N + 1));
        end
        // A pops in the drain cycle of group 1 of period n0 - 2; events 1 to 3 fill the other three
        // slots in the cycles after it; the rest pop late, one a cycle but not before a drain cycle, so
        // the last one within (N + 1) * 32 / 28 cycles and two more of A's pop
        a_pop = cycle_at(n0_a - 2, 12);
        pop_end = a_pop + ((N + 1) * 32 + 27) / 28 + 2;
        tk_chan.push_back(5);
        tk_step.push_back(100);
        tk_n0.push_back(n0_a);
        lates = 0;
        takens = 1;
        $display("  A taken: pop at core cycle %0d (k %0d f 12), %0d samples after its handshake; the rest pop by core cycle %0d (k %0d f %0d)",
                 a_pop, n0_a - 2, n0_a - 2 - hs_d[0], pop_end, period_of(pop_end), f_of(pop_end));
        for (int e = 1; e <= N; e++) begin
            if (e <= 3) begin
                klass = model_event(e, a_pop + e, a_pop + e + 1);
            end else begin
                klass = model_event(e, a_pop + 4, pop_end);
            end
            if (klass == CLASS_LATE) begin
                lates++;
            end else if (klass == CLASS_TAKEN) begin
                takens++;
            end
            $display("  event %0d: channel %0d, n0 - d %0d at the handshake, expected %s", e, hs_chan[e],
                     hs_n0[e] - hs_d[e], class_name(klass));
        end
        $display("  expected: %0d taken, %0d late", takens, lates);
        // 64 samples beyond the last event's time, and A's residual
        wait_sample(n0_a + 70);
        check_registers(N + 1, lates, " (class from the distance at the handshake less the wait, section 6.2)");
        check_frames("run", n0_a + 70);
        end_case();
    endtask

    // Reset, clear, INFO and the kernel
    task automatic start_block();
        logic [31:0] data;
        int polls;
        rst_n = 1'b0;
        #(200);
        @(negedge clk_apb);
        rst_n = 1'b1;
        repeat (4) @(posedge clk_apb);
        polls = 0;
        do begin
            apb_read(A_STATUS, data);
            polls++;
        end while (data[0] !== 1'b0 && polls < 50);
        if (data[0] !== 1'b0) begin
            fail($sformatf("STATUS 0x%08h after %0d reads: the clear after reset does not end", data, polls));
        end
        apb_read(A_INFO, data);
        if (data[3:0] !== 4'(LANES) || data[15:8] !== 8'(N) || data[23:16] !== 8'(W)) begin
            fail($sformatf("INFO 0x%08h: LANES %0d N %0d W %0d, expected %0d %0d %0d", data, data[3:0], data[15:8],
                           data[23:16], LANES, N, W));
        end
        $display("INFO 0x%08h: LANES %0d, N %0d, W %0d; G %0d", data, data[3:0], data[15:8], data[23:16], G);
        // KERNEL[b][w], 1024 words, with ENABLE 0
        for (int b = 0; b < 4; b++) begin
            for (int w = 0; w < 256; w++) begin
                logic [31:0] unused;
                apb_access(1'b1, A_KERNEL + 13'(b * 13'h400 + 4 * w), KERNEL_WORD, 1'b1, unused);
            end
        end
        apb_idle(1);
        for (int b = 0; b < 4; b++) begin
            for (int w = 0; w < 256; w += 85) begin
                apb_read(A_KERNEL + 13'(b * 13'h400 + 4 * w), data);
                if (data !== KERNEL_WORD) begin
                    fail($sformatf("KERNEL[%0d][%0d] reads 0x%08h, expected 0x%08h", b, w, data, KERNEL_WORD));
                end
            end
        end
        $display("kernel loaded: 1024 words 0x%08h (coefficient 0x4000, slope 0), 16 read back", KERNEL_WORD);
    endtask

    initial begin
        int case_count;
        int case_failed;
        $display("inbound_tb: LANES %0d, G %0d, N %0d", LANES, G, N);
        start_block();
        case_count = 0;
        case_failed = 0;
        // Each case counts its own errors; errors before the first case stand in the total
        case_flush(0);
        case_failed += case_errors != 0;
        case_flush(10);
        case_failed += case_errors != 0;
        case_flush(40);
        case_failed += case_errors != 0;
        case_late_behind(5);
        case_failed += case_errors != 0;
        case_late_behind(20);
        case_failed += case_errors != 0;
        case_late_behind(1);
        case_failed += case_errors != 0;
        case_backlog();
        case_failed += case_errors != 0;
        case_count = 7;
        case_name = "end";
        frame_mode = 2;
        apb_write(A_CTRL, 32'h0);
        $display("inbound_tb: %0d cases, %0d failed, %0d errors", case_count, case_failed, errors);
        if (errors == 0) begin
            $display("inbound_tb(LANES=%0d): PASS", LANES);
        end else begin
            $display("inbound_tb(LANES=%0d): %0d errors, FAIL", LANES, errors);
        end
        $finish;
    end

endmodule
