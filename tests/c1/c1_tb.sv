// Change C-1 check of sundog_ebc at its ports (the specification, section 9.1): EDGE_COUNT,
// LATE_COUNT, XOUT_COUNT and XDROP_COUNT stop at 0xFFFFFFFF, and STATUS[5:2] STOPPED holds a sticky
// bit a counter that only the counter's own clearing write clears.
// One reset at the start, then seven scenarios. Each clears the four counters by writes, deposits
// 0xFFFFFFFE into one counter or two, sends events through the ports (late edges on lnk_i for EDGE
// and LATE, input frames with crossings for XOUT, crossings into a full u_qout for XDROP), reads the
// four counters and STATUS over APB after one event and after two more, and then writes the counters
// one at a time, reading all five registers after each write. The reads are compared with a
// reference of the specification, section 9.1.
// Timing at the ports, for the netlist with SDF as for the RTL: each input changes at the falling
// edge of its port clock, half a period after the rising edge, which keeps to the input delays of
// the specification, section 13 (from the mean clock arrival, under 3.0 ns: lnk_* 4.0 ns of 8.0 ns,
// smp_* 2.8 ns of 6.998 ns, apb_* 11 ns of 20 ns); each output is sampled at the rising edge of its
// port clock, before that edge's insertion delay, so it holds what the edge before launched.
// Deposit: on the RTL the counter register is forced and released between clock edges after its
// clearing write. With +define+C1_GATES (a netlist with scan flops) the tasks of c1_deposit.svh,
// which tests/c1/deposit_forces.py writes from the netlist, force each flop's SCE to 1 and SCD to
// the value's bit while the counter's own clearing write opens its clock gate for one edge; and
// the SCD pins behind lockup latches are held at 0 throughout, as every SCE is 0 in functional mode.
// The last line is C1 PASS, or C1 FAIL with the number of errors.
`timescale 1ns / 1ps

module c1_tb;

    // Register map, interface specification, section 5.1
    localparam logic [12:0] A_CTRL = 13'h000;
    localparam logic [12:0] A_STATUS = 13'h004;
    localparam logic [12:0] A_COUNTERS = 13'h010;

    localparam logic [31:0] TOP = 32'hffff_ffff;
    // Events that wait with lnk_o_ready held low: 256 behind the head register, the head register and
    // the lnk_o output register (interface specification, section 3.2)
    localparam int QOUT_HOLD = 258;
    // Crossings of one bulk burst: 17 frames with a crossing on all 16 channels
    localparam int BULK_FRAMES = 17;
    localparam real PERIOD_LINK = 8.0;
    localparam real PERIOD_APB = 20.0;
    localparam int APB_LIMIT = 100;

    real period_core = 6.998;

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

    // Functional mode throughout; clk_scan stays low, as no domain takes it in functional mode
    logic tst_mode = 1'b0;
    logic tst_scan_en = 1'b0;
    logic [7:0] tst_si = 8'h00;
    logic tst_cap_core = 1'b0;
    logic tst_cap_link = 1'b0;
    wire [7:0] tst_so;

    sundog_ebc dut (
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

    // Clocks: 6.998 ns (+period_ns), 8.0 ns and 20 ns, with the phase offsets of the locked bench.
    // Each starts low and rises half a period after its offset.
    initial begin
        void'($value$plusargs("period_ns=%f", period_core));
        forever begin
            #(period_core / 2.0);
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

    // Errors: every one is counted, the first 60 printed
    int errors = 0;
    int checks = 0;
    string scenario = "start";

    function automatic void fail(input string message);
        errors++;
        if (errors <= 60) begin
            $display("ERROR [%s] %s", scenario, message);
        end
    endfunction

    // Watchdog
    initial begin
        #(3_000_000);
        fail("watchdog: no end after 3 ms");
        $display("C1 FAIL: %0d errors", errors);
        $finish;
    end

    // APB master, interface specification, section 4: setup phase, access phase until apb_pready is
    // high at a rising edge
    task automatic apb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        int cycles;
        @(negedge clk_apb);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
        @(negedge clk_apb);
        apb_penable = 1'b1;
        cycles = 0;
        forever begin
            @(posedge clk_apb);
            cycles++;
            if (apb_pready !== 1'b0 || cycles >= APB_LIMIT) begin
                break;
            end
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        if (apb_pready !== 1'b1) begin
            fail($sformatf("APB access 0x%03h: apb_pready is %b after %0d cycles", addr, apb_pready, cycles));
            error = 1'b1;
        end else if (apb_pslverr !== 1'b0) begin
            fail($sformatf("APB access 0x%03h: apb_pslverr is %b", addr, apb_pslverr));
            error = 1'b1;
        end else if (!write && $isunknown(rdata)) begin
            fail($sformatf("APB read 0x%03h: apb_prdata is %h", addr, rdata));
            error = 1'b1;
        end
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_write(input logic [12:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        apb_access(1'b1, addr, data, unused, error);
    endtask

    task automatic apb_read(input logic [12:0] addr, output logic [31:0] data);
        bit error;
        apb_access(1'b0, addr, 32'h0, data, error);
    endtask

    // Counters in the order of their STOPPED bits: 0 EDGE, 1 LATE, 2 XOUT, 3 XDROP
    function automatic logic [12:0] counter_addr(input int i);
        return A_COUNTERS + 13'(4 * i);
    endfunction

    function automatic string counter_name(input int i);
        case (i)
            0: return "EDGE_COUNT";
            1: return "LATE_COUNT";
            2: return "XOUT_COUNT";
            default: return "XDROP_COUNT";
        endcase
    endfunction

    // Reference of the specification, section 9.1
    logic [31:0] ref_count [4];
    logic [3:0] ref_stopped = 4'b0000;

    // n events of counter i: it stops at TOP; an event at TOP sets its STOPPED bit
    function automatic void ref_events(input int i, input int n);
        longint sum;
        if (n <= 0) begin
            return;
        end
        sum = longint'(ref_count[i]) + longint'(n);
        if (sum > longint'(TOP)) begin
            ref_count[i] = TOP;
            ref_stopped[i] = 1'b1;
        end else begin
            ref_count[i] = sum[31:0];
        end
    endfunction

    // Reads the four counters and STATUS and compares them with the reference
    task automatic check_all(input string what);
        logic [31:0] value [4];
        logic [31:0] status;
        for (int i = 0; i < 4; i++) begin
            apb_read(counter_addr(i), value[i]);
            if (value[i] !== ref_count[i]) begin
                fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, counter_name(i), value[i], ref_count[i]));
            end
        end
        apb_read(A_STATUS, status);
        if (status[5:2] !== ref_stopped) begin
            fail($sformatf("%s: STATUS 0x%08h, STOPPED %b, expected %b", what, status, status[5:2], ref_stopped));
        end
        if (status[1:0] !== 2'b10) begin
            fail($sformatf("%s: STATUS 0x%08h, RUNNING and CLEAR_BUSY %b, expected 10", what, status, status[1:0]));
        end
        checks++;
        $display("CHECK [%s] %s: EDGE %08h LATE %08h XOUT %08h XDROP %08h STOPPED %b", scenario, what,
                 value[0], value[1], value[2], value[3], status[5:2]);
    endtask

    // The write that clears counter i: the counter and its STOPPED bit go to 0
    task automatic clear_counter(input int i);
        apb_write(counter_addr(i), 32'h0);
        ref_count[i] = 32'h0;
        ref_stopped[i] = 1'b0;
    endtask

    // Deposit of a value into counter i
    logic [31:0] deposit_word = '0;

`ifdef C1_GATES
    `include "c1_deposit.svh"
`endif

    task automatic deposit(input int i, input logic [31:0] value);
        deposit_word = value;
