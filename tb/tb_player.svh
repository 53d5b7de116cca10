// Latency calibration, vector player and end-of-segment checks

// Link-to-issue latency, core cycles from the intended send cycle to the
// first group's issue cycle I of an edge that pops at once
int lat_hi = 0;
int lat_lo = 0;
bit calibrated = 1'b0;

// Probe edges: class learned from LATE_COUNT
bit probe_late [0:MAX_PROBES-1];
bit probe_nominal_late [0:MAX_PROBES-1];
int probe_total = 0;

// Set by a hook to abandon a segment's remaining link traffic
bit link_abort = 1'b0;

// Waits at link clock edges until the frame counter reaches a cycle; the
// player then stands DRIVE_DELAY after a clk_link edge
task automatic wait_rel(input longint target);
    do begin
        @(posedge clk_link);
        #(DRIVE_DELAY);
    end while (now_rel() < target && !link_abort);
endtask

// Holds valid and data until accepted, section 1; ready sampled mid-cycle
task automatic send_word(input logic [31:0] word);
    bit accepted;
    lnk_i_valid = 1'b1;
    lnk_i_data = word;
    forever begin
        @(negedge clk_link);
        accepted = lnk_i_ready === 1'b1;
        @(posedge clk_link);
        #(DRIVE_DELAY);
        if (accepted || link_abort) begin
            break;
        end
    end
    lnk_i_valid = 1'b0;
endtask

// Calibration probe: step 0 on channel 0 with n0 = K, sent x cycles before
// cycle 4 of period K; late exactly when the latency is x or more
task automatic probe_once(input int x, inout longint period, output bit late);
    logic [31:0] edges_before;
    logic [31:0] late_before;
    logic [31:0] edges_after;
    logic [31:0] late_after;
    int polls;
    apb_read(A_EDGE_COUNT, edges_before);
    apb_read(A_LATE_COUNT, late_before);
    while (32 * period + 4 - x <= now_rel() + 8) begin
        period++;
    end
    wait_rel(32 * period + 4 - x);
    send_word({4'h0, 12'h000, 6'(period % 64), 10'h000});
    polls = 0;
    do begin
        apb_read(A_EDGE_COUNT, edges_after);
        polls++;
    end while (edges_after == edges_before && polls < 40);
    if (edges_after == edges_before) begin
        fail("calibration probe was never popped (EDGE_COUNT unchanged)");
    end
    apb_read(A_LATE_COUNT, late_after);
    late = late_after != late_before;
    period++;
endtask

