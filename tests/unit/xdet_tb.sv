// Unit bench of ebc_xdet with 16 ebc_chslice: events and quotients against a bench reference,
// THRESH writes over the broadcast bus, and the output samples from the drain's group bus.
// Frames 16 cycles apart with every channel crossing make the detector take channel 15's
// crossing in the cycle in which its next crossing arrives (the interface specification,
// section 7): both must be divided, each with its own operands.
`timescale 1ns/1ps

module xdet_tb;

    localparam real HALF = 3.499;
    localparam integer RANDOM_FRAMES = 600;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          xdet_enable = 1'b0;
    reg          smp_valid = 1'b0;
    reg  [255:0] smp_data = 256'd0;
    reg  [511:0] thresh = 512'd0;
    reg          wr_room = 1'b1;
    reg          thresh_wr_en = 1'b0;
    reg  [3:0]   thresh_chan = 4'd0;
    reg  [31:0]  thresh_wr_data = 32'd0;
    reg          frame_bus_valid = 1'b0;
    reg  [1:0]   frame_bus_group = 2'd0;
    reg  [63:0]  frame_bus_samples = 64'd0;
    reg          frame_load = 1'b0;

    wire [5:0]   in_index;
    wire [511:0] slice_thresh;
    wire [255:0] smp_o_data;
    wire [15:0]  slice_pending;
    wire [255:0] slice_num;
    wire [255:0] slice_den;
    wire [95:0]  slice_index0;
    wire [15:0]  slice_falling;
    wire [15:0]  slice_take;
    wire         wr_en;
    wire [31:0]  wr_data;
    wire         evt_written;
    wire         evt_dropped;

    always #(HALF) clk = ~clk;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_slice
            ebc_chslice #(
                .CHANNEL(g)
            ) u_slice (
                .clk(clk),
                .rst_n(rst_n),
                .xdet_enable(xdet_enable),
                .smp_valid(smp_valid),
                .smp_data(smp_data[16*g +: 16]),
                .in_index(in_index),
                .thresh_wr_en(thresh_wr_en),
                .thresh_chan(thresh_chan),
                .thresh_wr_data(thresh_wr_data),
                .thresh(slice_thresh[32*g +: 32]),
                .frame_bus_valid(frame_bus_valid),
                .frame_bus_group(frame_bus_group),
                .frame_bus_sample(frame_bus_samples[16*(g%4) +: 16]),
                .frame_load(frame_load),
                .smp_o_data(smp_o_data[16*g +: 16]),
                .take(slice_take[g]),
                .pending(slice_pending[g]),
                .num(slice_num[16*g +: 16]),
                .den(slice_den[16*g +: 16]),
                .index0(slice_index0[6*g +: 6]),
                .falling(slice_falling[g])
            );
        end
    endgenerate

    // slices that load a new crossing in this cycle
    wire [15:0] frame_crossings;
    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_crossing
            assign frame_crossings[g] = gen_slice[g].u_slice.crossing_load;
        end
    endgenerate

    ebc_xdet u_xdet (
        .clk(clk),
        .rst_n(rst_n),
        .xdet_enable(xdet_enable),
        .smp_valid(smp_valid),
        .in_index(in_index),
        .slice_pending(slice_pending),
        .slice_num(slice_num),
        .slice_den(slice_den),
        .slice_index0(slice_index0),
        .slice_falling(slice_falling),
        .slice_take(slice_take),
        .wr_en(wr_en),
        .wr_data(wr_data),
        .wr_room(wr_room),
        .evt_written(evt_written),
        .evt_dropped(evt_dropped)
    );

    // reference state of the specification, section 7
    integer ref_x0 [0:15];
    integer ref_x0_index [0:15];
    bit     ref_above [0:15];
    bit     ref_first [0:15];
    integer ref_index = 0;

    // expected events in order, each with its drop flag
    reg [31:0] expect_event [0:65535];
    bit        expect_drop [0:65535];
    integer    expected = 0;
    integer    checked = 0;
    integer    errors = 0;
    integer    written = 0;
    integer    dropped = 0;
    integer    q1024 = 0;
    integer    q1024_at_threshold = 0;
    integer    q1 = 0;

    function automatic integer sx16(input [15:0] v);
        sx16 = $signed(v);
    endfunction

    // reference of one input frame: returns the events in channel order
    task automatic reference_frame(input [255:0] frame, input [511:0] thr, input bit drop);
        integer c;
        integer x1;
        integer high;
        integer low;
        integer num;
        integer den;
        longint q;
        integer index;
        bit     fall;
        bit     crossing;
        begin
            for (c = 0; c < 16; c = c + 1) begin
                x1 = sx16(frame[16*c +: 16]);
                high = sx16(thr[32*c +: 16]);
                low = sx16(thr[32*c + 16 +: 16]);
                crossing = 1'b0;
                fall = 1'b0;
                num = 0;
                den = 1;
                if (ref_first[c]) begin
                    ref_above[c] = (x1 >= high);
                end else if (!ref_above[c] && x1 >= high) begin
                    ref_above[c] = 1'b1;
                    if (ref_x0[c] < high) begin
                        crossing = 1'b1;
                        num = high - ref_x0[c];
                        den = x1 - ref_x0[c];
                    end
                end else if (ref_above[c] && x1 <= low) begin
                    ref_above[c] = 1'b0;
                    if (ref_x0[c] > low) begin
                        crossing = 1'b1;
                        fall = 1'b1;
                        num = ref_x0[c] - low;
                        den = ref_x0[c] - x1;
                    end
                end
                if (crossing) begin
                    q = (longint'(num) * 1024 + den - 1) / den;
                    if (q < 1 || q > 1024) begin
                        $display("ERROR reference: q = %0d for num %0d den %0d", q, num, den);
                        errors = errors + 1;
                    end
                    if (q == 1024) q1024 = q1024 + 1;
                    if (q == 1024 && num == den) q1024_at_threshold = q1024_at_threshold + 1;
                    if (q == 1) q1 = q1 + 1;
                    index = (ref_x0_index[c] + (q >= 1024 ? 1 : 0)) % 64;
                    expect_event[expected % 65536] = {c[3:0], (fall ? 12'hfff : 12'h001), index[5:0], q[9:0]};
                    expect_drop[expected % 65536] = drop;
                    expected = expected + 1;
                end
                ref_first[c] = 1'b0;
                ref_x0[c] = x1;
                ref_x0_index[c] = ref_index;
            end
            ref_index = (ref_index + 1) % 64;
        end
    endtask

    task automatic reference_disable;
        integer c;
        begin
            for (c = 0; c < 16; c = c + 1) begin
                ref_first[c] = 1'b1;
            end
            ref_index = 0;
        end
    endtask

    // compare every written or dropped event with the reference, in order
    integer run_start = -1;
    // takes in the cycle of a newer crossing of the same slice
    integer take_meets_crossing = 0;
    integer run_length = 0;
    integer longest_run = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int t = 0; t < 16; t = t + 1) begin
            if (slice_take[t] && slice_pending[t] && frame_crossings[t]) begin
                take_meets_crossing = take_meets_crossing + 1;
            end
        end
        if (evt_written || evt_dropped) begin
            if (checked >= expected) begin
                $display("ERROR event: unexpected %h", wr_data);
                errors = errors + 1;
            end else begin
                if (wr_data !== expect_event[checked % 65536]) begin
                    $display("ERROR event %0d: %h, expected %h", checked, wr_data, expect_event[checked % 65536]);
                    errors = errors + 1;
                end
                if (evt_dropped !== expect_drop[checked % 65536]) begin
                    $display("ERROR event %0d: dropped %0d, expected %0d", checked, evt_dropped,
                             expect_drop[checked % 65536]);
                    errors = errors + 1;
                end
            end
            if (evt_written !== wr_en) begin
                $display("ERROR event %0d: wr_en differs from the written count", checked);
                errors = errors + 1;
            end
            checked = checked + 1;
            if (evt_written) written = written + 1;
            if (evt_dropped) dropped = dropped + 1;
            if (run_start >= 0 && cycle == run_start + run_length) begin
                run_length = run_length + 1;
            end else begin
                run_start = cycle;
                run_length = 1;
            end
            if (run_length > longest_run) longest_run = run_length;
        end
        if (wr_en && !evt_written) begin
            $display("ERROR event: wr_en without a written event");
            errors = errors + 1;
        end
    end

    // one frame: smp_valid for one cycle, then a gap of at least 16 cycles;
    // a frame that finds u_qout full runs alone in the pipeline
    task automatic send_frame(input [255:0] frame, input integer gap, input bit drop);
        begin
            if (drop) begin
                repeat (32) @(negedge clk);
            end
            @(negedge clk);
            if (xdet_enable) begin
                if (in_index !== ref_index[5:0]) begin
                    $display("ERROR index: in_index %0d, expected %0d", in_index, ref_index);
                    errors = errors + 1;
                end
                reference_frame(frame, thresh, drop);
            end
            wr_room = ~drop;
            smp_data = frame;
            smp_valid = 1'b1;
            @(negedge clk);
            smp_valid = 1'b0;
            repeat (gap) @(negedge clk);
            if (drop) begin
                repeat (32) @(negedge clk);
            end
            wr_room = 1'b1;
        end
    endtask

    function automatic [15:0] above_value(input integer high);
        integer v;
        begin
            v = high + ($urandom % (32768 - high));
            if ($urandom % 8 == 0) v = high;
            above_value = v[15:0];
        end
    endfunction

    function automatic [15:0] below_value(input integer low);
        integer v;
        begin
            v = low - ($urandom % (low + 32769));
            if ($urandom % 8 == 0) v = low;
            below_value = v[15:0];
        end
    endfunction

    // THRESH writes over the broadcast bus, one channel a cycle, then a check of every slice
    task automatic load_thresholds;
        integer c;
        begin
            for (c = 0; c < 16; c = c + 1) begin
                @(negedge clk);
                thresh_wr_en = 1'b1;
                thresh_chan = c[3:0];
                thresh_wr_data = thresh[32*c +: 32];
            end
            @(negedge clk);
            thresh_wr_en = 1'b0;
            thresh_chan = 4'($urandom);
            thresh_wr_data = $urandom;
            if (slice_thresh !== thresh) begin
                $display("ERROR thresholds: slices hold %h, expected %h", slice_thresh, thresh);
                errors = errors + 1;
            end
        end
    endtask

    // A THRESH write strobe in the cycle of smp_valid applies to that frame; one a cycle
    // later does not (the specification, section 9, with the strobe registered in ebc_regs).
    task automatic frame_with_write(input integer c, input integer x1, input integer high,
                                    input integer low, input integer offset);
        reg [255:0] frame;
        reg [511:0] used;
        begin
            frame = 256'd0;
            frame[16*c +: 16] = x1[15:0];
            used = thresh;
            if (offset == 0) begin
                used[32*c +: 32] = {low[15:0], high[15:0]};
            end
            @(negedge clk);
            reference_frame(frame, used, 1'b0);
            smp_data = frame;
            smp_valid = 1'b1;
            thresh_wr_en = (offset == 0);
            thresh_chan = c[3:0];
            thresh_wr_data = {low[15:0], high[15:0]};
            @(negedge clk);
            smp_valid = 1'b0;
            thresh_wr_en = (offset == 1);
            @(negedge clk);
            thresh_wr_en = 1'b0;
            thresh[32*c +: 32] = {low[15:0], high[15:0]};
            repeat (20) @(negedge clk);
        end
    endtask

    // output side: four groups on the bus, then frame_load; the output holds until the next load
    task automatic output_frames(input integer count);
        integer n;
        integer q;
        integer c;
        reg [255:0] staged;
        reg [255:0] shown;
        begin
            staged = 256'd0;
            shown = smp_o_data;
            for (n = 0; n < count; n = n + 1) begin
                for (q = 0; q < 4; q = q + 1) begin
                    @(negedge clk);
                    frame_bus_valid = ($urandom % 4 != 0);
                    frame_bus_group = q[1:0];
                    frame_bus_samples = {$urandom, $urandom};
                    if (frame_bus_valid) begin
                        staged[64*q +: 64] = frame_bus_samples;
                    end
                    @(negedge clk);
                    frame_bus_valid = 1'b0;
                    frame_bus_group = 2'($urandom);
                    frame_bus_samples = {$urandom, $urandom};
                    if (smp_o_data !== shown) begin
                        $display("ERROR output: smp_o_data changed without frame_load");
                        errors = errors + 1;
                    end
                end
                @(negedge clk);
                frame_load = 1'b1;
                @(negedge clk);
                frame_load = 1'b0;
                shown = staged;
                for (c = 0; c < 16; c = c + 1) begin
                    if (smp_o_data[16*c +: 16] !== staged[16*c +: 16]) begin
                        $display("ERROR output: channel %0d %h, expected %h", c,
                                 smp_o_data[16*c +: 16], staged[16*c +: 16]);
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    task automatic random_thresholds;
        integer c;
        integer high;
        integer low;
        begin
            for (c = 0; c < 16; c = c + 1) begin
                high = $signed($urandom % 65536) ;
                high = high - 32768;
                low = high - ($urandom % 4096);
                if (low < -32768) low = -32768;
                thresh[32*c +: 32] = {low[15:0], high[15:0]};
            end
            load_thresholds();
        end
    endtask

    // a frame that alternates each channel across its thresholds
    function automatic [255:0] crossing_frame(input bit [15:0] to_high);
        integer c;
        integer high;
        integer low;
        reg [255:0] frame;
        begin
            for (c = 0; c < 16; c = c + 1) begin
                high = sx16(thresh[32*c +: 16]);
                low = sx16(thresh[32*c + 16 +: 16]);
                frame[16*c +: 16] = to_high[c] ? above_value(high) : below_value(low);
            end
            crossing_frame = frame;
        end
    endfunction

    // directed pair of frames on channel c: x0 then x1
    task automatic directed(input integer c, input integer high, input integer low,
                            input integer x0, input integer x1);
        reg [255:0] frame;
        begin
            thresh[32*c +: 32] = {low[15:0], high[15:0]};
            load_thresholds();
            frame = 256'd0;
            frame[16*c +: 16] = x0[15:0];
            send_frame(frame, 20, 1'b0);
            frame[16*c +: 16] = x1[15:0];
            send_frame(frame, 20, 1'b0);
        end
    endtask

    integer f;
    integer c;
    reg [255:0] setup_frame;
    bit [15:0] side;
    integer events_before;

    initial begin
        for (c = 0; c < 16; c = c + 1) begin
            ref_first[c] = 1'b1;
            ref_above[c] = 1'b0;
            ref_x0[c] = 0;
            ref_x0_index[c] = 0;
        end
        #(50);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        // frames while disabled are ignored
        send_frame({16{16'h7fff}}, 20, 1'b0);
        xdet_enable = 1'b1;
        reference_disable();

        // directed quotients; thresholds 0 on every channel keep the others quiet
        thresh = 512'd0;
        load_thresholds();
        directed(0, 32767, 32767, -32768, 32767);      // num = den = 65535, q = 1024 at the threshold
        directed(1, -32767, -32768, -32768, 32767);    // num 1, den 65535, q = 1
        directed(2, 32767, 32767, -32767, 32767);      // num 65534, den 65534
        directed(3, 100, 0, 0, 100);                   // x1 exactly at high
        directed(4, 32766, 0, -32768, 32767);          // num 65534, den 65535, q = 1024 by rounding up
        directed(5, 5, -5, 10, -5);                    // falling, x1 exactly at low
        directed(6, 0, -32768, 32767, -32768);         // falling, num = den = 65535
        directed(7, 1, 0, 0, 3);                       // num 1, den 3, q = 342

        // THRESH write in the cycle of a frame and one cycle later, on channel 8; each
        // case crosses under one of the two thresholds only
        thresh[32*8 +: 32] = {16'hfc18, 16'h03e8};      // low -1000, high 1000
        load_thresholds();
        setup_frame = 256'd0;
        setup_frame[16*8 +: 16] = 16'hf830;             // -2000: below
        send_frame(setup_frame, 20, 1'b0);
        frame_with_write(8, -1200, -1500, -3000, 1);    // old thresholds: no crossing
        frame_with_write(8, -1100, 1000, -1000, 0);     // new thresholds: no crossing
        frame_with_write(8, -1000, -1050, -3000, 0);    // new thresholds: rising
        frame_with_write(8, -1300, -1050, -1200, 1);    // old thresholds: no crossing

        // random frames: most channels cross each frame, some frames find u_qout full
        random_thresholds();
        side = 16'h0000;
        send_frame(crossing_frame(side), 20, 1'b0);
        for (f = 0; f < RANDOM_FRAMES; f = f + 1) begin
            side = side ^ ((f % 5 == 0) ? 16'hffff : 16'($urandom));
            if (f % 50 == 49) random_thresholds();
            send_frame(crossing_frame(side), 16 + ($urandom % 8), (f % 23 == 11));
        end

        // frames 16 cycles apart (the least spacing, interface section 3.4), every channel
        // crossing on each: channel 15 is taken in the cycle of its next crossing
        for (f = 0; f < 40; f = f + 1) begin
            side = ~side;
            send_frame(crossing_frame(side), 14, 1'b0);
        end
        repeat (40) @(negedge clk);

        // XDET_ENABLE low three cycles after a frame drops its crossings
        side = ~side;
        events_before = expected;
        send_frame(crossing_frame(side), 0, 1'b0);
        expected = events_before;
        repeat (2) @(negedge clk);
        xdet_enable = 1'b0;
        reference_disable();
        repeat (30) @(negedge clk);
        xdet_enable = 1'b1;

        // after enable: the first frame sets the state only, indices restart at 0
        for (f = 0; f < 100; f = f + 1) begin
            side = side ^ 16'($urandom);
            send_frame(crossing_frame(side), 16, 1'b0);
        end
        repeat (40) @(negedge clk);
        output_frames(50);

        $display("xdet_tb: %0d events checked, %0d written, %0d dropped, %0d with q = 1024 (%0d at the threshold), %0d with q = 1, longest run %0d",
                 checked, written, dropped, q1024, q1024_at_threshold, q1, longest_run);
        $display("xdet_tb: %0d takes in the cycle of a newer crossing of the same slice", take_meets_crossing);
        if (checked != expected) begin
            $display("ERROR events: %0d seen, %0d expected", checked, expected);
            errors = errors + 1;
        end
        if (longest_run < 16) begin
            $display("ERROR throughput: longest run of consecutive events %0d, expected 16", longest_run);
            errors = errors + 1;
        end
        if (take_meets_crossing == 0) begin
            $display("ERROR coverage: no take in the cycle of a newer crossing of the same slice");
            errors = errors + 1;
        end
        if (q1024_at_threshold == 0 || q1 == 0) begin
            $display("ERROR coverage: no crossing at the threshold or no q = 1");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("xdet_tb: PASS");
        end else begin
            $display("xdet_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
