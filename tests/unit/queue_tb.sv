// Unit bench of ebc_queue with ebc_link_rx: order, empty, full, threshold, latency and
// arrival stamps. Clock periods come from +wr_period_ps and +rd_period_ps.
`timescale 1ns/1ps

module queue_tb;

    localparam integer N = 89;
    localparam integer DEPTH = 256;
    localparam integer RANDOM_WORDS = 3000;

    integer wr_period_ps = 8000;
    integer rd_period_ps = 6998;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg rst_n = 1'b0;
    wire wr_rst_n;
    wire rd_rst_n;

    initial begin
        void'($value$plusargs("wr_period_ps=%d", wr_period_ps));
        void'($value$plusargs("rd_period_ps=%d", rd_period_ps));
        forever #(wr_period_ps * 0.0005) wr_clk = ~wr_clk;
    end

    initial begin
        #(0.3);
        forever #(rd_period_ps * 0.0005) rd_clk = ~rd_clk;
    end

    ebc_rstsync u_wr_rst (
        .clk(wr_clk),
        .rst_n(rst_n),
        .tst_mode(1'b0),
        .rst_sync_n(wr_rst_n)
    );

    ebc_rstsync u_rd_rst (
        .clk(rd_clk),
        .rst_n(rst_n),
        .tst_mode(1'b0),
        .rst_sync_n(rd_rst_n)
    );

    // inbound pair: link slice and queue with threshold N
    reg         core_ready = 1'b0;
    reg         lnk_valid = 1'b0;
    reg  [31:0] lnk_data = 32'd0;
    wire        lnk_ready;
    wire        in_wr_en;
    wire [31:0] in_wr_data;
    wire [1:0]  in_reserved;
    wire        in_room;
    wire        in_head_valid;
    wire [31:0] in_head_data;
    reg         in_pop = 1'b0;
    reg  [7:0]  in_stamp = 8'd0;
    wire [7:0]  in_head_stamp;

    ebc_link_rx u_rx (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .core_ready(core_ready),
        .lnk_i_valid(lnk_valid),
        .lnk_i_data(lnk_data),
        .lnk_i_ready(lnk_ready),
        .wr_en(in_wr_en),
        .wr_data(in_wr_data),
        .wr_reserved(in_reserved),
        .wr_room(in_room)
    );

    ebc_queue #(
        .THRESHOLD(N),
        .STAMP_WIDTH(8),
        .STAMP_DEPTH(N)
    ) u_qin (
        .tst_scan_en(1'b0),
        .wr_clk(wr_clk),
        .wr_rst_n(wr_rst_n),
        .wr_en(in_wr_en),
        .wr_data(in_wr_data),
        .wr_reserved(in_reserved),
        .wr_room(in_room),
        .rd_clk(rd_clk),
        .rd_rst_n(rd_rst_n),
        .head_valid(in_head_valid),
        .head_data(in_head_data),
        .head_pop(in_pop),
        .rd_stamp(in_stamp),
        .head_stamp(in_head_stamp)
    );

    // full-depth queue written directly while it has room
    reg         full_write = 1'b0;
    reg  [31:0] full_data = 32'd0;
    wire        full_room;
    wire        full_head_valid;
    wire [31:0] full_head_data;
    reg         full_pop = 1'b0;

    ebc_queue #(
        .THRESHOLD(DEPTH),
        .STAMP_WIDTH(1),
        .STAMP_DEPTH(0)
    ) u_qfull (
        .tst_scan_en(1'b0),
        .wr_clk(wr_clk),
        .wr_rst_n(wr_rst_n),
        .wr_en(full_write & full_room),
        .wr_data(full_data),
        .wr_reserved(2'd0),
        .wr_room(full_room),
        .rd_clk(rd_clk),
        .rd_rst_n(rd_rst_n),
        .head_valid(full_head_valid),
        .head_data(full_head_data),
        .head_pop(full_pop),
        .rd_stamp(1'b0),
        .head_stamp()
    );

    integer errors = 0;

    // inbound scoreboard
    reg  [31:0] expect_data [0:65535];
    integer     accepted = 0;
    integer     popped = 0;
    integer     max_occupancy = 0;
    integer     queued = 0;
    integer     source_mode = 0;     // 0 idle, 1 random, 2 always valid
    integer     sink_mode = 0;       // 0 no pops, 1 random, 2 every cycle
    integer     source_limit = 0;
    integer     seed = 7;
    real        handshake_time = 0.0;
    integer     wr_edges = 0;
    integer     rd_edges = 0;

    always @(posedge wr_clk) begin
        wr_edges <= wr_edges + 1;
        if (lnk_valid && lnk_ready) begin
            expect_data[accepted % 65536] = lnk_data;
            accepted = accepted + 1;
            handshake_time = $realtime;
        end
        // words queued behind the head register, as the specification, section 6.6, counts them
        queued = accepted - popped - (in_head_valid ? 1 : 0);
        if (queued > max_occupancy) max_occupancy = queued;
        if (queued > N) begin
            $display("ERROR threshold: %0d words queued behind the head, more than N = %0d", queued, N);
            errors = errors + 1;
        end

        // valid and data hold until accepted
        if (!lnk_valid || lnk_ready) begin
            if (accepted < source_limit
                && (source_mode == 2 || (source_mode == 1 && ($urandom % 3) != 0))) begin
                lnk_valid <= 1'b1;
                lnk_data <= $urandom;
            end else begin
                lnk_valid <= 1'b0;
            end
        end
    end

    // Arrival stamps: rd_stamp is the number of the read-side cycle. A word whose write
    // pointer moves at time t reaches the synchronizer's output at the second read edge
    // after t, so it must carry the number of that cycle. With the read clock slower
    // than the write clock the pointer can move by two words in one read cycle, and the
    // store, which takes one word a cycle, may stamp a word later, but never earlier
    // than that cycle and never after the word's pop.
    real        write_time [0:65535];
    real        rd_edge_time [0:524287];
    integer     written = 0;
    integer     stamps_exact = 0;
    integer     stamps_late = 0;
    integer     expected_edge;
    integer     stamp_lag;

    always @(posedge wr_clk) begin
        if (in_wr_en) begin
            write_time[written % 65536] = $realtime;
            written = written + 1;
        end
    end

    always @(posedge rd_clk) begin
        rd_edge_time[rd_edges % 524288] = $realtime;
        in_stamp <= 8'(rd_edges);
    end

    task automatic check_stamp(input integer word);
        // number of the second read edge after the write: the first edge strictly
        // after it, plus one
        expected_edge = rd_edges;
        while (expected_edge > 0 && rd_edge_time[(expected_edge - 1) % 524288] > write_time[word % 65536])
            expected_edge = expected_edge - 1;
        expected_edge = expected_edge + 1;
        stamp_lag = (int'(in_head_stamp) - expected_edge) & 255;
        if (stamp_lag == 0) begin
            stamps_exact = stamps_exact + 1;
        end else if (rd_period_ps > wr_period_ps && stamp_lag <= rd_edges - expected_edge) begin
            stamps_late = stamps_late + 1;
        end else begin
            $display("ERROR stamp: word %0d written at %0.3f ns carries stamp %0d, expected %0d (cycle %0d)",
                     word, write_time[word % 65536], in_head_stamp, expected_edge % 256, expected_edge);
            errors = errors + 1;
        end
    endtask

    always @(posedge rd_clk) begin
        rd_edges <= rd_edges + 1;
        if (in_pop && in_head_valid) begin
            check_stamp(popped);
            if (popped >= accepted) begin
                $display("ERROR order: pop of word %0d, only %0d accepted", popped, accepted);
                errors = errors + 1;
            end else if (in_head_data !== expect_data[popped % 65536]) begin
                $display("ERROR order: word %0d is %h, expected %h", popped, in_head_data,
                         expect_data[popped % 65536]);
                errors = errors + 1;
            end
            popped = popped + 1;
        end
        if (sink_mode == 2) in_pop <= 1'b1;
        else if (sink_mode == 1) in_pop <= ($urandom % 2) == 0;
        else in_pop <= 1'b0;
    end

    // full-depth scoreboard
    integer full_written = 0;
    integer full_popped = 0;

    always @(posedge wr_clk) begin
        if (full_write && full_room) begin
            full_written = full_written + 1;
            full_data <= full_data + 32'd1;
        end
    end

    always @(posedge rd_clk) begin
        if (full_pop && full_head_valid) begin
            if (full_head_data !== full_popped) begin
                $display("ERROR full: word %0d is %0d", full_popped, full_head_data);
                errors = errors + 1;
            end
            full_popped = full_popped + 1;
        end
    end

    task automatic wait_rd(input integer cycles);
        repeat (cycles) @(posedge rd_clk);
    endtask

    task automatic wait_wr(input integer cycles);
        repeat (cycles) @(posedge wr_clk);
    endtask

    integer seen_valid;
    integer i;
    integer read_edges;
    integer min_edges = 1000;
    integer max_edges = 0;
    real    latency_ns;
    real    min_ns = 1.0e9;
    real    max_ns = 0.0;
    integer window_start;
    integer window_pops;
    integer expected_pops;

    initial begin
        #(100);
        rst_n = 1'b1;
        wait_rd(20);

        // empty after reset, and link ready low while core_ready is 0
        seen_valid = 0;
        for (i = 0; i < 100; i = i + 1) begin
            @(posedge rd_clk);
            if (in_head_valid || full_head_valid) seen_valid = seen_valid + 1;
            if (lnk_ready) seen_valid = seen_valid + 1;
        end
        if (seen_valid != 0) begin
            $display("ERROR empty: head valid or link ready in %0d cycles after reset", seen_valid);
            errors = errors + 1;
        end

        // latency of single words into an empty queue, at varied phases
        @(negedge rd_clk);
        core_ready = 1'b1;
        wait (lnk_ready);
        for (i = 0; i < 20; i = i + 1) begin
            source_limit = accepted + 1;
            source_mode = 2;
            wait (accepted == source_limit);
            source_mode = 0;
            read_edges = 0;
            while (!in_head_valid) begin
                @(posedge rd_clk);
                read_edges = read_edges + 1;
                #(0.001);
            end
            latency_ns = $realtime - 0.001 - handshake_time;
            if (latency_ns < min_ns) min_ns = latency_ns;
            if (latency_ns > max_ns) max_ns = latency_ns;
            if (read_edges < min_edges) min_edges = read_edges;
            if (read_edges > max_edges) max_edges = read_edges;
            sink_mode = 2;
            wait (popped == accepted);
            sink_mode = 0;
            wait_wr(3 + i % 5);
            #(i * 0.37);
        end
        $display("queue_tb: handshake edge to head valid: %0.3f to %0.3f ns, %0d to %0d read edges",
                 min_ns, max_ns, min_edges, max_edges);

        // random traffic in order
        $display("queue_tb: %0.1f ns phase: random traffic in order, accepted %0d popped %0d", $realtime, accepted, popped);
        source_limit = accepted + RANDOM_WORDS;
        source_mode = 1;
        sink_mode = 1;
        wait (popped == source_limit);
        source_mode = 0;
        wait_rd(50);
        if (in_head_valid) begin
            $display("ERROR empty: head valid after all words were popped");
            errors = errors + 1;
        end

        // throughput: source and sink always ready
        $display("queue_tb: %0.1f ns phase: throughput, accepted %0d popped %0d", $realtime, accepted, popped);
        source_limit = accepted + 100000;
        source_mode = 2;
        sink_mode = 2;
        wait_rd(200);
        window_start = popped;
        wait_rd(400);
        window_pops = popped - window_start;
        expected_pops = (rd_period_ps <= wr_period_ps) ? (400 * rd_period_ps) / wr_period_ps : 400;
        if (window_pops < expected_pops - 2) begin
            $display("ERROR throughput: %0d pops in 400 read cycles, expected %0d", window_pops, expected_pops);
            errors = errors + 1;
        end
        $display("queue_tb: %0d pops in 400 read cycles with source and sink always ready", window_pops);
        source_mode = 0;
        wait (popped == accepted);

        // threshold: no pops, source always valid
        $display("queue_tb: %0.1f ns phase: threshold, accepted %0d popped %0d", $realtime, accepted, popped);
        sink_mode = 0;
        source_limit = accepted + 1000;
        source_mode = 2;
        wait_wr(400);
        if (accepted - popped != N + 1) begin
            $display("ERROR threshold: %0d words held with the sink stopped, expected the head and N = %0d",
                     accepted - popped, N);
            errors = errors + 1;
        end
        if (lnk_ready) begin
            $display("ERROR threshold: lnk_i_ready high with N words held");
            errors = errors + 1;
        end

        // core_ready low holds ready low while the queue drains
        $display("queue_tb: %0.1f ns phase: core_ready low holds ready low while the queue drains, accepted %0d popped %0d", $realtime, accepted, popped);
        @(negedge rd_clk);
        core_ready = 1'b0;
        sink_mode = 2;
        wait_rd(300);
        if (accepted != popped) begin
            $display("ERROR core_ready: %0d words held after draining with core_ready low", accepted - popped);
            errors = errors + 1;
        end
        if (lnk_ready) begin
            $display("ERROR core_ready: lnk_i_ready high while core_ready is 0");
            errors = errors + 1;
        end
        @(negedge rd_clk);
        core_ready = 1'b1;
        source_limit = accepted + 500;
        sink_mode = 1;
        wait (accepted == source_limit);
        wait (popped == accepted);
        source_mode = 0;
        sink_mode = 0;

        // full: write until no room, with no pops
        $display("queue_tb: %0.1f ns phase: full, accepted %0d popped %0d", $realtime, accepted, popped);
        @(negedge wr_clk);
        full_write = 1'b1;
        wait_wr(600);
        @(negedge wr_clk);
        full_write = 1'b0;
        if (full_written != DEPTH + 1) begin
            $display("ERROR full: %0d words accepted without pops, expected %0d and the head", full_written, DEPTH);
            errors = errors + 1;
        end
        if (full_room) begin
            $display("ERROR full: room reported with 256 words behind the head");
            errors = errors + 1;
        end

        // drain the full queue, then write through the wrapped pointers
        $display("queue_tb: %0.1f ns phase: drain the full queue, accepted %0d popped %0d", $realtime, accepted, popped);
        @(negedge rd_clk);
        full_pop = 1'b1;
        wait_rd(400);
        if (full_popped != full_written) begin
            $display("ERROR full: %0d words popped of %0d", full_popped, full_written);
            errors = errors + 1;
        end
        if (full_head_valid) begin
            $display("ERROR empty: full-depth queue head valid after draining");
            errors = errors + 1;
        end
        @(negedge wr_clk);
        full_write = 1'b1;
        wait_wr(700);
        @(negedge wr_clk);
        full_write = 1'b0;
        wait_rd(400);
        if (full_popped != full_written || full_written < 2 * DEPTH) begin
            $display("ERROR full: %0d words popped of %0d in the streaming phase", full_popped, full_written);
            errors = errors + 1;
        end

        $display("queue_tb: %0d inbound words, at most %0d queued behind the head, %0d full-depth words",
                 accepted, max_occupancy, full_written);
        $display("queue_tb: arrival stamps: %0d exact, %0d later than the arrival (read clock slower)",
                 stamps_exact, stamps_late);
        if (stamps_exact + stamps_late != popped || (rd_period_ps < wr_period_ps && stamps_exact != popped)) begin
            $display("ERROR stamp: %0d words popped, %0d stamps checked", popped, stamps_exact + stamps_late);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("queue_tb: PASS");
        end else begin
            $display("queue_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

    // time-out of the whole bench
    initial begin
        #(2000000);
        $display("ERROR time-out");
        $display("queue_tb: FAIL");
        $finish;
    end

endmodule