task automatic calibrate(input int cal_start, input int cal_end, input int band);
    longint period;
    int low;
    int high;
    int middle;
    int max_late;
    int min_taken;
    bit late;
    period = cal_start;

    // Binary search: late at low, taken at high
    low = 1;
    high = 64;
    while (high - low > 1) begin
        middle = (low + high) / 2;
        probe_once(middle, period, late);
        if (late) begin
            low = middle;
        end else begin
            high = middle;
        end
    end
    max_late = low;
    min_taken = high;

    // Each value near the boundary twice, at other clock phases
    for (int x = low - 2; x <= low + 3; x++) begin
        if (x >= 1) begin
            repeat (2) begin
                probe_once(x, period, late);
                if (late && x > max_late) begin
                    max_late = x;
                end
                if (!late && x < min_taken) begin
                    min_taken = x;
                end
            end
        end
    end

    lat_hi = max_late;
    lat_lo = min_taken - 1;
    calibrated = 1'b1;
    $display("CALIBRATION link-to-issue latency %0d to %0d core cycles", lat_lo, lat_hi);
    if (low >= 63) begin
        fail("calibration: every probe late, latency beyond 62 cycles");
    end
    if (lat_hi - lat_lo > band) begin
        fail($sformatf("calibration: latency spread %0d exceeds the vectors' band of %0d cycles",
                       lat_hi - lat_lo, band));
    end
    if (now_rel() > 32 * cal_end - 16) begin
        fail($sformatf("calibration overran period %0d", cal_end));
    end

    // Counters start from 0 for the traffic
    apb_write(A_EDGE_COUNT, 32'h0);
    apb_write(A_LATE_COUNT, 32'h0);
endtask

// Edge interval measured between two marks of the saturated phase
longint mark_accepts = 0;
longint mark_cycle = 0;
logic [31:0] mark_edges = '0;
longint mark_read_cycle = 0;
bit mark_read_request = 1'b0;
logic [31:0] mark_read_value = '0;
longint mark_read_at = 0;
bit mark_read_done = 1'b0;
real edge_interval = 0.0;

// EDGE_COUNT read beside the player, so that the link stays saturated
initial begin
    forever begin
        @(posedge clk_apb);
        if (mark_read_request) begin
            mark_read_at = core_cycle;
            apb_read(A_EDGE_COUNT, mark_read_value);
            mark_read_request = 1'b0;
            mark_read_done = 1'b1;
        end
    end
end

task automatic mark_start();
    mark_accepts = accept_count;
    mark_cycle = accept_last_cycle;
    mark_read_done = 1'b0;
    mark_read_request = 1'b1;
endtask

task automatic mark_end();
    longint accepts;
    longint cycles;
    logic [31:0] edges_start;
    longint read_start;
    real handshake_interval;
    real design_interval;
    int lanes;
    int groups;
    lanes = par_mem[P_LANES];
    while (!mark_read_done) begin
        @(posedge clk_apb);
    end
    edges_start = mark_read_value;
    read_start = mark_read_at;
    accepts = accept_count - mark_accepts;
    cycles = accept_last_cycle - mark_cycle;
    mark_read_done = 1'b0;
    mark_read_request = 1'b1;
    while (!mark_read_done) begin
        @(posedge clk_apb);
    end
    handshake_interval = real'(cycles) / real'(accepts);
    edge_interval = real'(mark_read_at - read_start) / real'(mark_read_value - edges_start);
    $display("saturated phase: EDGE_COUNT rose %0d in %0d core cycles; %0d edges accepted in %0d cycles (%0.3f cycles per edge)",
             mark_read_value - edges_start, mark_read_at - read_start, accepts, cycles, handshake_interval);
    $display("FIGURE edge_interval %0.3f", edge_interval);
    if (handshake_interval < edge_interval * 0.97 || handshake_interval > edge_interval * 1.03) begin
        fail($sformatf("edge interval from EDGE_COUNT %0.3f differs from the handshake count %0.3f",
                       edge_interval, handshake_interval));
    end
    // Section 8: G * 32 / 28 cycles an edge with the queue never empty
    groups = (32 + lanes - 1) / lanes;
    design_interval = real'(groups) * 32.0 / 28.0;
    if (edge_interval > design_interval * 1.01) begin
        fail($sformatf("edge interval %0.3f exceeds G * 32 / 28 = %0.3f cycles (section 8)",
                       edge_interval, design_interval));
    end
endtask

// Operations of the APB list: writes and read checks
task automatic apb_list_op(input int index);
    logic [63:0] op;
    op = apb_mem[index];
    if (op[63:60] == APB_OP_WRITE) begin
        apb_write(op[44:32], op[31:0]);
    end else begin
        apb_expect(op[44:32], op[31:0], $sformatf("APB list entry %0d", index));
    end
endtask

task automatic do_control(input logic [31:0] word);
    int op;
    int arg;
    op = word[7:0];
    arg = word[31:8];
    case (op)
        OP_APB: apb_list_op(arg);
        OP_CLEAR_HTW: begin
            apb_write(A_HTW_MAX, 32'h0);
            $display("HTW_MAX cleared by a write after the saturated backlog drained (section 8)");
        end
        OP_MARK_START: mark_start();
        OP_MARK_END: mark_end();
        OP_LINK_O_READY: lnk_o_ready = arg[0];
        OP_INPUT_FRAME: begin
            xin_index = arg;
            xin_pending = 1'b1;
            while (xin_pending) begin
                @(posedge clk_core);
            end
        end
        OP_HOOK: run_hook(arg);
        default: fail($sformatf("unknown control opcode %0d", op));
    endcase
endtask

task automatic play_segment();
    logic [63:0] record;
    int kind;
    longint target;
    logic [31:0] word;
    logic [31:0] late_before;
    logic [31:0] late_after;
    bit class_fixed;
    string got_class;
    string model_class;
    probe_total = 0;
    for (int i = 0; i < int'(par_mem[P_EVENTS]) && !link_abort; i++) begin
        record = ev_mem[i];
        kind = record[63:56];
        target = record[50:32];
        word = record[31:0];
        case (kind)
            EV_TIMED: begin
                if (now_rel() > target - lat_hi + 1) begin
                    fail($sformatf("event %0d sent %0d cycles behind its schedule", i,
                                   now_rel() - (target - lat_hi)));
                end
                wait_rel(target - lat_hi);
                send_word(word);
            end
            EV_ASAP: send_word(word);
            EV_PROBE_TAKEN, EV_PROBE_LATE: begin
                apb_read(A_LATE_COUNT, late_before);
                if (now_rel() > target - lat_hi + 1) begin
                    fail($sformatf("probe event %0d sent behind its schedule", i));
                end
                wait_rel(target - lat_hi);
                send_word(word);
                wait_rel(target + 12);
                apb_read(A_LATE_COUNT, late_after);
                probe_late[probe_total] = late_after != late_before;
                probe_nominal_late[probe_total] = kind == EV_PROBE_LATE;
                class_fixed = 1'b1;
                for (int shift = lat_lo - lat_hi; shift <= 0; shift++) begin
                    if (!record[51 + shift + 3]) begin
                        class_fixed = 1'b0;
                    end
                end
                got_class = probe_late[probe_total] ? "late" : "not late";
                model_class = probe_nominal_late[probe_total] ? "late" : "not late";
                if (class_fixed) begin
                    model_class = {model_class, ", fixed by the measured latency spread"};
                end else begin
                    model_class = {model_class, ", either class accepted inside the latency spread"};
                end
                $display("probe %0d: event %08h for issue cycle %0d (period %0d, f %0d): %s; the model's class %s",
                         probe_total, word, target, target / 32, target % 32, got_class, model_class);
                if (class_fixed && probe_late[probe_total] != probe_nominal_late[probe_total]) begin
                    fail($sformatf("probe %0d: class differs from the model's although the measured latency spread %0d to %0d fixes it",
                                   probe_total, lat_lo, lat_hi));
                end
                probe_total++;
            end
            EV_CONTROL: begin
                wait_rel(target);
                do_control(word);
            end
            default: fail($sformatf("unknown event kind %0d at record %0d", kind, i));
        endcase
    end
endtask

// Segment start: INFO check, levels and thresholds, ENABLE, calibration
task automatic start_segment(input string name);
    logic [31:0] info;
    load_segment(name);
    apb_read(A_INFO, info);
    if (info[3:0] != par_mem[P_LANES][3:0] || info[15:8] != par_mem[P_N][7:0] || info[23:16] != par_mem[P_W][7:0]) begin
        fail($sformatf("INFO 0x%08h does not match the vectors (LANES %0d, N %0d, W %0d)",
                       info, par_mem[P_LANES], par_mem[P_N], par_mem[P_W]));
        finish_run();
    end
    if (par_mem[P_FLAGS][F_SETUP]) begin
        for (int c = 0; c < 16; c++) begin
            apb_write(A_LEVEL + 13'(4 * c), par_mem[P_LEVEL + c]);
            apb_write(A_THRESH + 13'(4 * c), par_mem[P_THRESH + c]);
        end
    end
    loopback_on = par_mem[P_FLAGS][F_LOOPBACK];
    loopback_limit = par_mem[P_FRAMES];
    xin_sent = 0;
    xout_count = 0;
    frame_count = 0;
    frames_expected = 1'b1;
    link_abort = 1'b0;
    apb_write(A_CTRL, par_mem[P_CTRL]);
    while (frame_count == 0) begin
        @(posedge clk_core);
    end
    if (par_mem[P_CAL_START] != 0) begin
        calibrate(par_mem[P_CAL_START], par_mem[P_CAL_END], par_mem[P_BAND]);
    end else if (!calibrated) begin
        fail("segment without calibration before any calibration");
    end
endtask

// +show_frames prints every frame beside the model's
bit show_frames = 1'b0;

task automatic compare_frames(input int count);
    logic [255:0] expected;
    int bad;
    int alt;
    int shown;
    int chan;
    int probe;
    bad = 0;
    alt = 0;
    show_frames = $test$plusargs("show_frames");
    for (int k = 0; k < count; k++) begin
        expected = fr_mem[k];
        while (alt < int'(par_mem[P_ALTS]) && int'(alt_mem[alt][47:32]) < k) begin
            alt++;
        end
        for (int j = alt; j < int'(par_mem[P_ALTS]) && int'(alt_mem[j][47:32]) == k; j++) begin
            chan = alt_mem[j][31:28];
            probe = alt_mem[j][27:16];
            if (probe_late[probe] != probe_nominal_late[probe]) begin
                expected[16 * chan +: 16] = alt_mem[j][15:0];
            end
        end
        if (show_frames) begin
            $display("FRAME %0d got %064h model %064h", k, got_frames[k], expected);
        end
        if (got_frames[k] !== expected) begin
            bad++;
            if (bad <= 6) begin
                shown = 0;
                for (int c = 0; c < 16; c++) begin
                    if (got_frames[k][16 * c +: 16] !== expected[16 * c +: 16] && shown < 4) begin
                        fail($sformatf("%s frame %0d channel %0d: got %0d, model %0d", segment_name, k, c,
                                       $signed(got_frames[k][16 * c +: 16]), $signed(expected[16 * c +: 16])));
                        shown++;
                    end
                end
            end
        end
    end
    if (bad > 6) begin
        fail($sformatf("%s: %0d more frames differ from the model", segment_name, bad - 6));
    end
    $display("FRAMES %s: %0d frames compared with the model, %0d differ", segment_name, count, bad);
endtask

task automatic compare_outbound(input int count);
    int bad;
    bad = 0;
    if (xout_count != count) begin
        fail($sformatf("%s: %0d outbound events, model %0d", segment_name, xout_count, count));
    end
    for (int i = 0; i < count && i < xout_count; i++) begin
        if (xout_got[i] !== xout_mem[i]) begin
            bad++;
            if (bad <= 6) begin
                fail($sformatf("%s outbound event %0d: got %08h, model %08h", segment_name, i, xout_got[i], xout_mem[i]));
            end
        end
    end
    $display("OUTBOUND %s: %0d events compared with the model, %0d differ", segment_name, count, bad);
endtask

// Segment end: all frames in, then frames, outbound events and counters
task automatic finish_segment();
    int late_expected;
    int frames;
    frames = par_mem[P_FRAMES];
    while (frame_count < frames) begin
        @(posedge clk_core);
    end
    compare_frames(frames);
    if (par_mem[P_FLAGS][F_LOOPBACK] || par_mem[P_XOUT] != 0) begin
        repeat (200) begin
            @(posedge clk_link);
        end
        if (!par_mem[P_FLAGS][F_XDROP]) begin
            compare_outbound(par_mem[P_XOUT]);
        end
    end
    if (par_mem[P_FLAGS][F_COUNTS]) begin
        late_expected = par_mem[P_LATE_COUNT];
        for (int p = 0; p < probe_total; p++) begin
            late_expected += int'(probe_late[p]) - int'(probe_nominal_late[p]);
        end
        apb_expect(A_EDGE_COUNT, par_mem[P_EDGE_COUNT], "EDGE_COUNT at the end of the segment");
        apb_expect(A_LATE_COUNT, late_expected, "LATE_COUNT at the end of the segment");
    end
endtask

// HTW_MAX of every run, section 6.7
task automatic report_htw();
    logic [31:0] htw;
    apb_read(A_HTW_MAX, htw);
    $display("FIGURE head_to_write %0d", htw);
    if (htw > 11) begin
        fail($sformatf("HTW_MAX %0d exceeds 11 core cycles (section 6.7)", htw));
    end
    if (htw < 6) begin
        fail($sformatf("HTW_MAX %0d is below the 6-cycle pop-to-write latency of section 6.3", htw));
    end
endtask
