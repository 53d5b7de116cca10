// Self-checking top-level bench of sundog_ebc, one run per +test=NAME
`timescale 1ns / 1ps

module tb_sundog_ebc;

    // Sizes of the vector memories
    localparam int MAX_EVENTS = 8192;
    localparam int MAX_FRAMES = 4096;
    localparam int MAX_ALTS = 4096;
    localparam int MAX_APB = 256;
    localparam int MAX_XIN = 1024;
    localparam int MAX_XOUT = 4096;
    localparam int MAX_PROBES = 256;
    localparam int PARAMS = 64;

    // Register map, specification section 9
    localparam logic [12:0] A_CTRL = 13'h000;
    localparam logic [12:0] A_STATUS = 13'h004;
    localparam logic [12:0] A_INFO = 13'h008;
    localparam logic [12:0] A_EDGE_COUNT = 13'h010;
    localparam logic [12:0] A_LATE_COUNT = 13'h014;
    localparam logic [12:0] A_XOUT_COUNT = 13'h018;
    localparam logic [12:0] A_XDROP_COUNT = 13'h01c;
    localparam logic [12:0] A_HTW_MAX = 13'h020;
    localparam logic [12:0] A_THRESH = 13'h040;
    localparam logic [12:0] A_LEVEL = 13'h080;
    localparam logic [12:0] A_KERNEL = 13'h1000;

    // The bench drives its inputs this long after a clock edge
    localparam real DRIVE_DELAY = 1.0;

    // Clock periods in ns
    real period_core = 6.998;
    localparam real PERIOD_LINK = 8.0;
    localparam real PERIOD_APB = 20.0;
    localparam real PERIOD_SCAN = 40.0;

    // Ports
    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_apb = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_n = 1'b1;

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

    logic tst_mode = 1'b0;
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
        .tst_scan_en(1'b0),
        .tst_si(8'h00),
        .tst_so(tst_so),
        .tst_cap_core(tst_cap_core),
        .tst_cap_link(tst_cap_link)
    );

    // Clock generation; clk_core stops low while core_clock_on is 0
    bit core_clock_on = 1'b1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_core));
        forever begin
            #(period_core / 2.0);
            if (core_clock_on || clk_core) begin
                clk_core = ~clk_core;
            end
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

    initial begin
        forever begin
            #(PERIOD_SCAN / 2.0);
            clk_scan = ~clk_scan;
        end
    end

    // Bench state shared by the tasks below
    string test_name = "";
    int errors = 0;
    longint core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // Error count and the end of a run

    function automatic void fail(input string message);
        errors++;
        if (errors <= 60) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: run %s, %0d errors", test_name, errors);
        end
        $finish;
    endtask

    // APB master tasks; one access at a time across all processes

    localparam int APB_LIMIT = 400;

    bit apb_busy = 1'b0;

    // One process performs every transfer. Verilator inlines tasks into their
    // callers; a transfer inlined at each call compiles for minutes.
    bit apb_request = 1'b0;
    bit apb_request_write = 1'b0;
    logic [12:0] apb_request_addr = '0;
    logic [31:0] apb_request_wdata = '0;
    logic [31:0] apb_answer_rdata = '0;
    bit apb_answer_error = 1'b0;
    int apb_answer_cycles = 0;

    initial begin
        forever begin
            @(posedge clk_apb);
            if (apb_request) begin
                apb_transfer();
                apb_request = 1'b0;
            end
        end
    end

    function automatic string direction(input bit write);
        if (write) begin
            return "write";
        end
        return "read";
    endfunction

    task automatic apb_transfer();
        // Setup phase; the bench drives DRIVE_DELAY after the clock edge
        #(DRIVE_DELAY);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_addr;
        apb_pwdata = apb_request_wdata;

        // Access phase, counted from its first cycle; outputs sampled mid-cycle
        @(posedge clk_apb);
        #(DRIVE_DELAY);
        apb_penable = 1'b1;
        apb_answer_cycles = 0;
        forever begin
            @(negedge clk_apb);
            apb_answer_cycles++;
            if (apb_pready !== 1'b0 || apb_answer_cycles >= APB_LIMIT) begin
                break;
            end
        end

        apb_answer_rdata = apb_prdata;
        apb_answer_error = apb_pslverr;
        if (apb_pready !== 1'b1) begin
            fail($sformatf("APB %s 0x%03h: apb_pready is %b after %0d cycles",
                           direction(apb_request_write), apb_request_addr, apb_pready, apb_answer_cycles));
            apb_answer_error = 1'b1;
        end else if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
            fail($sformatf("APB %s 0x%03h: apb_pslverr is %b", direction(apb_request_write),
                           apb_request_addr, apb_pslverr));
            apb_answer_error = 1'b1;
        end else if (!apb_request_write && !apb_answer_error && $isunknown(apb_answer_rdata)) begin
            fail($sformatf("APB read 0x%03h: apb_prdata is %h", apb_request_addr, apb_answer_rdata));
        end

        @(posedge clk_apb);
        #(DRIVE_DELAY);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    // Access-phase cycles of answered accesses
    int register_cycles_min = 1000;
    int register_cycles_max = 0;
    int kernel_cycles_min = 1000;
    int kernel_cycles_max = 0;

    task automatic apb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int cycles);
        while (apb_busy) begin
            @(posedge clk_apb);
        end
        apb_busy = 1'b1;
        apb_request_write = write;
        apb_request_addr = addr;
        apb_request_wdata = wdata;
        apb_request = 1'b1;
        wait (!apb_request);
        rdata = apb_answer_rdata;
        error = apb_answer_error;
        cycles = apb_answer_cycles;
        if (!error) begin
            if (addr >= A_KERNEL || (!write && addr >= A_THRESH && addr < A_THRESH + 13'h040)) begin
                kernel_cycles_min = cycles < kernel_cycles_min ? cycles : kernel_cycles_min;
                kernel_cycles_max = cycles > kernel_cycles_max ? cycles : kernel_cycles_max;
            end else begin
                register_cycles_min = cycles < register_cycles_min ? cycles : register_cycles_min;
                register_cycles_max = cycles > register_cycles_max ? cycles : register_cycles_max;
            end
        end
        apb_busy = 1'b0;
    endtask

    task automatic apb_write(input logic [12:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        int cycles;
        apb_access(1'b1, addr, data, unused, error, cycles);
        if (error) begin
            fail($sformatf("APB write 0x%03h = 0x%08h answered with apb_pslverr", addr, data));
        end
    endtask

    task automatic apb_read(input logic [12:0] addr, output logic [31:0] data);
        bit error;
        int cycles;
        apb_access(1'b0, addr, 32'h0, data, error, cycles);
        if (error) begin
            fail($sformatf("APB read 0x%03h answered with apb_pslverr", addr));
        end
    endtask

    task automatic apb_expect(input logic [12:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_read(addr, data);
        if (data !== expected) begin
            fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", what, addr, data, expected));
        end
    endtask

    // An access that must fail with apb_pslverr; a failed read returns 0
    task automatic apb_expect_error(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                                    input string what, output int cycles);
        logic [31:0] data;
        bit error;
        apb_access(write, addr, wdata, data, error, cycles);
        if (!error) begin
            fail($sformatf("%s: %s 0x%03h answered without apb_pslverr", what, direction(write), addr));
        end else if (!write && data !== 32'h0) begin
            fail($sformatf("%s: failed read 0x%03h returned 0x%08h, not 0", what, addr, data));
        end
    endtask

    // Vector memories of tb/gen_vectors.py and their loading

    // Parameter words of a segment, P_* as tb/gen_vectors.py names them
    localparam int P_FORMAT = 0;
    localparam int P_LANES = 1;
    localparam int P_N = 2;
    localparam int P_W = 3;
    localparam int P_EVENTS = 4;
    localparam int P_FRAMES = 5;
    localparam int P_ALTS = 6;
    localparam int P_APB = 7;
    localparam int P_XIN = 8;
    localparam int P_XOUT = 9;
    localparam int P_EDGE_COUNT = 10;
    localparam int P_LATE_COUNT = 11;
    localparam int P_CAL_START = 12;
    localparam int P_CAL_END = 13;
    localparam int P_CTRL = 14;
    localparam int P_FLAGS = 15;
    localparam int P_LEVEL = 16;
    localparam int P_THRESH = 32;
    localparam int P_PROBES = 49;
    localparam int P_BAND = 50;
    localparam int P_XDROP_FIRST = 51;
    localparam int P_XDROP_END = 52;
    localparam int P_IN_INDEX = 53;

    localparam logic [31:0] FORMAT = 32'h0ebc_0001;

    // P_FLAGS bits
    localparam int F_SETUP = 0;
    localparam int F_LOOPBACK = 1;
    localparam int F_COUNTS = 2;
    localparam int F_XDROP = 3;

    // Event record kinds, bits [63:56]
    localparam int EV_TIMED = 0;
    localparam int EV_ASAP = 1;
    localparam int EV_PROBE_TAKEN = 2;
    localparam int EV_PROBE_LATE = 3;
    localparam int EV_CONTROL = 4;

    // Control opcodes, bits [7:0] of a control record
    localparam int OP_APB = 1;
    localparam int OP_CLEAR_HTW = 2;
    localparam int OP_MARK_START = 3;
    localparam int OP_MARK_END = 4;
    localparam int OP_LINK_O_READY = 5;
    localparam int OP_INPUT_FRAME = 6;
    localparam int OP_HOOK = 7;

    // APB list operations, bits [63:60]
    localparam int APB_OP_WRITE = 1;
    localparam int APB_OP_EXPECT = 2;

    logic [31:0] kernel_mem [0:1023];
    logic [31:0] par_mem [0:PARAMS-1];
    logic [63:0] ev_mem [0:MAX_EVENTS-1];
    logic [255:0] fr_mem [0:MAX_FRAMES-1];
    logic [47:0] alt_mem [0:MAX_ALTS-1];
    logic [63:0] apb_mem [0:MAX_APB-1];
    logic [255:0] xin_mem [0:MAX_XIN-1];
    logic [31:0] xout_mem [0:MAX_XOUT-1];

    string vector_dir = "";
    string segment_name = "";

    // The vectors are found relative to the working directory or by +vectors=DIR
    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic find_vectors();
        string candidates [4];
        if ($value$plusargs("vectors=%s", vector_dir)) begin
            if (!file_exists({vector_dir, "/kernel.hex"})) begin
                fail($sformatf("no kernel.hex in +vectors=%s", vector_dir));
            end
            return;
        end
        candidates[0] = "tests/cases/vectors";
        candidates[1] = "../tests/cases/vectors";
        candidates[2] = "vectors";
        candidates[3] = "../../tests/cases/vectors";
        foreach (candidates[i]) begin
            if (file_exists({candidates[i], "/kernel.hex"})) begin
                vector_dir = candidates[i];
                return;
            end
        end
        fail("tests/cases/vectors/kernel.hex not found; give +vectors=DIR");
        finish_run();
    endtask

    // LANES, N and W of the block, from INFO at the first segment of a run
    int info_lanes = 0;
    int info_entries = 0;
    int info_window = 0;

    task automatic read_info();
        logic [31:0] info;
        apb_read(A_INFO, info);
        info_lanes = info[3:0];
        info_entries = info[15:8];
        info_window = info[23:16];
        $display("INFO: LANES %0d, N %0d, W %0d; vectors lanes%0d_*", info_lanes, info_entries, info_window, info_lanes);
        if (info_lanes < 2 || info_lanes > 4) begin
            fail($sformatf("INFO 0x%08h: LANES %0d, vectors exist for 2 to 4 lanes", info, info_lanes));
            finish_run();
        end
    endtask

    // Each lane count has its own vectors: pacing and issue cycles follow G
    function automatic string vector_path(input string suffix);
        return $sformatf("%s/lanes%0d_%s_%s.hex", vector_dir, info_lanes, segment_name, suffix);
    endfunction

    task automatic load_kernel_vectors();
        if (vector_dir == "") begin
            find_vectors();
        end
        $readmemh({vector_dir, "/kernel.hex"}, kernel_mem);
    endtask

    // Loads every file of one segment, e.g. workload_0
    task automatic load_segment(input string name);
        if (vector_dir == "") begin
            find_vectors();
        end
        if (info_lanes == 0) begin
            read_info();
        end
        segment_name = name;
        if (!file_exists(vector_path("par"))) begin
            fail($sformatf("vector file %s missing", vector_path("par")));
            finish_run();
        end
        $readmemh(vector_path("par"), par_mem);
        if (par_mem[P_FORMAT] !== FORMAT) begin
            fail($sformatf("%s: format word %h, expected %h", vector_path("par"), par_mem[P_FORMAT], FORMAT));
            finish_run();
        end
        $readmemh(vector_path("ev"), ev_mem);
        $readmemh(vector_path("fr"), fr_mem);
        $readmemh(vector_path("alt"), alt_mem);
        $readmemh(vector_path("apb"), apb_mem);
        $readmemh(vector_path("xin"), xin_mem);
        $readmemh(vector_path("xout"), xout_mem);
        $display("SEGMENT %s: %0d events, %0d frames, %0d outbound events, %0d probes",
                 name, par_mem[P_EVENTS], par_mem[P_FRAMES], par_mem[P_XOUT], par_mem[P_PROBES]);
    endtask

    // Port monitors: output frames, input frame drive, link handshakes

    // Output frames of the current segment
    bit frames_expected = 1'b0;
    bit loopback_on = 1'b0;
    int loopback_limit = 0;
    int frame_count = 0;
    longint frame_origin = 0;
    longint last_frame_cycle = 0;
    logic [255:0] got_frames [0:MAX_FRAMES-1];

    // Input frame requested by the player
    bit xin_pending = 1'b0;
    int xin_index = 0;

    // Outputs are sampled mid-cycle at the falling edge, so that the bench never
    // races the gated clocks inside the block
    bit loop_pending = 1'b0;
    logic [255:0] loop_data = '0;

    // Set while the capture-mode phase checks the core and link domains itself
    bit capture_phase = 1'b0;

    always @(negedge clk_core) begin
        if (capture_phase) begin
            // the capture-mode phase samples the ports itself
        end else if (rst_n === 1'b1 && smp_o_valid !== 1'b0) begin
            if (smp_o_valid !== 1'b1) begin
                fail($sformatf("smp_o_valid is %b", smp_o_valid));
            end else if (!frames_expected) begin
                fail("smp_o_valid high while the block is disabled or not yet enabled");
            end else begin
                if (frame_count == 0) begin
                    // Frame 0 appears in period 1 at f = 8, section 5
                    frame_origin = core_cycle - 40;
                end else if (core_cycle - last_frame_cycle != 32) begin
                    fail($sformatf("frame %0d came %0d cycles after the previous one, not 32",
                                   frame_count, core_cycle - last_frame_cycle));
                end
                if (frame_count < MAX_FRAMES) begin
                    got_frames[frame_count] = smp_o_data;
                end
                if (loopback_on && frame_count < loopback_limit) begin
                    loop_pending = 1'b1;
                    loop_data = smp_o_data;
                end
                frame_count++;
                last_frame_cycle = core_cycle;
            end
        end else if (rst_n === 1'b1 && frames_expected && frame_count > 0
                     && frame_count <= MAX_FRAMES && smp_o_data !== got_frames[frame_count - 1]) begin
            fail($sformatf("smp_o_data changed after frame %0d without smp_o_valid (section 5)", frame_count - 1));
        end
    end

    // smp_i_data is a frame only with smp_i_valid (section 1); with input_noise
    // set, the bench drives a new pseudo-random word in every cycle without one
    bit input_noise = 1'b0;
    logic [31:0] noise_state = 32'h2545_f491;

    function automatic logic [255:0] noise_word();
        logic [255:0] word;
        for (int i = 0; i < 8; i++) begin
            noise_state ^= noise_state << 13;
            noise_state ^= noise_state >> 17;
            noise_state ^= noise_state << 5;
            word[32 * i +: 32] = noise_state;
        end
        return word;
    endfunction

    // Input frames: one cycle of smp_i_valid, driven after the clock edge
    always @(posedge clk_core) begin
        #(DRIVE_DELAY);
        smp_i_valid = 1'b0;
        if (loop_pending) begin
            smp_i_data = loop_data;
            smp_i_valid = 1'b1;
            loop_pending = 1'b0;
        end else if (xin_pending) begin
            smp_i_data = xin_mem[xin_index];
            smp_i_valid = 1'b1;
            xin_pending = 1'b0;
        end else if (input_noise) begin
            smp_i_data = noise_word();
        end
    end

    // Period and cycle of the frame counter, from the bench's frame origin
    function automatic longint now_rel();
        return core_cycle - frame_origin;
    endfunction

    // Set once the first reset pulse has ended
    logic rst_seen = 1'b0;

    // Outputs held low in reset, section 10.1
    always @(negedge clk_core) begin
        if (rst_n === 1'b0 && smp_o_valid !== 1'b0) begin
            fail($sformatf("smp_o_valid is %b with rst_n low", smp_o_valid));
        end
        // After stitching tst_so shows each chain's last flop, so only a known level is checked
        if (rst_seen && (^tst_so === 1'bx)) begin
            fail($sformatf("tst_so is %b, not a known level (section 1)", tst_so));
        end
    end

    always @(negedge clk_link) begin
        if (rst_n === 1'b0 && (lnk_i_ready !== 1'b0 || lnk_o_valid !== 1'b0)) begin
            fail($sformatf("lnk_i_ready %b, lnk_o_valid %b with rst_n low", lnk_i_ready, lnk_o_valid));
        end
    end

    always @(negedge clk_apb) begin
        if (rst_n === 1'b0 && apb_pready !== 1'b0) begin
            fail($sformatf("apb_pready is %b with rst_n low", apb_pready));
        end
    end

    // Inbound handshakes
    longint accept_count = 0;
    longint accept_last_cycle = 0;

    always @(negedge clk_link) begin
        if (!capture_phase && lnk_i_valid === 1'b1 && lnk_i_ready === 1'b1) begin
            accept_count++;
            accept_last_cycle = core_cycle;
        end
        if (rst_n === 1'b1 && lnk_i_ready !== 1'b0 && lnk_i_ready !== 1'b1) begin
            fail($sformatf("lnk_i_ready is %b", lnk_i_ready));
        end
    end

    // Outbound events, with the hold rule of section 1
    int xout_count = 0;
    logic [31:0] xout_got [0:MAX_XOUT-1];
    bit out_stalled = 1'b0;
    logic [31:0] out_held = '0;

    always @(negedge clk_link) begin
        if (rst_n !== 1'b1 || capture_phase) begin
            out_stalled = 1'b0;
        end else begin
            if (lnk_o_valid !== 1'b0 && lnk_o_valid !== 1'b1) begin
                fail($sformatf("lnk_o_valid is %b", lnk_o_valid));
            end
            if (out_stalled && (lnk_o_valid !== 1'b1 || lnk_o_data !== out_held)) begin
                fail("lnk_o_valid or lnk_o_data changed before the event was accepted");
            end
            if (lnk_o_valid === 1'b1 && lnk_o_ready) begin
                if (xout_count < MAX_XOUT) begin
                    xout_got[xout_count] = lnk_o_data;
                end
                xout_count++;
            end
            out_stalled = lnk_o_valid === 1'b1 && !lnk_o_ready;
            out_held = lnk_o_data;
        end
    end

    // Latency calibration, vector player and end-of-segment checks

    // Link-to-issue latency, core cycles from the intended send cycle to the
    // first group's issue cycle I of an edge that pops at once
    int lat_hi = 0;
    int lat_lo = 0;
    localparam int LATENCY_MIN = 8;
    localparam int LATENCY_MAX = 11;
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

        // Sections 5, 6.1 and 6.3 bound the latency from the send cycle: the
        // handshake one link cycle later (1 or 2 core cycles, the send itself
        // up to 1 late), the head 6 or 7 core edges after it, the issue one
        // cycle after the pop. A frame origin off f = 8 shifts it out of 8 to 11.
        if (lat_lo < LATENCY_MIN || lat_hi > LATENCY_MAX) begin
            fail($sformatf("calibration: link-to-issue latency %0d to %0d core cycles, not within %0d to %0d (sections 5, 6.1, 6.3)",
                           lat_lo, lat_hi, LATENCY_MIN, LATENCY_MAX));
        end

        // Counters start from 0 for the traffic
        apb_write(A_EDGE_COUNT, 32'h0);
        apb_write(A_LATE_COUNT, 32'h0);
    endtask

    // Edge interval measured between two marks of the saturated phase
    longint mark_accepts = 0;
    longint mark_cycle = 0;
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
        int groups;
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
        groups = (32 + info_lanes - 1) / info_lanes;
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

    // Accumulator clear seen through STATUS, section 9 and 10.1: the clear
    // starts between first and last (core cycles) and lasts length cycles.
    // Polls until CLEAR_BUSY falls; accesses that fail are retried.
    localparam int CLEAR_MARGIN = 2;

    task automatic watch_clear(input longint first, input longint last, input int length,
                               input bit enabled, input string what);
        logic [31:0] status;
        bit error;
        int cycles;
        int polls;
        int busy_seen;
        longint read_start;
        longint read_end;
        polls = 0;
        busy_seen = 0;
        forever begin
            read_start = core_cycle;
            apb_access(1'b0, A_STATUS, 32'h0, status, error, cycles);
            read_end = core_cycle;
            polls++;
            if (!error) begin
                if (status[0]) begin
                    busy_seen++;
                    if (status[1] || status[13:8] != 6'd0) begin
                        fail($sformatf("%s: STATUS %08h during the clear; RUNNING 0 and SAMPLE 0 expected (section 9)",
                                       what, status));
                    end
                    if (read_start > last + length + CLEAR_MARGIN) begin
                        fail($sformatf("%s: CLEAR_BUSY still high %0d to %0d core cycles after the clear started, not %0d (section 9)",
                                       what, read_start - last, read_end - first, length));
                    end
                end else begin
                    if (read_end + CLEAR_MARGIN < first + length) begin
                        fail($sformatf("%s: CLEAR_BUSY low %0d to %0d core cycles after the clear started, before its %0d cycles (section 9)",
                                       what, read_start - last, read_end - first, length));
                    end
                    if (status[1] != enabled) begin
                        fail($sformatf("%s: STATUS %08h after the clear; RUNNING %0d expected", what, status, enabled));
                    end
                    break;
                end
            end
            if (polls >= 100) begin
                fail($sformatf("%s: CLEAR_BUSY still high or accesses failing after %0d reads", what, polls));
                finish_run();
            end
        end
        $display("%s: CLEAR_BUSY high in %0d reads, low %0d to %0d core cycles after the clear started",
                 what, busy_seen, read_start - last, read_end - first);
    endtask

    // Segment start: INFO check, levels and thresholds, ENABLE, calibration
    task automatic start_segment(input string name);
        logic [31:0] info;
        longint enable_start;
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
        xout_count = 0;
        frame_count = 0;
        frames_expected = 1'b1;
        link_abort = 1'b0;
        enable_start = core_cycle;
        apb_write(A_CTRL, par_mem[P_CTRL]);
        watch_clear(enable_start, core_cycle, 257, 1'b1, "ENABLE rising");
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

    // One process starts, plays and ends every segment, for the same reason
    // as the APB process: the runs call it instead of inlining it
    int segment_request = 0;
    string segment_request_name = "";

    initial begin
        forever begin
            wait (segment_request != 0);
            case (segment_request)
                1: start_segment(segment_request_name);
                2: play_segment();
                3: finish_segment();
                default: fail($sformatf("segment request %0d", segment_request));
            endcase
            segment_request = 0;
        end
    end

    task automatic segment_start(input string name);
        segment_request_name = name;
        segment_request = 1;
        wait (segment_request == 0);
    endtask

    task automatic segment_play();
        segment_request = 2;
        wait (segment_request == 0);
    endtask

    task automatic segment_finish();
        segment_request = 3;
        wait (segment_request == 0);
    endtask

    // Runs of the bench, selected by +test=NAME

    // Reset pulse of 100 ns with all clocks running, then wait for the core
    // The core domain leaves reset on the second clk_core edge after rst_n rises
    task automatic bench_reset();
        longint released;
        #1.7;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        rst_seen = 1'b1;
        released = core_cycle;
        watch_clear(released, released + 3, 256, 1'b0, "after reset");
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
        segment_start(segment);
        segment_play();
        segment_finish();
        report_htw();
    endtask

    // 1. Workload: saturated phase for the edge interval, paced phase of
    // section 8 for head_to_write, output frames and loopback crossings
    task automatic run_workload();
        bench_reset();
        print_lanes();
        load_kernel_apb();
        segment_start("workload_0");
        segment_play();
        segment_finish();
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
        entries = info_entries;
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
        input_noise = 1'b1;
        segment_start("crossing_0");
        segment_play();
        segment_finish();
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
        longint period_before;
        longint period_after;
        bit sample_seen;
        logic [31:0] patterns [4];

        // Access in the first APB cycle after rst_n rises: an answer or an error at once
        #1.7;
        rst_n = 1'b0;
        #100.0;
        @(posedge clk_apb);
        #3.0;
        rst_n = 1'b1;
        apb_access(1'b0, A_INFO, 32'h0, info, first_error, cycles);
        if (first_error) begin
            $display("first access after reset: INFO read failed after %0d cycles", cycles);
        end else begin
            $display("first access after reset: INFO read answered after %0d cycles", cycles);
        end
        if (first_error && (cycles != 2 || info !== 32'h0)) begin
            fail($sformatf("first access after reset failed in access-phase cycle %0d with data %08h, not in the second with 0 (section 9)", cycles, info));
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
        apb_write(A_CTRL, 32'hffff_fffe);
        apb_expect(A_CTRL, 32'h2, "CTRL: XDET_ENABLE alone, unused bits read 0");
        apb_write(A_CTRL, 32'hffff_fffc);
        apb_expect(A_CTRL, 32'h0, "CTRL: unused bits ignored on write");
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
        segment_start("apb_0");
        apb_read(A_STATUS, status);
        if (status[1:0] != 2'b10) begin
            fail($sformatf("STATUS %08h while running: RUNNING 1 and CLEAR_BUSY 0 expected", status));
        end
        for (int read = 0; read < 6; read++) begin
            period_before = now_rel() / 32;
            apb_read(A_STATUS, status);
            period_after = now_rel() / 32;
            sample_seen = 1'b0;
            for (longint period = period_before; period <= period_after; period++) begin
                if (status[13:8] == 6'(period % 64)) begin
                    sample_seen = 1'b1;
                end
            end
            if (!sample_seen) begin
                fail($sformatf("STATUS.SAMPLE %0d read during periods %0d to %0d", status[13:8], period_before, period_after));
            end
            repeat (7) begin
                @(posedge clk_apb);
            end
        end
        apb_expect_error(1'b1, A_LEVEL + 13'd12, 32'h0000_1234, "LEVEL write with ENABLE 1", cycles);
        apb_expect(A_LEVEL + 13'd12, par_mem[P_LEVEL + 3] | (par_mem[P_LEVEL + 3][19] ? 32'hfff0_0000 : 32'h0),
                   "LEVEL[3] read with ENABLE 1 after a failed write");
        apb_expect_error(1'b0, A_KERNEL + 13'd8, 32'h0, "KERNEL read with ENABLE 1", cycles);
        apb_expect_error(1'b1, A_KERNEL + 13'd8, 32'hdead_beef, "KERNEL write with ENABLE 1", cycles);
        segment_play();
        segment_finish();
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

        // Answer times, section 9: a register access ends in its seventh
        // access-phase cycle; a THRESH read 1 and a kernel access 3 core cycles
        // later, in the seventh or eighth
        $display("answered accesses: registers in access-phase cycle %0d to %0d, kernel and THRESH reads %0d to %0d",
                 register_cycles_min, register_cycles_max, kernel_cycles_min, kernel_cycles_max);
        if (register_cycles_min != 7 || register_cycles_max != 7) begin
            fail($sformatf("register accesses ended in access-phase cycles %0d to %0d, not in the seventh (section 9)",
                           register_cycles_min, register_cycles_max));
        end
        if (kernel_cycles_min < 7 || kernel_cycles_max > 8) begin
            fail($sformatf("kernel accesses and THRESH reads ended in access-phase cycles %0d to %0d, not in the seventh or eighth (section 9)",
                           kernel_cycles_min, kernel_cycles_max));
        end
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
        if (cycles != 2) begin
            fail($sformatf("read with the core in reset failed after %0d cycles, not in the second access-phase cycle (section 9)", cycles));
        end
        apb_expect_error(1'b1, A_THRESH + 13'd8, 32'h0bad_0002, "write with the core domain in reset", cycles);
        if (cycles != 2) begin
            fail($sformatf("write with the core in reset failed after %0d cycles, not in the second access-phase cycle (section 9)", cycles));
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
        if (cycles != 65) begin
            fail($sformatf("time-out in access-phase cycle %0d, not the 65th (section 9)", cycles));
        end
        apb_expect_error(1'b1, A_THRESH + 13'd16, 32'h3333_4444, "write while a timed-out access is outstanding", cycles);
        if (cycles != 2) begin
            fail($sformatf("write behind a timed-out access failed after %0d cycles, not in the second access-phase cycle (section 9)", cycles));
        end
        apb_expect_error(1'b0, A_THRESH + 13'd4, 32'h0, "read while a timed-out access is outstanding", cycles);
        if (cycles != 2) begin
            fail($sformatf("read behind a timed-out access failed after %0d cycles, not in the second access-phase cycle (section 9)", cycles));
        end
        core_clock_on = 1'b1;
        repeat (20) begin
            @(posedge clk_apb);
        end
        apb_expect(A_THRESH + 13'd16, 32'h0, "THRESH[4], written while a timed-out access was outstanding");
        apb_read(A_THRESH + 13'd12, data);
        if (data == 32'h1111_2222) begin
            $display("the timed-out write of THRESH[3] took effect once the core answered");
        end else begin
            $display("the timed-out write of THRESH[3] had no effect");
        end
        if (data != 32'h1111_2222 && data != 32'h0) begin
            fail($sformatf("THRESH[3] reads %08h after the timed-out write of 11112222", data));
        end

        // Time-out of a read: its late acknowledge must not answer the next access
        core_clock_on = 1'b0;
        #50.0;
        apb_expect_error(1'b0, A_STATUS, 32'h0, "read with clk_core stopped", cycles);
        if (cycles != 65) begin
            fail($sformatf("time-out in access-phase cycle %0d, not the 65th (section 9)", cycles));
        end
        core_clock_on = 1'b1;
        tries = 0;
        do begin
            apb_access(1'b0, A_THRESH + 13'd4, 32'h0, data, error, cycles);
            tries++;
            if (error && cycles != 2) begin
                fail($sformatf("access after clk_core restarted failed in access-phase cycle %0d, not the second", cycles));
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

        segment_start("corestop_0");
        segment_play();
        segment_finish();
        capture_check();
        report_htw();
    endtask

    // Capture mode, section 11.1: tst_mode 1 with tst_scan_en 0 stops the core
    // and link domains; each tst_cap_* request gives its domain exactly two
    // functional clock pulses. The block runs on after the traffic, so its
    // frames come every 32 core-domain edges and hold the last frame's value.
    localparam int CAPTURE_REQUESTS = 17;
    localparam int CAPTURE_FRAME_REQUEST = 16;

    task automatic capture_check();
        logic [31:0] edges_before;
        logic [31:0] edges_after;
        logic [31:0] status;
        logic [255:0] frame_before;
        int valid_high [1:CAPTURE_REQUESTS];
        int changed_in;
        longint exit_cycle;
        int frames_at_exit;

        apb_read(A_EDGE_COUNT, edges_before);
        apb_read(A_STATUS, status);

        // Stop both domains one core-domain edge after a frame
        wait (frame_count > 0 && smp_o_valid === 1'b1);
        @(posedge clk_core);
        #(DRIVE_DELAY);
        capture_phase = 1'b1;
        tst_mode = 1'b1;
        frame_before = smp_o_data;

        // A late edge of step 0 offered to the stopped link domain
        repeat (2) begin
            @(posedge clk_link);
        end
        #(DRIVE_DELAY);
        lnk_i_data = {4'h0, 12'h000, 6'(status[13:8] - 6'd10), 10'h000};
        lnk_i_valid = 1'b1;

        // Core requests: 15 bring the domain to 31 edges after the frame, the
        // 16th gives edge 32 (next frame) and 33 (smp_o_valid low again)
        changed_in = 0;
        for (int request = 1; request <= CAPTURE_REQUESTS; request++) begin
            valid_high[request] = 0;
            @(posedge clk_core);
            #(DRIVE_DELAY);
            tst_cap_core = 1'b1;
            for (int cycle = 0; cycle < 12; cycle++) begin
                @(negedge clk_core);
                if (smp_o_valid === 1'b1) begin
                    valid_high[request]++;
                end
                if (smp_o_data !== frame_before && changed_in == 0) begin
                    changed_in = request;
                end
                if (cycle == 3) begin
                    tst_cap_core = 1'b0;
                end
            end
        end
        for (int request = 1; request <= CAPTURE_REQUESTS; request++) begin
            if (valid_high[request] != (request == CAPTURE_FRAME_REQUEST ? 1 : 0)) begin
                fail($sformatf("capture mode: smp_o_valid high in %0d cycles during core request %0d; one cycle in request %0d expected, two clk_core pulses a request (section 11.1)",
                               valid_high[request], request, CAPTURE_FRAME_REQUEST));
            end
        end
        if (changed_in != 0 && changed_in != CAPTURE_FRAME_REQUEST) begin
            fail($sformatf("capture mode: smp_o_data changed during core request %0d, not %0d", changed_in, CAPTURE_FRAME_REQUEST));
        end
        if (smp_o_data !== got_frames[frame_count - 1]) begin
            fail("capture mode: the frame after 32 core-domain edges differs from the frames before it");
        end

        // One link request: two link edges, each a handshake of the held word
        @(posedge clk_link);
        #(DRIVE_DELAY);
        tst_cap_link = 1'b1;
        repeat (4) begin
            @(posedge clk_link);
        end
        tst_cap_link = 1'b0;
        repeat (8) begin
            @(posedge clk_link);
        end
        #(DRIVE_DELAY);
        lnk_i_valid = 1'b0;
        repeat (2) begin
            @(posedge clk_link);
        end

        // Functional again: 1 + 2 * 17 = 35 edges since the frame, the next one 29 edges on
        @(posedge clk_core);
        #(DRIVE_DELAY);
        tst_mode = 1'b0;
        exit_cycle = core_cycle;
        if (frame_count < MAX_FRAMES) begin
            got_frames[frame_count] = smp_o_data;
        end
        frame_count++;
        frames_at_exit = frame_count;
        last_frame_cycle = exit_cycle + 64 - (1 + 2 * CAPTURE_REQUESTS) - 32;
        capture_phase = 1'b0;
        while (frame_count == frames_at_exit && core_cycle < exit_cycle + 100) begin
            @(posedge clk_core);
        end
        if (frame_count == frames_at_exit) begin
            fail("capture mode: no frame within 100 core cycles after tst_mode fell");
        end
        apb_read(A_EDGE_COUNT, edges_after);
        $display("capture mode: next frame %0d core cycles after the exit; EDGE_COUNT rose %0d (two link pulses, one request)",
                 last_frame_cycle - exit_cycle, edges_after - edges_before);
        if (edges_after - edges_before != 2) begin
            fail($sformatf("capture mode: EDGE_COUNT rose %0d, not 2: the held word must be taken once per link pulse of the one request and never without one (section 11.1)",
                           edges_after - edges_before));
        end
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
        logic [31:0] later;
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

        // The frame counter holds: SAMPLE stays at the period after the last frame's
        repeat (20) begin
            @(posedge clk_apb);
        end
        apb_read(A_STATUS, later);
        if (later[13:8] != status[13:8]
            || (status[13:8] != 6'(frame_count % 64) && status[13:8] != 6'((frame_count + 1) % 64))) begin
            fail($sformatf("STATUS.SAMPLE %0d then %0d with ENABLE 0; the last frame was %0d (section 9)",
                           status[13:8], later[13:8], frame_count - 1));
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
        segment_start("reset_0");
        segment_play();
        segment_finish();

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
        segment_start("reset_1");
        segment_play();
        segment_finish();
        repeat (200) begin
            @(posedge clk_core);
        end

        // ENABLE 1 again: levels kept, sums cleared, queued edges dropped
        segment_start("reset_2");
        segment_play();
        segment_finish();
        report_htw();
    endtask

    // 9. Level and output saturation at both ends
    task automatic run_saturation();
        traffic_run("saturation_0");
    endtask

    // Watchdog
    real watchdog_us = 1200.0;

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
    end

    // Run selection; each run is a process of its own, which keeps the
    // compiled coroutines small
    bit run_selected = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $display("RUN %s, clk_core period %0.3f ns", test_name, period_core);
        case (test_name)
            "workload", "close", "window", "fullqueue", "crossing", "apb", "corestop", "reset", "saturation": begin
                run_selected = 1'b1;
            end
            default: begin
                fail($sformatf("unknown run %s", test_name));
                finish_run();
            end
        endcase
    end

    initial begin
        wait (run_selected);
        if (test_name == "workload") begin
            run_workload();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "close") begin
            run_close();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "window") begin
            run_window();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "fullqueue") begin
            run_fullqueue();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "crossing") begin
            run_crossing();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "apb") begin
            run_apb();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "corestop") begin
            run_corestop();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "reset") begin
            run_reset();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "saturation") begin
            run_saturation();
            finish_run();
        end
    end

endmodule
