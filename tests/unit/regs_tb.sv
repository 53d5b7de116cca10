// Unit bench of ebc_regs: register accesses over the request/acknowledge crossing against a
// bench reference, and the load rule of the operand registers (the specification, section 11.2:
// qualified by the synchronized request, loaded two clk_core edges after the request reaches
// its synchronizer at the earliest).
// Change C-1 (the specification, section 9.1), after the random accesses: each event counter
// deposited near its top value by force and release, events on the evt_* strobes, the counters
// and STATUS.STOPPED read back over the crossing against a bench reference; each counter alone,
// every pair, all four, and the clearing write in the cycle of an event, of its own counter and
// of another; the clearing write in the cycle of the event that takes the counter from
// 0xFFFFFFFE to the top, and in the cycle of an event at a top reached by an event, each
// followed by events that must count from 0.
// The APB side is modelled as ebc_apb drives it: address, data and direction change in the
// first access-phase cycle with the request low, the request rises one or more clk_apb cycles
// later and falls on the synchronized acknowledge. The next access may change them while the
// core still answers the last one.
`timescale 1ns/1ps

module regs_tb;

    localparam integer ACCESSES = 600;
    localparam integer LANES = 2;
    localparam integer N = 89;
    localparam integer W = 2;

    // clk_core 7.0 ns, clk_apb 20 ns; the APB side drives 1 ns after its edge, so no input
    // changes at a clk_core edge
    reg          clk = 1'b0;
    reg          apb_clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          req = 1'b0;
    reg  [12:0]  req_addr = 13'd0;
    reg  [31:0]  req_wdata = 32'd0;
    reg          req_write = 1'b0;
    wire         ack;
    wire [31:0]  ack_rdata;
    wire         ack_err;

    wire         enable;
    wire         xdet_enable;
    wire         core_ready;
    reg          running = 1'b0;
    reg          clear_busy = 1'b0;
    reg  [5:0]   sample = 6'd0;
    reg  [5:0]   in_index = 6'd0;

    wire         thresh_wr_en;
    wire [3:0]   thresh_chan;
    wire [31:0]  thresh_wr_data;
    reg  [31:0]  thresh_rd_data = 32'd0;

    wire         lvl_wr_en;
    wire [3:0]   lvl_wr_chan;
    wire [19:0]  lvl_wr_data;
    wire [3:0]   lvl_rd_chan;
    wire [19:0]  lvl_rd_data;

    wire [3:0]   cfg_en;
    wire         cfg_we;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    reg  [127:0] ker_rd_data = 128'd0;

    // event strobes of change C-1, bit 0 EDGE, 1 LATE, 2 XOUT, 3 XDROP: evt_run drives events
    // for whole cycles, evt_arm drives them in the cycle in which the core performs a write
    reg  [3:0]   evt_run = 4'd0;
    reg  [3:0]   evt_arm = 4'd0;
    wire [3:0]   evt = evt_run | evt_arm;

    always #3.5 clk = ~clk;
    always #10.0 apb_clk = ~apb_clk;

    ebc_regs #(
        .LANES(LANES),
        .N(N),
        .W(W)
    ) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .req(req),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .req_write(req_write),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_err(ack_err),
        .enable(enable),
        .xdet_enable(xdet_enable),
        .core_ready(core_ready),
        .running(running),
        .clear_busy(clear_busy),
        .sample(sample),
        .in_index(in_index),
        .thresh_wr_en(thresh_wr_en),
        .thresh_chan(thresh_chan),
        .thresh_wr_data(thresh_wr_data),
        .thresh_rd_data(thresh_rd_data),
        .evt_edge(evt[0]),
        .evt_late(evt[1]),
        .evt_htw_valid(1'b0),
        .evt_htw(8'd0),
        .evt_xout(evt[2]),
        .evt_xdrop(evt[3]),
        .lvl_wr_en(lvl_wr_en),
        .lvl_wr_chan(lvl_wr_chan),
        .lvl_wr_data(lvl_wr_data),
        .lvl_rd_chan(lvl_rd_chan),
        .lvl_rd_data(lvl_rd_data),
        .cfg_en(cfg_en),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .ker_rd_data(ker_rd_data)
    );

    integer errors = 0;
    integer cycle = 0;

    // the first 10 errors are printed, all are counted
    function automatic bit report;
        errors = errors + 1;
        report = (errors <= 10);
    endfunction

    // block models: thresholds in the slices, levels, kernel banks
    reg [31:0] slice_thresh [0:15];
    reg [19:0] level [0:15];
    reg [31:0] kernel [0:1023];
    reg [31:0] ram_out [0:3];
    integer    thresh_writes = 0;
    integer    level_writes = 0;
    integer    kernel_writes = 0;

    assign lvl_rd_data = level[lvl_rd_chan];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        // readback register of the north band
        thresh_rd_data <= slice_thresh[thresh_chan];
        if (thresh_wr_en) begin
            slice_thresh[thresh_chan] <= thresh_wr_data;
            thresh_writes <= thresh_writes + 1;
        end
        if (lvl_wr_en) begin
            level[lvl_wr_chan] <= lvl_wr_data;
            level_writes <= level_writes + 1;
        end
        // kernel bank: macro output after a cycle with cfg_en, read register one cycle later
        for (int b = 0; b < 4; b++) begin
            if (cfg_en[b] && cfg_we) begin
                kernel[256*b + int'(cfg_addr)] <= cfg_wdata;
                kernel_writes <= kernel_writes + 1;
            end else if (cfg_en[b]) begin
                ram_out[b] <= kernel[256*b + int'(cfg_addr)];
            end
            ker_rd_data[32*b +: 32] <= ram_out[b];
        end
    end

    // operand registers seen at the ports: address bits, direction, data
    wire [52:0] op_ports = {cfg_addr, thresh_chan, lvl_rd_chan, lvl_wr_chan, cfg_we, cfg_wdata};

    // clk_core edges that have seen the request high since it rose
    integer req_edges = 0;
    bit     op_loaded = 1'b0;
    integer op_loads = 0;
    reg [52:0] op_last = 53'd0;

    always @(posedge clk) begin
        if (req) begin
            req_edges <= req_edges + 1;
        end else begin
            req_edges <= 0;
        end
    end

    // op rule, checked after each clk_core edge: a change only while the request is high,
    // from its third clk_core edge on, once a request
    always @(negedge clk) begin
        if (!rst_n) begin
            op_last = op_ports;
            op_loaded = 1'b0;
        end else begin
            if (req_edges == 0) begin
                op_loaded = 1'b0;
            end
            if (op_ports !== op_last) begin
                if (req_edges == 0) begin
                    if (report()) $display("ERROR op registers at cycle %0d: changed with the request low (addr %h, write %0d, data %h)",
                                           cycle, cfg_addr, cfg_we, cfg_wdata);
                end else if (req_edges < 3) begin
                    if (report()) $display("ERROR op registers at cycle %0d: changed at clk_core edge %0d of the request, before the third",
                                           cycle, req_edges);
                end else if (op_loaded) begin
                    if (report()) $display("ERROR op registers at cycle %0d: changed twice in one request", cycle);
                end
                op_loaded = 1'b1;
                op_loads = op_loads + 1;
                op_last = op_ports;
            end
        end
    end

    // APB side: two-flop synchronizer of the acknowledge on clk_apb
    reg ack_s1 = 1'b0;
    reg ack_sync = 1'b0;

    always @(posedge apb_clk) begin
        ack_s1 <= ack;
        ack_sync <= ack_s1;
    end

    // one access: operands in the first cycle, the request after hold cycles, answer on the
    // synchronized acknowledge
    task automatic access(input [12:0] addr, input [31:0] wdata, input bit write, input integer hold,
                          output [31:0] rdata, output bit err);
        integer t;
        begin
            @(posedge apb_clk);
            #1;
            req_addr = addr;
            req_wdata = wdata;
            req_write = write;
            repeat (hold) @(posedge apb_clk);
            while (ack_sync) @(posedge apb_clk);
            #1;
            req = 1'b1;
            t = 0;
            while (!ack_sync) begin
                @(posedge apb_clk);
                t = t + 1;
                if (t > 64) begin
                    if (report()) $display("ERROR access %h: no acknowledge in 64 clk_apb cycles", addr);
                    $finish;
                end
            end
            rdata = ack_rdata;
            err = ack_err;
            #1;
            req = 1'b0;
        end
    endtask

    // reference of the register file
    bit        ref_enable = 1'b0;
    bit        ref_xdet_enable = 1'b0;
    reg [31:0] ref_thresh [0:15];
    reg [19:0] ref_level [0:15];
    reg [31:0] ref_kernel [0:1023];
    integer    accesses = 0;
    integer    failed_accesses = 0;
    integer    kinds [0:7];

    task automatic expect_access(input [12:0] addr, input [31:0] wdata, input bit write, input integer hold);
        reg [31:0] rdata;
        bit        err;
        reg [31:0] want;
        bit        want_err;
        bit        aligned;
        integer    c;
        integer    k;
        begin
            aligned = (addr[1:0] == 2'b00);
            c = int'(addr[5:2]);
            k = int'(addr[11:2]);
            want = 32'd0;
            want_err = 1'b0;
            if (!aligned) begin
                want_err = 1'b1;
                kinds[7] = kinds[7] + 1;
            end else if (addr[12]) begin
                kinds[6] = kinds[6] + 1;
                if (ref_enable) want_err = 1'b1;
                else if (write) ref_kernel[k] = wdata;
                else want = ref_kernel[k];
            end else if (addr[12:2] == 11'h000) begin
                kinds[0] = kinds[0] + 1;
                if (write) begin
                    ref_enable = wdata[0];
                    ref_xdet_enable = wdata[1];
                end else begin
                    want = {30'd0, ref_xdet_enable, ref_enable};
                end
            end else if (addr[12:2] == 11'h001) begin
                // STATUS: the bench holds every status input at 0
                kinds[1] = kinds[1] + 1;
                if (write) want_err = 1'b1;
            end else if (addr[12:2] == 11'h002) begin
                kinds[1] = kinds[1] + 1;
                if (write) want_err = 1'b1;
                else want = {8'd0, 8'(W), 8'(N), 4'd0, 4'(LANES)};
            end else if (addr[12:2] >= 11'h004 && addr[12:2] <= 11'h008) begin
                // counters and HTW_MAX: no event is counted here
                kinds[2] = kinds[2] + 1;
            end else if (addr[12:6] == 7'h01) begin
                kinds[3] = kinds[3] + 1;
                if (write) ref_thresh[c] = wdata;
                else want = ref_thresh[c];
            end else if (addr[12:6] == 7'h02) begin
                kinds[4] = kinds[4] + 1;
                if (write && ref_enable) want_err = 1'b1;
                else if (write) ref_level[c] = wdata[19:0];
                else want = {{12{ref_level[c][19]}}, ref_level[c]};
            end else begin
                kinds[5] = kinds[5] + 1;
                want_err = 1'b1;
            end
            if (write) want = 32'd0;
            access(addr, wdata, write, hold, rdata, err);
            accesses = accesses + 1;
            if (err) failed_accesses = failed_accesses + 1;
            if (err !== want_err || rdata !== want) begin
                if (report()) $display("ERROR access %0d: %s %h data %h: answer %h err %0d, expected %h err %0d",
                                       accesses, write ? "write" : "read", addr, wdata, rdata, err, want, want_err);
            end
            if (enable !== ref_enable || xdet_enable !== ref_xdet_enable) begin
                if (report()) $display("ERROR access %0d: enable %0d xdet_enable %0d, expected %0d %0d",
                                       accesses, enable, xdet_enable, ref_enable, ref_xdet_enable);
            end
        end
    endtask

    function automatic [12:0] random_addr;
        integer r;
        begin
            r = $urandom % 16;
            case (r)
                0, 1:    random_addr = 13'h0000;
                2:       random_addr = 13'h0008;
                3:       random_addr = 13'h0010;
                4, 5, 6: random_addr = 13'h0040 | 13'(4 * ($urandom % 16));
                7, 8, 9: random_addr = 13'h0080 | 13'(4 * ($urandom % 16));
                10, 11, 12: random_addr = 13'h1000 | 13'(4 * ($urandom % 1024));
                13:      random_addr = 13'h00c0 | 13'(4 * ($urandom % 16));
                14:      random_addr = 13'h0040 | 13'(1 + $urandom % 3);
                default: random_addr = 13'($urandom);
            endcase
        end
    endfunction

    // Change C-1 reference: counters and STOPPED bits, index 0 EDGE, 1 LATE, 2 XOUT, 3 XDROP
    localparam [31:0] TOP = 32'hffff_ffff;
    reg [31:0] ref_count [0:3];
    reg [3:0]  ref_stopped = 4'd0;
    integer    c1_checks = 0;
    integer    c1_armed_writes = 0;

    function automatic [12:0] counter_addr(input integer i);
        counter_addr = 13'h0010 + 13'(4 * i);
    endfunction

    function automatic string counter_name(input integer i);
        case (i)
            0: counter_name = "EDGE_COUNT";
            1: counter_name = "LATE_COUNT";
            2: counter_name = "XOUT_COUNT";
            default: counter_name = "XDROP_COUNT";
        endcase
    endfunction

    // one core cycle of the reference: a write clears its counter and STOPPED bit and wins over an
    // event; an event at the top leaves the counter there and sets the bit
    task automatic ref_cycle(input [3:0] events, input [3:0] clears);
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            if (clears[i]) begin
                ref_count[i] = 32'd0;
                ref_stopped[i] = 1'b0;
            end else if (events[i]) begin
                if (ref_count[i] == TOP) ref_stopped[i] = 1'b1;
                else ref_count[i] = ref_count[i] + 32'd1;
            end
        end
    endtask

    // deposit: force and release between clock edges; the register keeps the value until it loads.
    // The counter's all-ones detect (*_top) is deposited with it, as the counter's group holds it,
    // so the group's state is one the counter can reach by counting.
    task automatic deposit(input integer i, input [31:0] value);
        @(negedge clk);
        case (i)
            0: begin
                force u_dut.edge_count = value;
                force u_dut.edge_top = (value == TOP);
                #0.5;
                release u_dut.edge_count;
                release u_dut.edge_top;
            end
            1: begin
                force u_dut.late_count = value;
                force u_dut.late_top = (value == TOP);
                #0.5;
                release u_dut.late_count;
                release u_dut.late_top;
            end
            2: begin
                force u_dut.xout_count = value;
                force u_dut.xout_top = (value == TOP);
                #0.5;
                release u_dut.xout_count;
                release u_dut.xout_top;
            end
            default: begin
                force u_dut.xdrop_count = value;
                force u_dut.xdrop_top = (value == TOP);
                #0.5;
                release u_dut.xdrop_count;
                release u_dut.xdrop_top;
            end
        endcase
        ref_count[i] = value;
    endtask

    // events in `cycles` consecutive core cycles
    task automatic events(input [3:0] which, input integer cycles);
        integer k;
        @(negedge clk);
        evt_run = which;
        for (k = 0; k < cycles; k = k + 1) begin
            @(negedge clk);
            ref_cycle(which, 4'd0);
        end
        evt_run = 4'd0;
    endtask

    // the write that clears a counter; with `with_events` set, events fire in the cycle of the write
    reg  [3:0] arm_events = 4'd0;
    reg  [3:0] arm_write = 4'd0;
    integer    arm_fired = 0;
    wire [3:0] dut_clears = {u_dut.write_ok & u_dut.sel_xdrop, u_dut.write_ok & u_dut.sel_xout,
                             u_dut.write_ok & u_dut.sel_late, u_dut.write_ok & u_dut.sel_edge};

    always @(negedge clk) begin
        if (arm_events != 4'd0 && (dut_clears & arm_write) != 4'd0) begin
            evt_arm <= arm_events;
            arm_fired = arm_fired + 1;
        end else begin
            evt_arm <= 4'd0;
        end
    end

    task automatic clear_counter(input integer i, input [3:0] with_events, input string what);
        reg [31:0] rdata;
        bit        err;
        arm_write = 4'b0001 << i;
        arm_events = with_events;
        arm_fired = 0;
        access(counter_addr(i), $urandom, 1'b1, 1, rdata, err);
        arm_events = 4'd0;
        if (err) begin
            if (report()) $display("ERROR C-1 %s: write of %s answered with an error", what, counter_name(i));
        end
        if (with_events != 4'd0) begin
            c1_armed_writes = c1_armed_writes + 1;
            if (arm_fired != 1) begin
                if (report()) $display("ERROR C-1 %s: events fired in %0d cycles of the %s write, not 1",
                                       what, arm_fired, counter_name(i));
            end
        end
        ref_cycle(with_events, 4'b0001 << i);
    endtask

    // read the four counters and STATUS over the crossing against the reference
    task automatic c1_check(input string what);
        reg [31:0] rdata;
        bit        err;
        integer    i;
        for (i = 0; i < 4; i = i + 1) begin
            access(counter_addr(i), 32'd0, 1'b0, 1, rdata, err);
            c1_checks = c1_checks + 1;
            if (err || rdata !== ref_count[i]) begin
                if (report()) $display("ERROR C-1 %s: %s reads %h err %0d, expected %h", what, counter_name(i),
                                       rdata, err, ref_count[i]);
            end
        end
        access(13'h0004, 32'd0, 1'b0, 1, rdata, err);
        c1_checks = c1_checks + 1;
        if (err || rdata !== {26'd0, ref_stopped, 2'b00}) begin
            if (report()) $display("ERROR C-1 %s: STATUS reads %h err %0d, expected STOPPED %b (%h)", what, rdata, err,
                                   ref_stopped, {26'd0, ref_stopped, 2'b00});
        end
    endtask

    task automatic clear_all();
        integer i;
        for (i = 0; i < 4; i = i + 1) clear_counter(i, 4'd0, "start");
    endtask

    task automatic c1_phase();
        integer i;
        integer j;
        integer p;
        string  what;
        // each counter alone: one event reaches the top, more stop there and set the bit; the
        // other counters' writes leave the bit, its own write clears it
        for (i = 0; i < 4; i = i + 1) begin
            what = $sformatf("%s alone", counter_name(i));
            clear_all();
            deposit(i, TOP - 32'd1);
            events(4'b0001 << i, 1);
            c1_check({what, ", one event"});
            events(4'b0001 << i, 3);
            c1_check({what, ", three events at the top"});
            for (j = 0; j < 4; j = j + 1) begin
                if (j != i) begin
                    clear_counter(j, 4'd0, what);
                    c1_check($sformatf("%s, %s written", what, counter_name(j)));
                end
            end
            clear_counter(i, 4'd0, what);
            c1_check({what, ", own write"});
        end
        // every pair, events together
        for (i = 0; i < 4; i = i + 1) begin
            for (j = i + 1; j < 4; j = j + 1) begin
                what = $sformatf("%s and %s", counter_name(i), counter_name(j));
                clear_all();
                deposit(i, TOP - 32'd1);
                deposit(j, TOP - 32'd1);
                events((4'b0001 << i) | (4'b0001 << j), 1);
                c1_check({what, ", one event"});
                events((4'b0001 << i) | (4'b0001 << j), 2);
                c1_check({what, ", two events at the top"});
                clear_counter(i, 4'd0, what);
                c1_check($sformatf("%s, %s written", what, counter_name(i)));
                clear_counter(j, 4'd0, what);
                c1_check($sformatf("%s, %s written", what, counter_name(j)));
            end
        end
        // all four
        clear_all();
        for (i = 0; i < 4; i = i + 1) deposit(i, TOP - 32'd1);
        events(4'b1111, 4);
        c1_check("all four, four events");
        for (i = 0; i < 4; i = i + 1) begin
            clear_counter(i, 4'd0, "all four");
            c1_check($sformatf("all four, %s written", counter_name(i)));
        end
        // the write in the cycle of an event: of its own counter below the top, at the top with the
        // bit 0 and with the bit 1; of another counter of the same gate and of the other gate
        for (i = 0; i < 4; i = i + 1) begin
            what = $sformatf("%s written in the cycle of its event", counter_name(i));
            clear_all();
            deposit(i, 32'd5);
            clear_counter(i, 4'b0001 << i, what);
            c1_check({what, ", below the top"});
            deposit(i, TOP);
            clear_counter(i, 4'b0001 << i, what);
            c1_check({what, ", at the top, bit 0"});
            deposit(i, TOP);
            events(4'b0001 << i, 1);
            clear_counter(i, 4'b0001 << i, what);
            c1_check({what, ", at the top, bit 1"});
            for (p = 0; p < 4; p = p + 1) begin
                if (p == (i ^ 1) || p == (i ^ 2)) begin
                    what = $sformatf("%s written in the cycle of an event of %s at the top", counter_name(p),
                                     counter_name(i));
                    clear_all();
                    deposit(i, TOP);
                    deposit(p, TOP);
                    events(4'b0001 << p, 1);
                    clear_counter(p, 4'b0001 << i, what);
                    c1_check(what);
                end
            end
        end
        // the top reached by an event, not a deposit: the clearing write in the cycle of the event
        // that would take the counter from 0xFFFFFFFE to the top, and in the cycle of an event at
        // the top; after each, two events must count from 0
        for (i = 0; i < 4; i = i + 1) begin
            what = $sformatf("%s at 0xFFFFFFFE, written in the cycle of its event", counter_name(i));
            clear_all();
            deposit(i, TOP - 32'd1);
            clear_counter(i, 4'b0001 << i, what);
            c1_check(what);
            events(4'b0001 << i, 2);
            c1_check({what, ", two events after"});
            what = $sformatf("%s at the top by an event, written in the cycle of its event", counter_name(i));
            deposit(i, TOP - 32'd1);
            events(4'b0001 << i, 1);
            c1_check({what, ", at the top"});
            clear_counter(i, 4'b0001 << i, what);
            c1_check(what);
            events(4'b0001 << i, 2);
            c1_check({what, ", two events after"});
        end
        clear_all();
        c1_check("end");
    endtask

    integer n;
    integer c;

    initial begin
        for (c = 0; c < 16; c = c + 1) begin
            slice_thresh[c] = 32'd0;
            ref_thresh[c] = 32'd0;
            level[c] = 20'd0;
            ref_level[c] = 20'd0;
        end
        for (c = 0; c < 1024; c = c + 1) begin
            kernel[c] = 32'd0;
            ref_kernel[c] = 32'd0;
        end
        for (c = 0; c < 4; c = c + 1) ram_out[c] = 32'd0;
        for (c = 0; c < 4; c = c + 1) ref_count[c] = 32'd0;
        for (c = 0; c < 8; c = c + 1) kinds[c] = 0;
        #(50);
        rst_n = 1'b1;
        repeat (4) @(posedge apb_clk);

        // directed: a THRESH read right after a THRESH write of another channel, operands
        // changed for the next access while the core still answers
        expect_access(13'h0044, 32'h1234_5678, 1'b1, 1);
        expect_access(13'h0078, 32'hfedc_ba98, 1'b1, 1);
        expect_access(13'h0044, 32'h0, 1'b0, 1);
        expect_access(13'h0078, 32'h0, 1'b0, 3);
        expect_access(13'h0084, 32'h000a_bcde, 1'b1, 1);
        expect_access(13'h0084, 32'h0, 1'b0, 1);
        expect_access(13'h1ffc, 32'h5a5a_a5a5, 1'b1, 2);
        expect_access(13'h1ffc, 32'h0, 1'b0, 1);

        // random accesses with ENABLE toggled now and then
        for (n = 0; n < ACCESSES; n = n + 1) begin
            if (n % 100 == 50) begin
                expect_access(13'h0000, {30'd0, 1'b1, 1'b1}, 1'b1, 1 + $urandom % 3);
            end else if (n % 100 == 75) begin
                expect_access(13'h0000, {30'd0, 1'($urandom), 1'b0}, 1'b1, 1 + $urandom % 3);
            end else begin
                expect_access(random_addr(), $urandom, 1'($urandom), 1 + $urandom % 3);
            end
            repeat ($urandom % 3) @(posedge apb_clk);
        end
        repeat (10) @(posedge apb_clk);

        // change C-1
        c1_phase();
        if (c1_armed_writes == 0 || c1_checks == 0) begin
            if (report()) $display("ERROR C-1: no checks");
        end

        for (c = 0; c < 16; c = c + 1) begin
            if (slice_thresh[c] !== ref_thresh[c]) begin
                if (report()) $display("ERROR THRESH[%0d] broadcast: slice holds %h, expected %h", c, slice_thresh[c], ref_thresh[c]);
            end
        end
        if (op_loads < ACCESSES / 2) begin
            if (report()) $display("ERROR coverage: %0d operand loads seen in %0d accesses", op_loads, accesses);
        end
        for (c = 0; c < 8; c = c + 1) begin
            if (kinds[c] == 0) begin
                if (report()) $display("ERROR coverage: no access of kind %0d", c);
            end
        end
        $display("regs_tb: %0d accesses (%0d failed), %0d operand loads, %0d THRESH, %0d LEVEL, %0d KERNEL writes",
                 accesses, failed_accesses, op_loads, thresh_writes, level_writes, kernel_writes);
        $display("regs_tb: change C-1: %0d counter and STATUS reads checked, %0d writes with events in their cycle",
                 c1_checks, c1_armed_writes);
        if (errors == 0) begin
            $display("regs_tb: PASS");
        end else begin
            $display("regs_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
