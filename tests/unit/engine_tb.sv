// Unit bench for ebc_engine with four ebc_kernel and four ebc_accbank banks.
// A cycle-level reference in the bench follows the specification, sections 2 to 6 and 9:
// it keeps its own frame counter, classifies the head from its distance at arrival and
// its age, tracks the slot queue and the issue order, accumulates taps and level steps
// per sample, and predicts every frame. The bench stands in for u_qin: each event gets
// the arrival stamp of the cycle in which the bench queues it.
`timescale 1ns / 1ps

module engine_tb #(
    parameter int LANES = 4
);

    localparam int GROUPS = (32 + LANES - 1) / LANES;
    // threshold of the specification, section 6.6: the bench queues at most N events
    // behind the head in the runs with early heads, as lnk_i_ready allows
    localparam int N = 840 / GROUPS - 16;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #3.5 clk = ~clk;

    // bench drives
    logic        enable = 1'b0;
    logic        lvl_wr_en = 1'b0;
    logic [3:0]  lvl_wr_chan = 4'd0;
    logic [19:0] lvl_wr_data = 20'd0;
    logic [3:0]  lvl_rd_chan = 4'd0;
    logic        cfg_en = 1'b0;
    logic        cfg_we = 1'b0;
    logic [7:0]  cfg_addr = 8'd0;
    logic [31:0] cfg_wdata [0:3];

    // head register fed from a bench queue, one entry a cycle
    logic        head_valid = 1'b0;
    logic [31:0] head_data = 32'd0;
    logic [7:0]  head_arrival = 8'd0;
    int          head_arrival_d = 0;
    logic [31:0] event_queue [$];
    logic [7:0]  stamp_queue [$];
    int          arrival_d_queue [$];

    wire         running;
    wire         clear_busy;
    wire [5:0]   sample;
    wire         head_pop;
    wire [7:0]   arrival_stamp;
    wire [3:0]   ker_rd_en;
    wire [31:0]  ker_rd_addr;
    wire [127:0] ker_rd_data;
    wire         acc_clear_start;
    wire [3:0]   acc_clear_busy;
    wire [3:0]   acc_op_valid;
    wire [31:0]  acc_op_addr;
    wire [3:0]   acc_op_drain;
    wire [95:0]  acc_op_addend;
    wire [95:0]  acc_sum;
    wire [3:0]   acc_sum_valid;
    wire [19:0]  lvl_rd_data;
    wire         evt_edge;
    wire         evt_late;
    wire         evt_htw_valid;
    wire [7:0]   evt_htw;
    wire         frame_bus_valid;
    wire [1:0]   frame_bus_group;
    wire [63:0]  frame_bus_samples;
    wire         frame_load;

    ebc_engine #(
        .LANES(LANES)
    ) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .running(running),
        .clear_busy(clear_busy),
        .sample(sample),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_arrival(head_arrival),
        .head_pop(head_pop),
        .arrival_stamp(arrival_stamp),
        .ker_rd_en(ker_rd_en),
        .ker_rd_addr(ker_rd_addr),
        .ker_rd_data(ker_rd_data),
        .acc_clear_start(acc_clear_start),
        .acc_clear_busy(acc_clear_busy),
        .acc_op_valid(acc_op_valid),
        .acc_op_addr(acc_op_addr),
        .acc_op_drain(acc_op_drain),
        .acc_op_addend(acc_op_addend),
        .acc_sum(acc_sum),
        .acc_sum_valid(acc_sum_valid),
        .lvl_wr_en(lvl_wr_en),
        .lvl_wr_chan(lvl_wr_chan),
        .lvl_wr_data(lvl_wr_data),
        .lvl_rd_chan(lvl_rd_chan),
        .lvl_rd_data(lvl_rd_data),
        .evt_edge(evt_edge),
        .evt_late(evt_late),
        .evt_htw_valid(evt_htw_valid),
        .evt_htw(evt_htw),
        .frame_bus_valid(frame_bus_valid),
        .frame_bus_group(frame_bus_group),
        .frame_bus_samples(frame_bus_samples),
        .frame_load(frame_load)
    );

    // output side of the channel slices: each takes its sample from the group bus, and
    // frame_load loads the frame at the edge where smp_o_valid rises
    logic [255:0] staging = 256'd0;
    logic [255:0] smp_o_data = 256'd0;
    logic         smp_o_valid = 1'b0;

    always @(posedge clk) begin
        if (frame_bus_valid)
            staging[64 * frame_bus_group +: 64] <= frame_bus_samples;
        if (frame_load)
            smp_o_data <= staging;
        smp_o_valid <= frame_load;
    end

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb++) begin : gen_bank
            ebc_kernel u_ker (
                .clk(clk),
                .rst_n(rst_n),
                .tst_scan_en(1'b0),
                .rd_en(ker_rd_en[gb]),
                .rd_addr(ker_rd_addr[8 * gb +: 8]),
                .cfg_en(cfg_en),
                .cfg_we(cfg_we),
                .cfg_addr(cfg_addr),
                .cfg_wdata(cfg_wdata[gb]),
                .rd_data(ker_rd_data[32 * gb +: 32])
            );

            ebc_accbank u_acc (
                .clk(clk),
                .rst_n(rst_n),
                .tst_scan_en(1'b0),
                .clear_start(acc_clear_start),
                .clear_busy(acc_clear_busy[gb]),
                .op_valid(acc_op_valid[gb]),
                .op_addr(acc_op_addr[8 * gb +: 8]),
                .op_drain(acc_op_drain[gb]),
                .op_addend(acc_op_addend[24 * gb +: 24]),
                .sum_out(acc_sum[24 * gb +: 24]),
                .sum_valid(acc_sum_valid[gb])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!head_valid || head_pop) begin
            if (event_queue.size() > 0) begin
                head_data <= event_queue.pop_front();
                head_arrival <= stamp_queue.pop_front();
                head_arrival_d <= arrival_d_queue.pop_front();
                head_valid <= 1'b1;
            end else begin
                head_valid <= 1'b0;
            end
        end
    end

    // checks
    int cycle = 0;
    int checks = 0;
    int errors = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors <= 30)
                $display("engine_tb(LANES=%0d): FAIL at cycle %0d: %s", LANES, cycle, what);
        end
    endtask

    // arithmetic of the specification, section 3
    function automatic int sext(input int value, input int bits);
        return (value <<< (32 - bits)) >>> (32 - bits);
    endfunction

    function automatic int saturate(input int value, input int bits);
        int high;
        int low;
        high = (1 << (bits - 1)) - 1;
        low = -(1 << (bits - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    logic [31:0] kernel_word [0:3][0:255];

    function automatic int tap_product(input int phase, input int weight, input int tap, input int step);
        logic [31:0] word;
        int coef;
        int slope;
        int k;
        int m;
        word = kernel_word[tap % 4][8 * phase + tap / 4];
        coef = sext(int'(word[31:16]), 16);
        slope = sext(int'(word[15:0]), 16);
        k = coef + ((slope * weight) >>> 5);
        m = k * step;
        return (m + 64) >>> 7;
    endfunction

    // reference state
    int acc_model [0:15][0:63];
    int pend_model [0:15][0:63];
    int level_model [0:15];
    logic [255:0] frame_model;

    int run_count = 0;
    bit was_running = 1'b0;
    int frame_pos = 0;
    int period = 0;

    // slot queue as the bench sees it, in pop order
    logic [31:0] flight_event [0:7];
    int          flight_group [0:7];
    int          flight_count = 0;
    bit          new_edge = 1'b0;

    bit          head_seen = 1'b0;
    int          head_first = 0;
    bit          expect_edge = 1'b0;
    bit          expect_late = 1'b0;
    int          expect_htw [int];
    logic [255:0] expect_frame [int];
    logic [95:0] expect_sums [int];
    logic [95:0] sums_model;

    // statistics
    int pops_taken = 0;
    int pops_late = 0;
    int frames_seen = 0;
    int flushed = 0;
    int bypass_pairs = 0;
    int htw_max = 0;
    int slots_full = 0;
    int clear_cycles = 0;
    int wrapped_late = 0;
    int aged_late = 0;
    int clear_flushed = 0;

    function automatic int drained(input int chan, input int pos, input int per);
        if (pos > 8 * (chan / 4) + 4)
            return per % 64;
        return (per + 63) % 64;
    endfunction

    // arrival stamp of a cycle of the run: four times the period plus the drain
    // groups whose drain cycle is at or before f, modulo 256
    function automatic logic [7:0] stamp_of(input int pos, input int per);
        int groups;
        groups = 0;
        for (int q = 0; q < 4; q++)
            if (pos >= 8 * q + 4)
                groups++;
        return 8'((4 * per + groups) % 256);
    endfunction

    task automatic start_run();
        for (int c = 0; c < 16; c++)
            for (int n = 0; n < 64; n++) begin
                acc_model[c][n] = 0;
                pend_model[c][n] = 0;
            end
        flight_count = 0;
        new_edge = 1'b0;
        head_seen = 1'b0;
        expect_frame.delete();
        expect_htw.delete();
        expect_sums.delete();
    endtask

    // bank b holds channel 4q + ((b - s) mod 4)
    task automatic model_drain(input int group, input int smp);
        for (int i = 0; i < 4; i++) begin
            int c;
            int y;
            c = 4 * group + i;
            sums_model[24 * ((i + smp) % 4) +: 24] = 24'(acc_model[c][smp]);
            level_model[c] = saturate(level_model[c] + pend_model[c][smp], 20);
            pend_model[c][smp] = 0;
            y = saturate(level_model[c] + ((acc_model[c][smp] + 128) >>> 8), 16);
            acc_model[c][smp] = 0;
            frame_model[16 * c +: 16] = y[15:0];
        end
    endtask

    task automatic model_pop(input logic [31:0] ev, input bit taken, input int d);
        int chan;
        int step;
        int index;
        int frac;
        int n0;
        int phi;
        chan = int'(ev[31:28]);
        step = sext(int'(ev[27:16]), 12);
        index = int'(ev[15:10]);
        frac = int'(ev[9:0]);
        n0 = (frac == 0) ? index : (index + 1) % 64;
        phi = (1024 - frac) % 1024;
        if (taken) begin
            pend_model[chan][n0] += step;
            for (int j = 0; j < 32; j++) begin
                int n;
                n = (n0 + j) % 64;
                acc_model[chan][n] = sext(acc_model[chan][n] + tap_product(phi / 32, phi % 32, j, step), 24);
            end
        end else begin
            pend_model[chan][(d + 1) % 64] += step;
        end
    endtask

    // cycle monitor at the falling edge, where every DUT output is settled
    always @(negedge clk) begin
        if (rst_n)
            monitor();
    end

    task automatic monitor();
        bit pop_expected;
        bit taken;
        bit late;
        int d;
        int chan;
        int n0;
        int distance;
        int arrival_distance;
        int age;
        int true_distance;
        int next_pos;
        int next_period;

        cycle++;

        // scheduled outputs are checked before a stop drops what follows
        check(evt_edge == expect_edge, $sformatf("evt_edge %0b, expected %0b", evt_edge, expect_edge));
        check(evt_late == expect_late, $sformatf("evt_late %0b, expected %0b", evt_late, expect_late));
        expect_edge = 1'b0;
        expect_late = 1'b0;
        if (expect_htw.exists(cycle)) begin
            check(evt_htw_valid == 1'b1, "evt_htw_valid missing at the first write");
            check(evt_htw == 8'(expect_htw[cycle]),
                  $sformatf("evt_htw %0d, expected %0d", evt_htw, expect_htw[cycle]));
            if (expect_htw[cycle] > htw_max)
                htw_max = expect_htw[cycle];
            expect_htw.delete(cycle);
        end else begin
            check(evt_htw_valid == 1'b0, "evt_htw_valid without a first write");
        end
        if (expect_frame.exists(cycle)) begin
            check(smp_o_valid == 1'b1, "smp_o_valid missing");
            check(smp_o_data == expect_frame[cycle],
                  $sformatf("frame data\n  got      %064h\n  expected %064h", smp_o_data, expect_frame[cycle]));
            frames_seen++;
            expect_frame.delete(cycle);
        end else begin
            check(smp_o_valid == 1'b0, "smp_o_valid without a frame");
        end
        if (expect_sums.exists(cycle)) begin
            check(acc_sum_valid == 4'hf, "acc_sum_valid missing six cycles after a drain cycle");
            check(acc_sum == expect_sums[cycle],
                  $sformatf("drained sums\n  got      %024h\n  expected %024h", acc_sum, expect_sums[cycle]));
            expect_sums.delete(cycle);
        end

        // RUNNING is ENABLE and not CLEAR_BUSY
        check(running == (enable & ~clear_busy), "running differs from enable and not clear_busy");
        if (clear_busy)
            clear_cycles++;

        // While not running (ENABLE 0 or the clear) every entry is read and discarded
        // (the specification, section 6.1).
        if (!running) begin
            was_running = 1'b0;
            expect_htw.delete();
            expect_frame.delete();
            expect_sums.delete();
            flight_count = 0;
            new_edge = 1'b0;
            head_seen = 1'b0;
            if (head_valid) begin
                check(head_pop == 1'b1, $sformatf("no flush pop while not running (enable %0b, clear_busy %0b)", enable, clear_busy));
                flushed++;
                if (enable)
                    clear_flushed++;
            end else begin
                check(head_pop == 1'b0, "pop while not running");
            end
            return;
        end

        if (!was_running) begin
            was_running = 1'b1;
            run_count = 0;
            start_run();
        end
        frame_pos = run_count % 32;
        period = run_count / 32;
        run_count++;
        check(sample == 6'(period % 64), $sformatf("sample %0d, expected %0d", sample, period % 64));
        check(arrival_stamp == stamp_of(frame_pos, period % 64),
              $sformatf("arrival_stamp %0d, expected %0d", arrival_stamp, stamp_of(frame_pos, period % 64)));

        // head classification for the issue cycle P+1
        next_pos = (frame_pos + 1) % 32;
        next_period = period + ((frame_pos == 31) ? 1 : 0);
        taken = 1'b0;
        late = 1'b0;
        d = 0;
        if (head_valid) begin
            chan = int'(head_data[31:28]);
            n0 = (head_data[9:0] == 10'd0) ? int'(head_data[15:10]) : (int'(head_data[15:10]) + 1) % 64;
            d = drained(chan, next_pos, next_period);
            distance = (n0 - d + 64) % 64;
            // section 6.2: the distance is the distance at arrival, read from -30 to 33,
            // less the age in drains of the channel's group
            arrival_distance = (n0 - head_arrival_d + 64) % 64;
            if (arrival_distance >= 34)
                arrival_distance -= 64;
            age = (d - head_arrival_d + 64) % 64;
            true_distance = arrival_distance - age;
            late = (true_distance <= 0) || (true_distance >= 33);
            taken = (true_distance >= 1) && (true_distance <= 2);
            if (taken && !head_seen) begin
                head_seen = 1'b1;
                head_first = cycle;
            end
        end
        pop_expected = head_valid && (next_pos % 8 != 4) && (late || (taken && flight_count < 4));
        if (head_valid && taken && flight_count == 4 && next_pos % 8 != 4)
            slots_full++;
        check(head_pop == pop_expected,
              $sformatf("head_pop %0b, expected %0b (head %08h, f %0d, d %0d, in flight %0d)",
                        head_pop, pop_expected, head_data, frame_pos, d, flight_count));

        // issue: drain, then the edge popped last cycle, then the oldest edge
        if (frame_pos % 8 == 4) begin
            check(u_dut.u_sched.issue_valid == 1'b0, "group issued in a drain cycle");
            model_drain(frame_pos / 8, period % 64);
            expect_sums[cycle + 6] = sums_model;
            if (frame_pos / 8 == 3)
                expect_frame[cycle + 12] = frame_model;
        end else if (flight_count > 0) begin
            int slot;
            logic [31:0] ev;
            int index;
            int frac;
            int phi;
            slot = new_edge ? flight_count - 1 : 0;
            ev = flight_event[slot];
            index = int'(ev[15:10]);
            frac = int'(ev[9:0]);
            phi = (1024 - frac) % 1024;
            check(u_dut.u_sched.issue_valid == 1'b1, "no group issued with edges in flight");
            check(int'(u_dut.u_sched.issue_group) == flight_group[slot],
                  $sformatf("issue group %0d, expected %0d", u_dut.u_sched.issue_group, flight_group[slot]));
            check(u_dut.u_sched.issue_chan == ev[31:28], "issue channel");
            check(u_dut.u_sched.issue_step == ev[27:16], "issue step");
            check(int'(u_dut.u_sched.issue_n0) == ((frac == 0) ? index : (index + 1) % 64), "issue n0");
            check(int'(u_dut.u_sched.issue_phase) == phi / 32, "issue phase");
            check(int'(u_dut.u_sched.issue_weight) == phi % 32, "issue weight");
            flight_group[slot]++;
            if (flight_group[slot] == GROUPS) begin
                check(slot == 0, "an edge other than the oldest finished");
                for (int i = 0; i < flight_count - 1; i++) begin
                    flight_event[i] = flight_event[i + 1];
                    flight_group[i] = flight_group[i + 1];
                end
                flight_count--;
            end
        end else begin
            check(u_dut.u_sched.issue_valid == 1'b0, "group issued with no edge in flight");
        end
        new_edge = 1'b0;

        // pop
        if (head_pop && head_valid) begin
            expect_edge = 1'b1;
            expect_late = late;
            head_seen = 1'b0;
            if (taken) begin
                pops_taken++;
                expect_htw[cycle + 6] = cycle + 6 - head_first;
                flight_event[flight_count] = head_data;
                flight_group[flight_count] = 0;
                flight_count++;
                new_edge = 1'b1;
                for (int i = 0; i < flight_count - 1; i++)
                    if (flight_event[i][31:28] == head_data[31:28])
                        bypass_pairs++;
            end else begin
                pops_late++;
                // late by its age, where (n0 - d) mod 64 alone reads taken or early
                if (distance >= 1 && distance <= 32)
                    wrapped_late++;
                if (arrival_distance >= 1)
                    aged_late++;
            end
            model_pop(head_data, taken, d);
        end
    endtask

    // stimulus, driven just after the rising edge
    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    task automatic push_event(input int chan, input int delta, input int step);
        int d;
        int n0;
        int frac;
        int index;
        d = drained(chan, frame_pos, period);
        n0 = (d + delta) % 64;
        frac = ($urandom_range(7) == 0) ? 0 : $urandom_range(1023, 1);
        index = (frac == 0) ? n0 : (n0 + 63) % 64;
        event_queue.push_back({4'(chan), 12'(step), 6'(index), 10'(frac)});
        // The event arrives in this cycle, run cycle run_count: its stamp is this
        // cycle's, and its distance at arrival counts from d of the next cycle. Events
        // queued while not running are flushed and carry stamp 0.
        if (running) begin
            int run_cycle;
            // the monitor starts the run's cycle count at its first cycle's falling edge
            run_cycle = was_running ? run_count : 0;
            stamp_queue.push_back(stamp_of(run_cycle % 32, (run_cycle / 32) % 64));
            arrival_d_queue.push_back(drained(chan, (run_cycle + 1) % 32, (run_cycle + 1) / 32));
        end else begin
            stamp_queue.push_back(8'd0);
            arrival_d_queue.push_back(0);
        end
    endtask

    function automatic int random_delta();
        int r;
        r = $urandom_range(99);
        if (r < 6)
            return 0;
        if (r < 10)
            return 40;
        if (r < 55)
            return 1;
        if (r < 92)
            return 2;
        return 3;
    endfunction

    function automatic int random_step();
        int r;
        r = $urandom_range(9);
        if (r == 0)
            return 2047;
        if (r == 1)
            return -2048;
        return sext($urandom_range(4095), 12);
    endfunction

    task automatic traffic(input int cycles);
        for (int t = 0; t < cycles; t++) begin
            tick();
            if ($urandom_range(199) == 0) begin
                // burst on one channel: close edges, forwarded in the banks
                int chan;
                chan = $urandom_range(15);
                for (int i = 0; i < 6; i++)
                    push_event(chan, $urandom_range(2, 1), random_step());
            end else if ($urandom_range(9) == 0) begin
                push_event($urandom_range(15), random_delta(), random_step());
            end
        end
    endtask

    // Early heads and late events behind them: up to N events queued, early by up to
    // 32 samples ((n0 - d) mod 64 up to 33 against d of the last cycle, 32 once the
    // channel's group has drained) and late by up to 30 ((n0 - d) mod 64 = 35, 34 at
    // the arrival).
    function automatic int far_delta();
        int r;
        r = $urandom_range(99);
        if (r < 3)
            return $urandom_range(33, 3);
        if (r < 30)
            return $urandom_range(63, 35);
        if (r < 35)
            return 0;
        return $urandom_range(2, 1);
    endfunction

    task automatic far_traffic(input int cycles);
        for (int t = 0; t < cycles; t++) begin
            tick();
            if ($urandom_range(9) == 0 && event_queue.size() < N)
                push_event($urandom_range(15), far_delta(), random_step());
        end
    endtask

    task automatic write_levels();
        for (int c = 0; c < 16; c++) begin
            int value;
            if (c == 15)
                value = 524000;
            else if (c == 14)
                value = -524000;
            else
                value = $urandom_range(60000) - 30000;
            tick();
            lvl_wr_en = 1'b1;
            lvl_wr_chan = 4'(c);
            lvl_wr_data = 20'(value);
            level_model[c] = value;
        end
        tick();
        lvl_wr_en = 1'b0;
    endtask

    task automatic check_levels();
        for (int c = 0; c < 16; c++) begin
            lvl_rd_chan = 4'(c);
            #1;
            check(sext(int'(lvl_rd_data), 20) == level_model[c],
                  $sformatf("LEVEL[%0d] %0d, expected %0d", c, sext(int'(lvl_rd_data), 20), level_model[c]));
        end
    endtask

    task automatic load_kernels();
        for (int w = 0; w < 256; w++) begin
            tick();
            cfg_en = 1'b1;
            cfg_we = 1'b1;
            cfg_addr = 8'(w);
            for (int b = 0; b < 4; b++) begin
                kernel_word[b][w] = $urandom;
                cfg_wdata[b] = kernel_word[b][w];
            end
        end
        tick();
        cfg_en = 1'b0;
        cfg_we = 1'b0;
        // read back a few words through the read register (data two cycles after the read)
        for (int w = 0; w < 256; w += 37) begin
            tick();
            cfg_en = 1'b1;
            cfg_addr = 8'(w);
            tick();
            cfg_en = 1'b0;
            tick();
            for (int b = 0; b < 4; b++)
                check(ker_rd_data[32 * b +: 32] == kernel_word[b][w],
                      $sformatf("kernel bank %0d word %0d read back %08h, expected %08h",
                                b, w, ker_rd_data[32 * b +: 32], kernel_word[b][w]));
        end
    endtask

    task automatic wait_running();
        int limit;
        clear_cycles = 0;
        limit = 0;
        while (!running && limit < 1000) begin
            tick();
            limit++;
        end
        check(running == 1'b1, "not running after enable");
        check(clear_cycles == 257, $sformatf("clear_busy for %0d cycles after enable, expected 257", clear_cycles));
    endtask

    task automatic drain_out();
        int limit;
        limit = 0;
        while ((event_queue.size() > 0 || head_valid || flight_count > 0) && limit < 20000) begin
            tick();
            limit++;
        end
        repeat (80) tick();
    endtask

    initial begin
        for (int b = 0; b < 4; b++)
            cfg_wdata[b] = 32'd0;
        repeat (4) tick();
        rst_n = 1'b1;

        // reset clear, then configuration while disabled
        repeat (300) tick();
        check(clear_busy == 1'b0, "clear not done 300 cycles after reset");
        load_kernels();
        write_levels();
        check_levels();

        // events queued while disabled are flushed, not counted
        for (int i = 0; i < 5; i++)
            push_event($urandom_range(15), 1, 100);
        repeat (20) tick();
        check(event_queue.size() == 0 && !head_valid, "queue not flushed while disabled");
        check(flushed == 5, $sformatf("%0d events flushed, expected 5", flushed));

        // first run
        enable = 1'b1;
        wait_running();
        traffic(6000);
        drain_out();

        // stop in traffic: in-flight edges and the partial frame are dropped
        traffic(1000);
        enable = 1'b0;
        repeat (40) tick();
        check(event_queue.size() == 0 && !head_valid, "queue not flushed after disable");
        check_levels();
        write_levels();
        check_levels();

        // ENABLE 0 for 3 cycles with 40 events queued behind an early head: the flush
        // runs on through the clear, so the new run finds the queue empty
        enable = 1'b1;
        wait_running();
        push_event(3, 32, 500);
        for (int i = 0; i < 40; i++)
            push_event(3, 2, i + 1);
        repeat (40) tick();
        enable = 1'b0;
        repeat (3) tick();
        enable = 1'b1;
        wait_running();
        check(event_queue.size() == 0 && !head_valid, "queue not flushed by the end of the clear");
        check(clear_flushed > 0, "no entry flushed during the clear");
        repeat (64 * 32) tick();
        check_levels();

        // A late event behind an early head, then the same 20 and 1 samples late: each
        // pops as late once the early one has left the head
        push_event(2, 32, 10);
        tick();
        push_event(9, 60, 1000);
        repeat (33 * 32) tick();
        push_event(2, 32, 10);
        tick();
        push_event(9, 45, -1000);
        repeat (33 * 32) tick();
        push_event(2, 32, 10);
        tick();
        push_event(9, 0, 7);
        drain_out();
        check(wrapped_late >= 2, $sformatf("%0d late pops that (n0 - d) mod 64 alone reads as taken or early, expected 2 or more", wrapped_late));

        // early heads with up to N events behind them
        far_traffic(40000);
        drain_out();

        // second run, saturated: the queue never empties
        enable = 1'b0;
        repeat (3) tick();
        enable = 1'b1;
        wait_running();
        for (int t = 0; t < 4000; t++) begin
            tick();
            if (event_queue.size() < 2)
                push_event($urandom_range(15), $urandom_range(3, 1), random_step());
        end
        drain_out();
        traffic(3000);
        drain_out();

        $display("engine_tb(LANES=%0d): %0d taken, %0d late (%0d late by age, %0d of them read taken or early by (n0 - d) mod 64), %0d flushed (%0d in a clear), %0d frames, %0d same-channel pairs in flight, %0d cycles with all slots full, largest head_to_write %0d",
                 LANES, pops_taken, pops_late, aged_late, wrapped_late, flushed, clear_flushed, frames_seen, bypass_pairs, slots_full, htw_max);
        check(pops_taken > 500 && pops_late > 20 && frames_seen > 300 && bypass_pairs > 50 && slots_full > 100
              && wrapped_late > 10 && clear_flushed > 0,
              "coverage of the run too small");
        $display("engine_tb(LANES=%0d): %0d checks, %0d errors", LANES, checks, errors);
        if (errors == 0)
            $display("engine_tb(LANES=%0d): PASS", LANES);
        else
            $display("engine_tb(LANES=%0d): FAIL", LANES);
        $finish;
    end

endmodule
