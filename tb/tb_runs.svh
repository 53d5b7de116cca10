// Runs of the bench, selected by +test=NAME

// Reset pulse of 100 ns with all clocks running, then wait for the core
task automatic bench_reset();
    logic [31:0] status;
    bit error;
    int cycles;
    int polls;
    #1.7;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    polls = 0;
    do begin
        apb_access(1'b0, A_STATUS, 32'h0, status, error, cycles);
        polls++;
    end while ((error || status[0]) && polls < 100);
    if (error || status[0]) begin
        fail("the core did not leave reset and its accumulator clear");
        finish_run();
    end
endtask

task automatic load_kernel_apb();
    load_kernel_vectors();
    for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < 256; word++) begin
            apb_write(A_KERNEL + 13'(1024 * bank + 4 * word), kernel_mem[256 * bank + word]);
        end
    end
endtask

task automatic print_lanes();
    logic [31:0] info;
    apb_read(A_INFO, info);
    $display("FIGURE lanes %0d", info[3:0]);
endtask

// Run-specific actions called from the vectors
localparam int HOOK_FULL_QUEUE = 1;
localparam int HOOK_RESET = 2;
localparam int HOOK_DISABLE = 3;

task automatic run_hook(input int id);
    case (id)
        HOOK_FULL_QUEUE: full_queue_armed = 1'b1;
        HOOK_RESET: reset_in_traffic();
        HOOK_DISABLE: disable_in_traffic();
        default: fail($sformatf("hook %0d has no action", id));
    endcase
endtask

// Plain traffic run: kernel, one segment, frames and counters, HTW_MAX
task automatic traffic_run(input string segment);
    bench_reset();
    load_kernel_apb();
    start_segment(segment);
    play_segment();
    finish_segment();
    report_htw();
endtask

// 1. Workload: saturated phase for the edge interval, paced phase of
// section 8 for head_to_write, output frames and loopback crossings
task automatic run_workload();
    bench_reset();
    print_lanes();
    load_kernel_apb();
    start_segment("workload_0");
    play_segment();
    finish_segment();
    if (edge_interval == 0.0) begin
        fail("the saturated phase did not measure the edge interval");
    end
    report_htw();
endtask

// 2. Close edges on one channel: bypass distances 1, 2, 3 and more
task automatic run_close();
    traffic_run("close_0");
endtask

// 3. Window classes (DR-2, DR-6) and late edges, LATE_COUNT checked
task automatic run_window();
    traffic_run("window_0");
endtask

// 4. Full inbound queue (DR-5): lnk_i_ready falls at N queued entries
bit full_queue_armed = 1'b0;
bit full_queue_checked = 1'b0;

initial begin
    forever begin
        @(posedge clk_link);
        if (full_queue_armed) begin
            full_queue_armed = 1'b0;
            check_full_queue();
        end
    end
end

task automatic check_full_queue();
    longint base;
    longint fell_at;
    int waited;
    int high_cycles;
    int entries;
    entries = par_mem[P_N];
    base = accept_count;

    // Until the early head edge is accepted
    waited = 0;
    while (accept_count == base && waited < 400) begin
        @(negedge clk_link);
        waited++;
    end

    // Until lnk_i_ready is first low with an event offered
    waited = 0;
    forever begin
        @(negedge clk_link);
        waited++;
        if ((lnk_i_valid === 1'b1 && lnk_i_ready !== 1'b1) || waited >= 600) begin
            break;
        end
    end
    fell_at = accept_count - base;

    // It stays low while the head edge waits
    high_cycles = 0;
    repeat (150) begin
        @(negedge clk_link);
        if (lnk_i_ready !== 1'b0) begin
            high_cycles++;
        end
    end
    $display("full queue: lnk_i_ready fell after %0d accepted events (the waiting head edge and %0d queued), N = %0d",
             fell_at, fell_at - 1, entries);
    if (fell_at != entries + 1) begin
        fail($sformatf("lnk_i_ready fell with %0d events queued behind the head, not N = %0d (section 6.1, 6.6)",
                       fell_at - 1, entries));
    end
    if (high_cycles != 0) begin
        fail($sformatf("lnk_i_ready high in %0d of 150 link cycles while the queue held N entries", high_cycles));
    end
    full_queue_checked = 1'b1;
endtask

task automatic run_fullqueue();
    traffic_run("fullqueue_0");
    if (!full_queue_checked) begin
        fail("the full-queue check did not run");
    end
endtask

// 5. Crossing detector, with the outbound queue held full
task automatic run_crossing();
    int first;
    int stop;
    int total;
    int kept;
    int bad;
    int expected_index;
    logic [31:0] status;
    bench_reset();
    load_kernel_apb();
    start_segment("crossing_0");
    play_segment();
    finish_segment();
    repeat (400) begin
        @(posedge clk_link);
    end

    // Received: every event before the full phase, the first ones of it, every one after
    first = par_mem[P_XDROP_FIRST];
    stop = par_mem[P_XDROP_END];
    total = par_mem[P_XOUT];
    kept = xout_count - (first + total - stop);
    $display("outbound queue held full: %0d of %0d events kept, %0d dropped", kept, stop - first, stop - first - kept);
    if (kept < 1 || kept >= stop - first) begin
        fail($sformatf("%0d outbound events received of %0d; with lnk_o_ready low for %0d events some must be dropped",
                       xout_count, total, stop - first));
    end else begin
        bad = 0;
        for (int i = 0; i < xout_count; i++) begin
            expected_index = i < first + kept ? i : i - first - kept + stop;
            if (xout_got[i] !== xout_mem[expected_index]) begin
                bad++;
                if (bad <= 6) begin
                    fail($sformatf("outbound event %0d: got %08h, model %08h (model event %0d)",
                                   i, xout_got[i], xout_mem[expected_index], expected_index));
                end
            end
        end
        $display("OUTBOUND %s: %0d events compared with the model, %0d differ", segment_name, xout_count, bad);
        apb_expect(A_XOUT_COUNT, xout_count, "XOUT_COUNT");
        apb_expect(A_XDROP_COUNT, stop - first - kept, "XDROP_COUNT");
    end
    apb_read(A_STATUS, status);
    if (status[21:16] != par_mem[P_IN_INDEX][5:0]) begin
        fail($sformatf("STATUS.IN_INDEX %0d, model %0d", status[21:16], par_mem[P_IN_INDEX]));
    end
    report_htw();
endtask

// 6. APB registers, kernel load and readback, error responses of section 9
task automatic run_apb();
    logic [31:0] data;
    logic [31:0] info;
    logic [31:0] status;
    bit error;
    bit first_error;
    bit write_error;
    int cycles;
    int tries;
    int groups;
    logic [12:0] unmapped [12];
    logic [31:0] patterns [4];

    // Access in the first APB cycle after rst_n rises: an answer or an error at once
    #1.7;
    rst_n = 1'b0;
    #100.0;
    @(posedge clk_apb);
    #3.0;
    rst_n = 1'b1;
    apb_access(1'b0, A_INFO, 32'h0, info, first_error, cycles);
    $display("first access after reset: INFO read %s after %0d cycles", first_error ? "failed" : "answered", cycles);
    if (first_error && (cycles > 3 || info !== 32'h0)) begin
        fail($sformatf("first access after reset failed after %0d cycles with data %08h, not at once with 0", cycles, info));
    end
    apb_access(1'b1, A_THRESH + 13'd20, 32'h1234_5678, data, write_error, cycles);
    tries = 0;
    do begin
        apb_access(1'b0, A_INFO, 32'h0, info, error, cycles);
        tries++;
    end while (error && tries < 50);
    if (error) begin
        fail("APB accesses still fail 50 accesses after reset");
        finish_run();
    end
    apb_expect(A_THRESH + 13'd20, write_error ? 32'h0 : 32'h1234_5678, "THRESH[5] written in the second access after reset");

    // INFO, section 9 and 6.6
    groups = info[3:0] == 0 ? 1 : (32 + info[3:0] - 1) / info[3:0];
    $display("INFO %08h: LANES %0d, N %0d, W %0d", info, info[3:0], info[15:8], info[23:16]);
    if (info[3:0] < 2 || info[3:0] > 4 || info[15:8] != 840 / groups - 16 || info[23:16] != 2
        || info[7:4] != 0 || info[31:24] != 0) begin
        fail($sformatf("INFO %08h: LANES 2 to 4, N = floor(840 / G) - 16 and W = 2 expected", info));
    end

    // Reset values once the accumulator clear is over
    tries = 0;
    do begin
        apb_read(A_STATUS, status);
        tries++;
    end while (status[0] && tries < 100);
    apb_expect(A_STATUS, 32'h0, "STATUS after reset and clear");
    apb_expect(A_CTRL, 32'h0, "CTRL after reset");
    apb_expect(A_EDGE_COUNT, 32'h0, "EDGE_COUNT after reset");
    apb_expect(A_LATE_COUNT, 32'h0, "LATE_COUNT after reset");
    apb_expect(A_XOUT_COUNT, 32'h0, "XOUT_COUNT after reset");
    apb_expect(A_XDROP_COUNT, 32'h0, "XDROP_COUNT after reset");
    apb_expect(A_HTW_MAX, 32'h0, "HTW_MAX after reset");
    for (int c = 0; c < 16; c++) begin
        if (c != 5) begin
            apb_expect(A_THRESH + 13'(4 * c), 32'h0, $sformatf("THRESH[%0d] after reset", c));
        end
        apb_expect(A_LEVEL + 13'(4 * c), 32'h0, $sformatf("LEVEL[%0d] after reset", c));
    end

    // Read-write registers
    apb_write(A_CTRL, 32'h2);
    apb_expect(A_CTRL, 32'h2, "CTRL with XDET_ENABLE alone");
    apb_write(A_CTRL, 32'h0);
    patterns[0] = 32'h8000_7fff;
    patterns[1] = 32'h7fff_8000;
    patterns[2] = 32'h1234_edcb;
    patterns[3] = 32'hffff_0000;
    for (int c = 0; c < 16; c++) begin
        apb_write(A_THRESH + 13'(4 * c), patterns[c % 4] ^ 32'(c));
    end
    for (int c = 0; c < 16; c++) begin
        apb_expect(A_THRESH + 13'(4 * c), patterns[c % 4] ^ 32'(c), $sformatf("THRESH[%0d]", c));
    end
    apb_write(A_LEVEL, 32'h0008_0000);
    apb_expect(A_LEVEL, 32'hfff8_0000, "LEVEL[0] = -524288 reads sign-extended");
    apb_write(A_LEVEL + 13'd4, 32'habc7_ffff);
    apb_expect(A_LEVEL + 13'd4, 32'h0007_ffff, "LEVEL[1] keeps bits [19:0] of the write");
    apb_write(A_LEVEL + 13'd8, 32'h000f_ffff);
    apb_expect(A_LEVEL + 13'd8, 32'hffff_ffff, "LEVEL[2] = -1 reads sign-extended");
    for (int c = 0; c < 3; c++) begin
        apb_write(A_LEVEL + 13'(4 * c), 32'h0);
    end

    // Error responses with ENABLE 0: addresses not in the table, read-only registers
    unmapped[0] = 13'h00c;
    unmapped[1] = 13'h024;
    unmapped[2] = 13'h03c;
    unmapped[3] = 13'h0c0;
    unmapped[4] = 13'h0fc;
    unmapped[5] = 13'h100;
    unmapped[6] = 13'h800;
    unmapped[7] = 13'hffc;
    unmapped[8] = 13'h001;
    unmapped[9] = 13'h042;
    unmapped[10] = 13'h083;
    unmapped[11] = 13'h1002;
    foreach (unmapped[i]) begin
        apb_expect_error(1'b0, unmapped[i], 32'h0, "read of an address not in the table", cycles);
        apb_expect_error(1'b1, unmapped[i], 32'hffff_ffff, "write of an address not in the table", cycles);
    end
    apb_expect(A_THRESH, patterns[0], "THRESH[0] after a failed write to 0x042");
    apb_expect(A_LEVEL, 32'h0, "LEVEL[0] after a failed write to 0x083");
    apb_expect_error(1'b1, A_STATUS, 32'hffff_ffff, "write of STATUS", cycles);
    apb_expect_error(1'b1, A_INFO, 32'h0, "write of INFO", cycles);
    apb_expect(A_INFO, info, "INFO after a failed write");
    apb_expect(A_STATUS, 32'h0, "STATUS after a failed write");
    apb_expect(A_CTRL, 32'h0, "CTRL after failed writes");

    // Kernel load and readback
    load_kernel_apb();
    for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < 256; word++) begin
            apb_read(A_KERNEL + 13'(1024 * bank + 4 * word), data);
            if (data !== kernel_mem[256 * bank + word]) begin
                fail($sformatf("KERNEL[%0d][%0d] reads %08h, written %08h", bank, word, data, kernel_mem[256 * bank + word]));
            end
        end
    end

    // Running: LEVEL writes and KERNEL accesses fail, reads of LEVEL work
    for (int c = 0; c < 16; c++) begin
        apb_write(A_THRESH + 13'(4 * c), 32'h0);
    end
    start_segment("apb_0");
    apb_read(A_STATUS, status);
    if (status[1:0] != 2'b10) begin
        fail($sformatf("STATUS %08h while running: RUNNING 1 and CLEAR_BUSY 0 expected", status));
    end
    apb_expect_error(1'b1, A_LEVEL + 13'd12, 32'h0000_1234, "LEVEL write with ENABLE 1", cycles);
    apb_expect(A_LEVEL + 13'd12, par_mem[P_LEVEL + 3] | (par_mem[P_LEVEL + 3][19] ? 32'hfff0_0000 : 32'h0),
               "LEVEL[3] read with ENABLE 1 after a failed write");
    apb_expect_error(1'b0, A_KERNEL + 13'd8, 32'h0, "KERNEL read with ENABLE 1", cycles);
    apb_expect_error(1'b1, A_KERNEL + 13'd8, 32'hdead_beef, "KERNEL write with ENABLE 1", cycles);
    play_segment();
    finish_segment();
    report_htw();

    // Counters: a write clears, without an error
    apb_read(A_EDGE_COUNT, data);
    if (data == 0) begin
        fail("EDGE_COUNT is 0 after traffic");
    end
    apb_write(A_EDGE_COUNT, 32'h5555_5555);
    apb_expect(A_EDGE_COUNT, 32'h0, "EDGE_COUNT after a write");
    apb_write(A_HTW_MAX, 32'h1);
    apb_expect(A_HTW_MAX, 32'h0, "HTW_MAX after a write");
    apb_write(A_LATE_COUNT, 32'h0);
    apb_write(A_XOUT_COUNT, 32'h0);
    apb_write(A_XDROP_COUNT, 32'h0);

    // Stopped: the failed kernel write changed nothing
    apb_write(A_CTRL, 32'h0);
    apb_expect(A_KERNEL + 13'd8, kernel_mem[2], "KERNEL[0][2] after a failed write");
    frames_expected = 1'b0;
endtask

// 7. APB with clk_core stopped (DR-4, R2-2)
task automatic run_corestop();
    logic [31:0] data;
    bit error;
    int cycles;
    int tries;
    int ready_high;
    bench_reset();
    load_kernel_apb();

    // Core domain held in reset by its stopped clock: accesses fail at once
    core_clock_on = 1'b0;
    #50.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    repeat (4) begin
        @(posedge clk_apb);
    end
    apb_expect_error(1'b0, A_INFO, 32'h0, "read with the core domain in reset", cycles);
    if (cycles > 3) begin
        fail($sformatf("read with the core in reset failed after %0d cycles, not at once", cycles));
    end
    apb_expect_error(1'b1, A_THRESH + 13'd8, 32'h0bad_0002, "write with the core domain in reset", cycles);
    if (cycles > 3) begin
        fail($sformatf("write with the core in reset failed after %0d cycles, not at once", cycles));
    end
    ready_high = 0;
    repeat (100) begin
        @(negedge clk_link);
        if (lnk_i_ready !== 1'b0) begin
            ready_high++;
        end
    end
    if (ready_high != 0) begin
        fail($sformatf("lnk_i_ready high in %0d of 100 link cycles with the core domain in reset", ready_high));
    end
    core_clock_on = 1'b1;
    tries = 0;
    do begin
        apb_access(1'b0, A_STATUS, 32'h0, data, error, cycles);
        tries++;
    end while ((error || data[0]) && tries < 100);
    apb_expect(A_THRESH + 13'd8, 32'h0, "THRESH[2] after a write that failed in core reset");

    // Time-out of a write, then an access while it is outstanding
    apb_write(A_THRESH + 13'd4, 32'h0bad_f00d);
    core_clock_on = 1'b0;
    #50.0;
    apb_expect_error(1'b1, A_THRESH + 13'd12, 32'h1111_2222, "write with clk_core stopped", cycles);
    $display("time-out: write with clk_core stopped ended with apb_pslverr after %0d access cycles", cycles);
    if (cycles < 64 || cycles > 66) begin
        fail($sformatf("time-out after %0d access cycles, not 64 (section 9)", cycles));
    end
    apb_expect_error(1'b1, A_THRESH + 13'd16, 32'h3333_4444, "write while a timed-out access is outstanding", cycles);
    if (cycles > 3) begin
        fail($sformatf("write behind a timed-out access failed after %0d cycles, not at once", cycles));
    end
    apb_expect_error(1'b0, A_THRESH + 13'd4, 32'h0, "read while a timed-out access is outstanding", cycles);
    if (cycles > 3) begin
        fail($sformatf("read behind a timed-out access failed after %0d cycles, not at once", cycles));
    end
    core_clock_on = 1'b1;
    repeat (20) begin
        @(posedge clk_apb);
    end
    apb_expect(A_THRESH + 13'd16, 32'h0, "THRESH[4], written while a timed-out access was outstanding");
    apb_read(A_THRESH + 13'd12, data);
    $display("the timed-out write of THRESH[3] %s", data == 32'h1111_2222 ? "took effect once the core answered" : "had no effect");
    if (data != 32'h1111_2222 && data != 32'h0) begin
        fail($sformatf("THRESH[3] reads %08h after the timed-out write of 11112222", data));
    end

    // Time-out of a read: its late acknowledge must not answer the next access
    core_clock_on = 1'b0;
    #50.0;
    apb_expect_error(1'b0, A_STATUS, 32'h0, "read with clk_core stopped", cycles);
    if (cycles < 64 || cycles > 66) begin
        fail($sformatf("time-out after %0d access cycles, not 64 (section 9)", cycles));
    end
    core_clock_on = 1'b1;
    tries = 0;
    do begin
        apb_access(1'b0, A_THRESH + 13'd4, 32'h0, data, error, cycles);
        tries++;
        if (error && cycles > 3) begin
            fail($sformatf("access after clk_core restarted failed after %0d cycles", cycles));
        end
    end while (error && tries < 20);
    $display("after clk_core restarted: %0d accesses failed before one was answered", tries - 1);
    if (error) begin
        fail("accesses still fail 20 accesses after clk_core restarted");
    end else if (data !== 32'h0bad_f00d) begin
        fail($sformatf("first answered read of THRESH[1] after the time-out returned %08h, not 0badf00d", data));
    end
    for (int c = 1; c < 5; c++) begin
        apb_write(A_THRESH + 13'(4 * c), 32'h0);
    end

    start_segment("corestop_0");
    play_segment();
    finish_segment();
    report_htw();
endtask

// 8. Reset during traffic (DR-3), stopped-clock reset (R2-4), ENABLE 0 and 1 in traffic
task automatic reset_in_traffic();
    frames_expected = 1'b0;
    #0.9;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    $display("rst_n pulsed for 100 ns during traffic with edges queued");
endtask

task automatic disable_in_traffic();
    logic [31:0] status;
    int waited;
    int ready_high;
    apb_write(A_CTRL, 32'h0);
    frames_expected = 1'b0;
    waited = 0;
    while (lnk_i_ready !== 1'b0 && waited < 20) begin
        @(negedge clk_link);
        waited++;
    end
    ready_high = 0;
    repeat (100) begin
        @(negedge clk_link);
        if (lnk_i_ready !== 1'b0) begin
            ready_high++;
        end
    end
    if (waited >= 20 || ready_high != 0) begin
        fail("lnk_i_ready not held low after ENABLE was written 0 (section 6.1)");
    end
    apb_read(A_STATUS, status);
    if (status[1] !== 1'b0) begin
        fail($sformatf("STATUS %08h: RUNNING after ENABLE was written 0", status));
    end
    $display("ENABLE written 0 with edges queued; smp_o_valid and lnk_i_ready stay low");
endtask

task automatic check_ready_low(input int cycles, input string what);
    int ready_high;
    ready_high = 0;
    repeat (cycles) begin
        @(negedge clk_link);
        if (lnk_i_ready !== 1'b0) begin
            ready_high++;
        end
    end
    if (ready_high != 0) begin
        fail($sformatf("lnk_i_ready high in %0d of %0d link cycles %s", ready_high, cycles, what));
    end
endtask

task automatic wait_core_ready();
    logic [31:0] status;
    bit error;
    int cycles;
    int tries;
    tries = 0;
    do begin
        apb_access(1'b0, A_STATUS, 32'h0, status, error, cycles);
        tries++;
    end while ((error || status[0]) && tries < 100);
    if (error || status[0]) begin
        fail("the core did not leave reset and its accumulator clear");
        finish_run();
    end
endtask

task automatic run_reset();
    logic [31:0] data;
    int cycles;
    bench_reset();
    load_kernel_apb();
    start_segment("reset_0");
    play_segment();
    finish_segment();

    // After the reset: disabled, registers 0
    wait_core_ready();
    check_ready_low(50, "after reset with ENABLE 0");
    apb_expect(A_CTRL, 32'h0, "CTRL after reset in traffic");
    apb_expect(A_EDGE_COUNT, 32'h0, "EDGE_COUNT after reset in traffic");
    apb_expect(A_LEVEL, 32'h0, "LEVEL[0] after reset in traffic");

    // rst_n with clk_core stopped: the core stays in reset, lnk_i_ready low
    core_clock_on = 1'b0;
    #50.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    check_ready_low(100, "after rst_n rose with clk_core stopped (R2-4)");
    apb_expect_error(1'b0, A_CTRL, 32'h0, "read with clk_core stopped in reset", cycles);
    core_clock_on = 1'b1;
    wait_core_ready();
    check_ready_low(50, "after the core left reset with ENABLE 0");

    // Kernel banks keep their contents over a reset, section 10.1
    for (int word = 0; word < 256; word += 17) begin
        for (int bank = 0; bank < 4; bank++) begin
            apb_read(A_KERNEL + 13'(1024 * bank + 4 * word), data);
            if (data !== kernel_mem[256 * bank + word]) begin
                fail($sformatf("KERNEL[%0d][%0d] reads %08h after reset, loaded %08h", bank, word, data,
                               kernel_mem[256 * bank + word]));
            end
        end
    end

    // Traffic from a cleared state, then ENABLE 0 with edges queued
    start_segment("reset_1");
    play_segment();
    finish_segment();
    repeat (200) begin
        @(posedge clk_core);
    end

    // ENABLE 1 again: levels kept, sums cleared, queued edges dropped
    start_segment("reset_2");
    play_segment();
    finish_segment();
    report_htw();
endtask

// 9. Level and output saturation at both ends
task automatic run_saturation();
    traffic_run("saturation_0");
endtask