`ifdef C1_GATES
        // Scan inputs of the counter's 32 flops, loaded at the one edge of the gated clock that the
        // counter's clearing write gives; released once the write is answered and the gate is closed
        deposit_force_on(i);
        #(1.0);
        apb_write(counter_addr(i), 32'h0);
        #(PERIOD_APB);
        deposit_force_off(i);
`else
        // The clearing write, then the register forced and released between clock edges; it keeps the
        // value until it next loads
        apb_write(counter_addr(i), 32'h0);
        @(negedge clk_core);
        case (i)
            0: begin force dut.u_regs.edge_count = deposit_word; #0.5; release dut.u_regs.edge_count; end
            1: begin force dut.u_regs.late_count = deposit_word; #0.5; release dut.u_regs.late_count; end
            2: begin force dut.u_regs.xout_count = deposit_word; #0.5; release dut.u_regs.xout_count; end
            default: begin force dut.u_regs.xdrop_count = deposit_word; #0.5; release dut.u_regs.xdrop_count; end
        endcase
`endif
        ref_count[i] = value;
        ref_stopped[i] = 1'b0;
    endtask

    // Inbound link, interface specification, section 3.1: valid and data held until accepted
    task automatic send_word(input logic [31:0] word);
        bit accepted;
        int cycles;
        @(negedge clk_link);
        lnk_i_valid = 1'b1;
        lnk_i_data = word;
        cycles = 0;
        forever begin
            @(posedge clk_link);
            accepted = lnk_i_ready === 1'b1;
            cycles++;
            if (accepted || cycles > 1000) begin
                break;
            end
        end
        if (!accepted) begin
            fail($sformatf("link word %08h not accepted in 1000 clk_link cycles", word));
        end
        @(negedge clk_link);
        lnk_i_valid = 1'b0;
    endtask

    // n late edges on channel 0 with step 0: n0 lies 48 samples ahead of the drain sample read from
    // STATUS, so (n0 - d) mod 64 is 47 to 48 and stays above 32 for 14 samples (the specification,
    // section 6.2). Each is popped and counted in EDGE_COUNT and LATE_COUNT.
    task automatic late_events(input int n);
        logic [31:0] status;
        logic [5:0] index;
        apb_read(A_STATUS, status);
        index = status[13:8] + 6'd48;
        for (int k = 0; k < n; k++) begin
            send_word({4'd0, 12'd0, index, 10'd0});
        end
        // 6 to 7 core edges to the head register, a pop within two cycles
        repeat (40) @(posedge clk_core);
        ref_events(0, n);
        ref_events(1, n);
    endtask

    // Input frames, 32 core cycles apart (interface specification, section 3.4). Thresholds stay at
    // their reset value 0: a channel that changes sign crosses; one that keeps its value does not.
    int level [16];
    int crossings = 0;

    task automatic send_frame();
        logic [255:0] data;
        for (int c = 0; c < 16; c++) begin
            data[16 * c +: 16] = 16'(level[c]);
        end
        @(negedge clk_core);
        smp_i_data = data;
        smp_i_valid = 1'b1;
        @(negedge clk_core);
        smp_i_valid = 1'b0;
        repeat (30) @(negedge clk_core);
    endtask

    // The first frame after XDET_ENABLE rises sets the state only: every channel below, at -1000
    task automatic first_frame();
        for (int c = 0; c < 16; c++) begin
            level[c] = -1000;
        end
        send_frame();
    endtask

    // frames with a crossing on each channel of mask; the crossings reach u_qout within 16 cycles
    task automatic crossing_frames(input logic [15:0] mask, input int frames);
        for (int f = 0; f < frames; f++) begin
            for (int c = 0; c < 16; c++) begin
                if (mask[c]) begin
                    level[c] = -level[c];
                    crossings++;
                end
            end
            send_frame();
        end
        repeat (40) @(posedge clk_core);
    endtask

    // Outbound link: words taken while lnk_o_ready is high
    int received = 0;

    always @(posedge clk_link) begin
        if (rst_n === 1'b1 && lnk_o_ready === 1'b1) begin
            if (lnk_o_valid === 1'b1) begin
                received++;
            end else if (lnk_o_valid !== 1'b0) begin
                fail($sformatf("lnk_o_valid is %b", lnk_o_valid));
            end
        end
    end

    task automatic set_ready(input bit ready);
        @(negedge clk_link);
        lnk_o_ready = ready;
    endtask

    // Lets u_qout drain and compares the words taken with the number expected
    task automatic drain(input int expected, input string what);
        set_ready(1'b1);
        repeat (QOUT_HOLD + 200) @(posedge clk_link);
        if (received != expected) begin
            fail($sformatf("%s: %0d outbound words taken, expected %0d", what, received, expected));
        end
    endtask

    // The one reset, with the clocks running from the start (interface specification, section 6.2:
    // 200 ns against 80 ns), then ENABLE and XDET_ENABLE; returns once the accumulator clear has
    // ended, and sends the first input frame
    task automatic reset_block();
        logic [31:0] status;
        int polls;
        rst_n = 1'b0;
        #(200);
        @(negedge clk_apb);
        rst_n = 1'b1;
        repeat (4) @(posedge clk_apb);
        apb_write(A_CTRL, 32'h3);
        polls = 0;
        do begin
            apb_read(A_STATUS, status);
            polls++;
        end while (status[1:0] !== 2'b10 && polls < 50);
        if (status[1:0] !== 2'b10) begin
            fail($sformatf("STATUS 0x%08h after %0d reads; RUNNING expected after the clear", status, polls));
        end
        first_frame();
        $display("c1_tb: reset and first frame done at %0t", $time);
    endtask

    // A scenario starts with the four counters written to 0, which also clears every STOPPED bit,
    // u_qout empty and lnk_o_ready high
    task automatic start_scenario(input string name);
        scenario = name;
        for (int i = 0; i < 4; i++) begin
            clear_counter(i);
        end
        crossings = 0;
        received = 0;
    endtask

    // Writes each other counter, then counter i, reading all after each write
    task automatic clear_others_then_own(input int i);
        for (int j = 0; j < 4; j++) begin
            if (j != i) begin
                clear_counter(j);
                check_all($sformatf("%s written", counter_name(j)));
            end
        end
        clear_counter(i);
        check_all($sformatf("%s written", counter_name(i)));
    endtask

    // EDGE_COUNT or LATE_COUNT alone, from late edges
    task automatic scenario_edge_late(input int i);
        start_scenario($sformatf("%s alone", counter_name(i)));
        deposit(i, TOP - 32'd1);
        check_all("deposited 0xfffffffe");
        late_events(1);
        check_all("one late edge");
        late_events(2);
        check_all("two more late edges");
        clear_others_then_own(i);
    endtask

    // EDGE_COUNT and LATE_COUNT together, one clock gate for both STOPPED bits
    task automatic scenario_edge_and_late();
        start_scenario("EDGE_COUNT and LATE_COUNT");
        deposit(0, TOP - 32'd1);
        deposit(1, TOP - 32'd1);
        check_all("both deposited 0xfffffffe");
        late_events(1);
        check_all("one late edge");
        late_events(2);
        check_all("two more late edges");
        clear_counter(0);
        check_all("EDGE_COUNT written");
        clear_counter(1);
        check_all("LATE_COUNT written");
    endtask

    // XOUT_COUNT alone: crossings on channel 0, each written to u_qout and sent on lnk_o
    task automatic scenario_xout();
        start_scenario("XOUT_COUNT alone");
        deposit(2, TOP - 32'd1);
        check_all("deposited 0xfffffffe");
        crossing_frames(16'h0001, 1);
        ref_events(2, 1);
        check_all("one crossing");
        crossing_frames(16'h0001, 2);
        ref_events(2, 2);
        check_all("two more crossings");
        clear_others_then_own(2);
        drain(3, "three crossings");
    endtask

    // XDROP_COUNT alone: u_qout filled with lnk_o_ready low, the counter deposited, then crossings
    // that u_qout drops
    task automatic scenario_xdrop();
        int bulk;
        start_scenario("XDROP_COUNT alone");
        set_ready(1'b0);
        crossing_frames(16'hffff, BULK_FRAMES);
        bulk = 16 * BULK_FRAMES;
        ref_events(2, QOUT_HOLD);
        ref_events(3, bulk - QOUT_HOLD);
        check_all($sformatf("u_qout full after %0d crossings", bulk));
        deposit(3, TOP - 32'd1);
        check_all("deposited 0xfffffffe");
        crossing_frames(16'h0001, 1);
        ref_events(3, 1);
        check_all("one crossing dropped");
        crossing_frames(16'h0001, 2);
        ref_events(3, 2);
        check_all("two more crossings dropped");
        clear_others_then_own(3);
        drain(QOUT_HOLD, "u_qout drained");
    endtask

    // XOUT_COUNT and XDROP_COUNT together, one clock gate for both STOPPED bits: one crossing written,
    // then a burst that fills u_qout and is partly dropped
    task automatic scenario_xout_and_xdrop();
        int bulk;
        start_scenario("XOUT_COUNT and XDROP_COUNT");
        set_ready(1'b0);
        deposit(2, TOP - 32'd1);
        deposit(3, TOP - 32'd1);
        check_all("both deposited 0xfffffffe");
        crossing_frames(16'h0001, 1);
        ref_events(2, 1);
        check_all("one crossing written");
        crossing_frames(16'hffff, BULK_FRAMES);
        bulk = 16 * BULK_FRAMES;
        ref_events(2, QOUT_HOLD - 1);
        ref_events(3, bulk - (QOUT_HOLD - 1));
        check_all($sformatf("%0d more crossings, u_qout full", bulk));
        clear_counter(2);
        check_all("XOUT_COUNT written");
        clear_counter(3);
        check_all("XDROP_COUNT written");
        drain(QOUT_HOLD, "u_qout drained");
    endtask

    // LATE_COUNT and XOUT_COUNT together, one on each STOPPED clock gate
    task automatic scenario_late_and_xout();
        start_scenario("LATE_COUNT and XOUT_COUNT");
        deposit(1, TOP - 32'd1);
        deposit(2, TOP - 32'd1);
        check_all("both deposited 0xfffffffe");
        late_events(1);
        crossing_frames(16'h0001, 1);
        ref_events(2, 1);
        check_all("one late edge and one crossing");
        late_events(2);
        crossing_frames(16'h0001, 2);
        ref_events(2, 2);
        check_all("two more of each");
        clear_counter(1);
        check_all("LATE_COUNT written");
        clear_counter(2);
        check_all("XOUT_COUNT written");
        drain(3, "three crossings");
    endtask

    initial begin
        for (int i = 0; i < 4; i++) begin
            ref_count[i] = 32'h0;
        end
`ifdef C1_GATES
        lockup_scd_hold();
`endif
        reset_block();
        scenario_edge_late(0);
        scenario_edge_late(1);
        scenario_edge_and_late();
        scenario_xout();
        scenario_xdrop();
        scenario_xout_and_xdrop();
        scenario_late_and_xout();
        scenario = "end";
        $display("c1_tb: %0d checks of the four counters and STATUS, %0d errors", checks, errors);
        if (errors == 0 && checks == 44) begin
            $display("C1 PASS");
        end else begin
            if (checks != 44) begin
                $display("ERROR %0d checks run, 44 expected", checks);
            end
            $display("C1 FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
