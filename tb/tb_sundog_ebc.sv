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

    // Clock generation. Each functional clock is a free-running tick behind a gate
    // that takes its *_clock_on while the tick is low: a stopped clock stays low
    // and starts again on its own time grid, with whole pulses only.
    bit core_clock_on = 1'b1;
    bit link_clock_on = 1'b1;
    bit apb_clock_on = 1'b1;
    bit core_tick = 1'b0;
    bit link_tick = 1'b0;
    bit apb_tick = 1'b0;
    bit core_gate = 1'b1;
    bit link_gate = 1'b1;
    bit apb_gate = 1'b1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_core));
        forever begin
            #(period_core / 2.0);
            core_tick = ~core_tick;
            if (!core_tick) begin
                core_gate = core_clock_on;
            end
            clk_core = core_tick & core_gate;
        end
    end

    initial begin
        #1.3;
        forever begin
            #(PERIOD_LINK / 2.0);
            link_tick = ~link_tick;
            if (!link_tick) begin
                link_gate = link_clock_on;
            end
            clk_link = link_tick & link_gate;
        end
    end

    initial begin
        #2.1;
        forever begin
            #(PERIOD_APB / 2.0);
            apb_tick = ~apb_tick;
            if (!apb_tick) begin
                apb_gate = apb_clock_on;
            end
            clk_apb = apb_tick & apb_gate;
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
    real core_edge_time = 0.0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
        core_edge_time = $realtime;
    end

    // Time of the last rising edge of clk_link and clk_apb
    real link_edge_time = 0.0;
    real apb_edge_time = 0.0;

    always @(posedge clk_link) begin
        link_edge_time = $realtime;
    end

    always @(posedge clk_apb) begin
        apb_edge_time = $realtime;
    end

    // Value of core_cycle at a later time, while clk_core runs
    function automatic longint core_cycle_at(input real later);
        return core_cycle + longint'($floor((later - core_edge_time) / period_core));
    endfunction

    // Reset state of each domain, interface section 6: its synchronizer asserts
    // with rst_n and releases at the second edge of the domain's clock after
    // rst_n rises, so a domain whose clock is stopped stays in reset
    logic [1:0] core_release = 2'b00;
    logic [1:0] link_release = 2'b00;
    logic [1:0] apb_release = 2'b00;
    wire core_out = core_release[1];
    wire link_out = link_release[1];
    wire apb_out = apb_release[1];
    bit reset_applied = 1'b0;
    longint core_release_cycle = 0;
    real core_out_time = 0.0;
    longint apb_edges = 0;
    longint apb_release_edge = 0;

    always @(negedge rst_n) begin
        reset_applied = 1'b1;
    end

    // From a random start state a flop whose asynchronous reset net already
    // starts low has no reset edge in simulation and takes its reset value at
    // its clock's first edge; the port checks of a domain in reset start there.
    bit core_settled = 1'b0;
    bit link_settled = 1'b0;
    bit apb_settled = 1'b0;

    always @(posedge clk_core) begin
        if (reset_applied) begin
            core_settled <= 1'b1;
        end
    end

    always @(posedge clk_link) begin
        if (reset_applied) begin
            link_settled <= 1'b1;
        end
    end

    always @(posedge clk_apb) begin
        if (reset_applied) begin
            apb_settled <= 1'b1;
        end
    end

    always @(posedge clk_apb) begin
        apb_edges <= apb_edges + 1;
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            core_release <= 2'b00;
        end else begin
            if (core_release == 2'b01) begin
                core_release_cycle <= core_cycle + 1;
                core_out_time <= $realtime;
            end
            core_release <= {core_release[0], 1'b1};
        end
    end

    always @(posedge clk_link or negedge rst_n) begin
        if (!rst_n) begin
            link_release <= 2'b00;
        end else begin
            link_release <= {link_release[0], 1'b1};
        end
    end

    always @(posedge clk_apb or negedge rst_n) begin
        if (!rst_n) begin
            apb_release <= 2'b00;
        end else begin
            if (apb_release == 2'b01) begin
                apb_release_edge <= apb_edges + 1;
            end
            apb_release <= {apb_release[0], 1'b1};
        end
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

    // Clock edges of the last transfer: apb_edges and the time of the edge that
    // starts the first access-phase cycle and of the one that starts the cycle
    // with apb_pready high; set if the core domain was in reset in its access
    // phase
    longint apb_access_edge = 0;
    longint apb_ready_edge = 0;
    real apb_access_time = 0.0;
    real apb_ready_time = 0.0;
    bit apb_reset_in_access = 1'b0;

    always @(negedge rst_n) begin
        if (apb_psel) begin
            apb_reset_in_access = 1'b1;
        end
    end

    // A transfer that changes address, direction and data after its first
    // access-phase cycle (off the APB protocol); set by the apb run only
    bit apb_swap = 1'b0;
    logic [12:0] apb_swap_addr = '0;
    logic [31:0] apb_swap_wdata = '0;
    bit apb_swap_write = 1'b0;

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
        apb_access_edge = apb_edges;
        apb_access_time = $realtime - DRIVE_DELAY;
        apb_reset_in_access = !core_out;
        apb_answer_cycles = 0;
        forever begin
            @(negedge clk_apb);
            apb_answer_cycles++;
            if (!core_out) begin
                apb_reset_in_access = 1'b1;
            end
            // New values from the second access-phase cycle on, driven after its clock edge
            if (apb_swap && apb_answer_cycles == 1 && apb_pready === 1'b0) begin
                fork
                    begin
                        @(posedge clk_apb);
                        #(DRIVE_DELAY);
                        apb_paddr = apb_swap_addr;
                        apb_pwdata = apb_swap_wdata;
                        apb_pwrite = apb_swap_write;
                    end
                join_none
            end
            if (apb_pready !== 1'b0 || apb_answer_cycles >= APB_LIMIT) begin
                break;
            end
        end
        apb_ready_edge = apb_edges;
        apb_ready_time = apb_edge_time;

        // An answer needs the core: no access is answered across a core reset,
        // interface sections 4 and 6.1
        if (apb_pready === 1'b1 && apb_pslverr === 1'b0 && (apb_reset_in_access || core_out_time >= apb_access_time)) begin
            fail($sformatf("APB %s 0x%03h answered without apb_pslverr although the core domain was in reset in its access phase (interface sections 4, 6.1)",
                           direction(apb_request_write), apb_request_addr));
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
    localparam int P_TRIALS = 54;
    localparam int P_FIRST_WORD = 55;

    localparam logic [31:0] FORMAT = 32'h0ebc_0001;

    // P_FLAGS bits
    localparam int F_SETUP = 0;
    localparam int F_LOOPBACK = 1;
    localparam int F_COUNTS = 2;
    localparam int F_XDROP = 3;
    localparam int F_XCOUNTS = 4;

    // Event record kinds, bits [63:56]
    localparam int EV_TIMED = 0;
    localparam int EV_ASAP = 1;
    localparam int EV_PROBE_TAKEN = 2;
    localparam int EV_PROBE_LATE = 3;
    localparam int EV_CONTROL = 4;
    localparam int EV_FIRST = 5;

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
    real frame_origin_time = 0.0;
    longint last_frame_cycle = 0;
    logic [255:0] got_frames [0:MAX_FRAMES-1];

    // Input frame requested by the player
    bit xin_pending = 1'b0;
    int xin_index = 0;

    // Outputs are sampled mid-cycle at the falling edge, so that the bench never
    // races the gated clocks inside the block
    bit loop_pending = 1'b0;
    logic [255:0] loop_data = '0;

    // Set while the capture-mode or scan-shift phase checks the core and link domains itself
    bit capture_phase = 1'b0;

    // Capture windows, section 11.1, seen from the ports. E1 is the first edge of the
    // controller's functional clock after its request rises. Its gate can be open from
    // E3 (counter loaded, no metastable stage) to the falling edge after E6 (one more
    // period for a metastable first stage). In capture mode the two windows must never
    // overlap; tst_mode and tst_scan_en stay constant from a request's rising edge until
    // its window closes; a request stays low for two functional periods before it rises,
    // and tst_scan_en falls at least one clk_scan period (40 ns) before it.
    // Index 0 is tst_cap_core on clk_core, 1 is tst_cap_link on clk_link.
    int cap_edges [0:1] = '{-1, -1};
    bit cap_window [0:1] = '{1'b0, 1'b0};
    real cap_window_start [0:1] = '{0.0, 0.0};
    real cap_fall_time [0:1] = '{-1000.0, -1000.0};
    real scan_en_fall_time = -1000.0;
    int cap_overlaps = 0;
    wire capture_mode = tst_mode === 1'b1 && tst_scan_en === 1'b0;

    function automatic string cap_name(input int i);
        return i == 0 ? "tst_cap_core" : "tst_cap_link";
    endfunction

    function automatic real cap_period(input int i);
        return i == 0 ? period_core : PERIOD_LINK;
    endfunction

    // request rises: count functional edges from here
    function automatic void cap_request(input int i);
        if ($realtime - cap_fall_time[i] < 2.0 * cap_period(i)) begin
            fail($sformatf("%s rose %0.3f ns after it fell, under two functional periods (%0.3f ns); the edge detector may not see it low (section 11.1)",
                           cap_name(i), $realtime - cap_fall_time[i], 2.0 * cap_period(i)));
        end
        if ($realtime - scan_en_fall_time < PERIOD_SCAN) begin
            fail($sformatf("%s rose %0.3f ns after tst_scan_en fell, under one clk_scan period (sections 11.1, 11.2)",
                           cap_name(i), $realtime - scan_en_fall_time));
        end
        cap_edges[i] = 0;
    endfunction

    // edge E3 opens the window
    function automatic void cap_edge(input int i);
        if (cap_edges[i] < 0) begin
            return;
        end
        cap_edges[i]++;
        if (cap_edges[i] == 3 && !cap_window[i]) begin
            cap_window[i] = 1'b1;
            cap_window_start[i] = $realtime;
            if (capture_mode && cap_window[1 - i]) begin
                cap_overlaps++;
                fail($sformatf("capture windows overlap: the %s window opens at %0.3f ns while the %s window is open since %0.3f ns; the two controllers are armed in separate windows (section 11.1)",
                               cap_name(i), $realtime, cap_name(1 - i), cap_window_start[1 - i]));
            end
        end
    endfunction

    // falling edge after E6 closes the window
    function automatic void cap_close(input int i);
        if (cap_edges[i] >= 6) begin
            cap_window[i] = 1'b0;
            cap_edges[i] = -1;
        end
    endfunction

    always @(posedge tst_cap_core) cap_request(0);
    always @(posedge tst_cap_link) cap_request(1);
    always @(negedge tst_cap_core) cap_fall_time[0] = $realtime;
    always @(negedge tst_cap_link) cap_fall_time[1] = $realtime;
    always @(negedge tst_scan_en) scan_en_fall_time = $realtime;
    always @(posedge clk_core) cap_edge(0);
    always @(posedge clk_link) cap_edge(1);
    always @(negedge clk_core) cap_close(0);
    always @(negedge clk_link) cap_close(1);

    // Test program rules at the ports (integration notes, section 6): tst_mode changes
    // with clk_core, clk_link and clk_apb low and without an edge for 20 ns before and
    // after it, and while clk_scan is low; tst_scan_en rises into shift at least 4.5 ns
    // after tst_mode rises and falls before tst_mode falls; rst_n stays high while
    // tst_mode is 1.
    localparam real MODE_CLOCK_GAP = 20.0;
    localparam real SCAN_EN_LAG = 4.5;
    real func_edge_time = -1000.0;
    real tst_mode_time = -1000.0;
    logic tst_mode_last = 1'b0;
    bit mode_gap_reported = 1'b0;

    always @(clk_core or clk_link or clk_apb) begin
        if ($realtime - tst_mode_time < MODE_CLOCK_GAP && !mode_gap_reported) begin
            mode_gap_reported = 1'b1;
            fail($sformatf("a functional clock toggled %0.3f ns after tst_mode changed, under %0.1f ns (integration notes, section 6)",
                           $realtime - tst_mode_time, MODE_CLOCK_GAP));
        end
        func_edge_time = $realtime;
    end

    always @(tst_mode) begin
        if (tst_mode === tst_mode_last) begin
            // no change (start of simulation)
        end else if ($realtime - func_edge_time < MODE_CLOCK_GAP || clk_core !== 1'b0 || clk_link !== 1'b0 || clk_apb !== 1'b0
            || clk_scan !== 1'b0) begin
            fail($sformatf("tst_mode changed to %b %0.3f ns after an edge of clk_core, clk_link or clk_apb (clk_scan %b); the clocks stop low 20 ns before (integration notes, section 6)",
                           tst_mode, $realtime - func_edge_time, clk_scan));
        end
        if (tst_mode === 1'b0 && tst_scan_en !== 1'b0) begin
            fail("tst_mode fell before tst_scan_en (integration notes, section 6)");
        end
        if (tst_mode === 1'b1 && rst_n !== 1'b1) begin
            fail("tst_mode rose with rst_n low; rst_n stays high through shift and capture (integration notes, section 6)");
        end
        if (tst_mode !== tst_mode_last) begin
            tst_mode_time = $realtime;
            tst_mode_last = tst_mode;
            mode_gap_reported = 1'b0;
        end
    end

    always @(posedge tst_scan_en) begin
        if (tst_mode !== 1'b1 || $realtime - tst_mode_time < SCAN_EN_LAG || clk_scan !== 1'b0) begin
            fail($sformatf("tst_scan_en rose %0.3f ns after tst_mode rose (clk_scan %b); at least %0.1f ns, with clk_scan low (integration notes, section 6)",
                           $realtime - tst_mode_time, clk_scan, SCAN_EN_LAG));
        end
    end

    always @(negedge tst_scan_en) begin
        if (clk_scan !== 1'b0) begin
            fail("tst_scan_en fell with clk_scan high (integration notes, section 6)");
        end
    end

    always @(negedge rst_n) begin
        if (tst_mode === 1'b1) begin
            fail("rst_n fell with tst_mode 1; rst_n stays high through shift and capture (integration notes, section 6)");
        end
    end

    // no mode change from a request's rising edge until its window closes
    always @(tst_mode or tst_scan_en) begin
        for (int i = 0; i < 2; i++) begin
            if (cap_edges[i] >= 0) begin
                fail($sformatf("tst_mode %b, tst_scan_en %b changed %0d edges after %s rose, before its burst closed (section 11.1)",
                               tst_mode, tst_scan_en, cap_edges[i], cap_name(i)));
            end
        end
    end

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
                    frame_origin_time = core_edge_time - 40.0 * period_core;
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

    // Frames that the bench makes itself, each driven in a given core cycle
    // (in the order scheduled), and the cycle and edge time of the last input
    // frame from the vectors or the bench
    localparam int MAX_SCHED = 4;
    int sched_count = 0;
    longint sched_cycle [0:MAX_SCHED-1];
    logic [255:0] sched_data [0:MAX_SCHED-1];
    longint frame_drive_cycle = 0;
    real frame_drive_time = 0.0;

    function automatic void schedule_frame(input longint cycle, input logic [255:0] data);
        if (sched_count >= MAX_SCHED) begin
            fail("more than four bench frames scheduled");
            return;
        end
        sched_cycle[sched_count] = cycle;
        sched_data[sched_count] = data;
        sched_count++;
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
            frame_drive_cycle = core_cycle;
            frame_drive_time = core_edge_time;
        end else if (sched_count > 0 && core_cycle >= sched_cycle[0]) begin
            if (core_cycle != sched_cycle[0]) begin
                fail($sformatf("bench frame for core cycle %0d driven in cycle %0d", sched_cycle[0], core_cycle));
            end
            smp_i_data = sched_data[0];
            smp_i_valid = 1'b1;
            frame_drive_cycle = core_cycle;
            frame_drive_time = core_edge_time;
            for (int i = 1; i < sched_count; i++) begin
                sched_cycle[i - 1] = sched_cycle[i];
                sched_data[i - 1] = sched_data[i];
            end
            sched_count--;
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

    // No port takes or gives a transfer while the logic behind it is in reset:
    // outputs of a domain in reset, interface section 6.1, and lnk_i_ready low
    // while the link or the core domain is in reset, section 3.1
    always @(negedge clk_core) begin
        if (reset_applied && !core_out && (smp_o_valid !== 1'b0 || smp_o_data !== 256'd0)) begin
            fail($sformatf("smp_o_valid %b, smp_o_data %0s with the core domain in reset; low and 0 expected (interface section 6.1)",
                           smp_o_valid, smp_o_data === 256'd0 ? "0" : "not 0"));
        end
        // After stitching tst_so shows each chain's last flop, so only a known level is checked
        if (rst_seen && (^tst_so === 1'bx)) begin
            fail($sformatf("tst_so is %b, not a known level (section 1)", tst_so));
        end
    end

    always @(negedge clk_link) begin
        if (reset_applied && (!link_out || !core_out) && lnk_i_ready !== 1'b0) begin
            fail($sformatf("lnk_i_ready %b with the %s domain in reset (interface sections 3.1, 6.1)",
                           lnk_i_ready, link_out ? "core" : "link"));
        end
        if (reset_applied && !link_out && (lnk_o_valid !== 1'b0 || lnk_o_data !== 32'd0)) begin
            fail($sformatf("lnk_o_valid %b, lnk_o_data %08h with the link domain in reset; low and 0 expected (interface section 6.1)",
                           lnk_o_valid, lnk_o_data));
        end
    end

    always @(negedge clk_apb) begin
        if (reset_applied && !apb_out && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)) begin
            fail($sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %08h with the APB domain in reset; low expected (interface section 6.1)",
                           apb_pready, apb_pslverr, apb_prdata));
        end
    end

    // The same port checks on a grid of the bench's own (5 ns, offset 0.37 ns),
    // so that a domain whose clock is stopped is checked too. A domain's outputs
    // are flop outputs, constant in reset; the grid skips the instant at which
    // rst_n falls, when the asynchronous reset is still propagating.
    real rst_fall_time = -1.0;
    real rst_rise_time = -1.0;
    longint reset_grid_checks = 0;

    initial begin
        #0.37;
        forever begin
            #5.0;
            if (reset_applied && $realtime != rst_fall_time) begin
                reset_grid_checks++;
                if (core_settled && !core_out && (smp_o_valid !== 1'b0 || smp_o_data !== 256'd0)) begin
                    fail($sformatf("smp_o_valid %b, smp_o_data %0s with the core domain in reset (interface section 6.1)",
                                   smp_o_valid, smp_o_data === 256'd0 ? "0" : "not 0"));
                end
                if (link_settled && (!link_out || !core_out) && lnk_i_ready !== 1'b0) begin
                    fail($sformatf("lnk_i_ready %b with the %s domain in reset (interface sections 3.1, 6.1)",
                                   lnk_i_ready, link_out ? "core" : "link"));
                end
                if (link_settled && !link_out && (lnk_o_valid !== 1'b0 || lnk_o_data !== 32'd0)) begin
                    fail($sformatf("lnk_o_valid %b, lnk_o_data %08h with the link domain in reset (interface section 6.1)",
                                   lnk_o_valid, lnk_o_data));
                end
                if (apb_settled && !apb_out && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)) begin
                    fail($sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %08h with the APB domain in reset (interface section 6.1)",
                                   apb_pready, apb_pslverr, apb_prdata));
                end
            end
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

    // The word that the minreset run offers on lnk_i from a reset on; it must
    // equal FIRST_WORD of tb/gen_vectors.py, which the EV_FIRST record carries.
    // The link takes it in the first cycle in which lnk_i_ready is high.
    localparam logic [31:0] FIRST_WORD = 32'hd384_0200;
    logic [31:0] first_word = FIRST_WORD;
    bit first_word_sent = 1'b0;
    bit first_word_pending = 1'b0;
    bit first_word_release = 1'b0;
    int first_word_accepts = 0;
    real first_word_ready_time = 0.0;

    always @(negedge clk_link) begin
        if (first_word_pending && lnk_i_valid === 1'b1 && lnk_i_data === first_word && lnk_i_ready === 1'b1) begin
            // lnk_i_ready rose at the last edge; the handshake is at the next one
            first_word_accepts++;
            first_word_ready_time = link_edge_time;
            first_word_pending = 1'b0;
            first_word_release = 1'b1;
        end
    end

    always @(posedge clk_link) begin
        if (first_word_release) begin
            #(DRIVE_DELAY);
            first_word_release = 1'b0;
            lnk_i_valid = 1'b0;
        end
    end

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

    // The first word, offered from the reset on, is taken once lnk_i_ready
    // rises, and lnk_i_ready rises only once the block runs (interface
    // section 3.1: low while the core clears or has ENABLE at 0)
    task automatic wait_first_word();
        int waited;
        waited = 0;
        while (first_word_pending && waited < 400) begin
            @(posedge clk_link);
            waited++;
        end
        if (first_word_pending) begin
            fail($sformatf("%s: the first word offered from the reset on was not taken within 400 link cycles of the first frame",
                           segment_name));
            first_word_pending = 1'b0;
            lnk_i_valid = 1'b0;
        end else if (first_word_ready_time < frame_origin_time) begin
            fail($sformatf("%s: lnk_i_ready high at %0.3f ns, before period 0 began at %0.3f ns (interface section 3.1)",
                           segment_name, first_word_ready_time, frame_origin_time));
        end
        if (first_word_accepts != 1) begin
            fail($sformatf("%s: the first word was taken %0d times", segment_name, first_word_accepts));
        end
        first_word_accepts = 0;
        @(posedge clk_link);
        #(DRIVE_DELAY);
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
                EV_FIRST: begin
                    if (!first_word_sent || word !== first_word) begin
                        fail($sformatf("record %0d: the run did not offer the first word %08h before ENABLE", i, word));
                    end
                    wait_first_word();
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
        logic [31:0] status;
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
        if (par_mem[P_FLAGS][F_XCOUNTS]) begin
            apb_expect(A_XOUT_COUNT, par_mem[P_XOUT], "XOUT_COUNT at the end of the segment");
            apb_expect(A_XDROP_COUNT, 32'h0, "XDROP_COUNT at the end of the segment");
            apb_read(A_STATUS, status);
            if (status[21:16] != par_mem[P_IN_INDEX][5:0]) begin
                fail($sformatf("%s: STATUS.IN_INDEX %0d at the end of the segment, model %0d", segment_name,
                               status[21:16], par_mem[P_IN_INDEX]));
            end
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
        play_trials();
        play_counter_trials();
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

        // The block takes address, direction and data at the end of the first access-phase
        // cycle (interface specification, section 4): a transfer that changes them later acts
        // on the first cycle's values. A write of THRESH[6] that turns into a read of THRESH[7],
        // then a read of THRESH[7] that turns into a write of THRESH[6]
        apb_swap = 1'b1;
        apb_swap_addr = A_THRESH + 13'd28;
        apb_swap_wdata = 32'h0bad_0bad;
        apb_swap_write = 1'b0;
        apb_access(1'b1, A_THRESH + 13'd24, 32'h5a5a_a5a5, data, error, cycles);
        apb_swap = 1'b0;
        if (error) begin
            fail("THRESH[6] write whose address, direction and data change after the first access-phase cycle: apb_pslverr");
        end
        apb_expect(A_THRESH + 13'd24, 32'h5a5a_a5a5, "THRESH[6] after a write whose values change after the first access-phase cycle");
        apb_expect(A_THRESH + 13'd28, patterns[3] ^ 32'd7, "THRESH[7] after a write to THRESH[6] whose address moves to it after the first access-phase cycle");
        apb_swap = 1'b1;
        apb_swap_addr = A_THRESH + 13'd24;
        apb_swap_wdata = 32'h0bad_0bad;
        apb_swap_write = 1'b1;
        apb_access(1'b0, A_THRESH + 13'd28, 32'h0, data, error, cycles);
        apb_swap = 1'b0;
        if (error || data !== (patterns[3] ^ 32'd7)) begin
            fail($sformatf("THRESH[7] read whose values change after the first access-phase cycle: %08h, apb_pslverr %0b; %08h expected",
                           data, error, patterns[3] ^ 32'd7));
        end
        apb_expect(A_THRESH + 13'd24, 32'h5a5a_a5a5, "THRESH[6] after a read of THRESH[7] that turns into a write of it after the first access-phase cycle");
        apb_write(A_THRESH + 13'd24, patterns[2] ^ 32'd6);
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

        // Stop both domains one core-domain edge after a frame: clk_core stops
        // after this pulse, and tst_mode rises while the clocks are stopped
        wait (frame_count > 0 && smp_o_valid === 1'b1);
        @(posedge clk_core);
        #(DRIVE_DELAY);
        capture_phase = 1'b1;
        frame_before = smp_o_data;
        set_tst_mode(1'b1, 1'b0);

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

        // One link request: two link edges, each a handshake of the held word.
        // The capoverlap run raises tst_cap_core with it, off the rule of section 11.1.
        @(posedge clk_link);
        #(DRIVE_DELAY);
        tst_cap_link = 1'b1;
        if (test_name == "capoverlap") begin
            tst_cap_core = 1'b1;
        end
        repeat (4) begin
            @(posedge clk_link);
        end
        tst_cap_link = 1'b0;
        tst_cap_core = 1'b0;
        repeat (8) begin
            @(posedge clk_link);
        end
        #(DRIVE_DELAY);
        lnk_i_valid = 1'b0;
        repeat (2) begin
            @(posedge clk_link);
        end

        // Functional again: 1 + 2 * 17 = 35 edges since the frame, the next one 29 edges on.
        // clk_core stops after this pulse; the core domain's next edge is its next edge.
        @(posedge clk_core);
        #(DRIVE_DELAY);
        exit_cycle = core_cycle;
        set_tst_mode(1'b0, 1'b0);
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

    // 10. Resets of the minimum length, interface section 6.2: in mid-traffic
    // at each cycle of each clock-crossing transfer, each domain's reset alone
    // with the other clocks stopped, all from the start state of the simulator

    // rst_n low for length ns; the first word is offered on lnk_i from the
    // reset on. A reset never rises or falls within 0.1 ns of an edge of
    // clk_core, clk_link or clk_apb, where the bench's mirrors and monitors
    // would race the block's asynchronous reset.
    int reset_count = 0;

    function automatic bit near_edge(input real t, input real last_edge, input real half);
        real phase;
        phase = (t - last_edge) - half * $floor((t - last_edge) / half);
        return phase < 0.1 || phase > half - 0.1;
    endfunction

    function automatic bit near_clock_edge(input real t);
        return near_edge(t, core_edge_time, period_core / 2.0) || near_edge(t, link_edge_time, PERIOD_LINK / 2.0)
               || near_edge(t, apb_edge_time, PERIOD_APB / 2.0);
    endfunction

    task automatic min_reset(input real length);
        frames_expected = 1'b0;
        while (near_clock_edge($realtime) || near_clock_edge($realtime + length)) begin
            #0.3;
        end
        rst_fall_time = $realtime;
        rst_n = 1'b0;
        lnk_i_valid = 1'b1;
        lnk_i_data = first_word;
        first_word_sent = 1'b1;
        first_word_pending = 1'b1;
        first_word_accepts = 0;
        #(length);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        rst_seen = 1'b1;
        reset_count++;
    endtask

    // An access whose access phase begins in the first clk_apb cycle after the
    // APB domain's release: requested before the first clk_apb edge after
    // rst_n rises (or after clk_apb restarts), its setup phase is the cycle
    // before the release edge
    bit first_access_go = 1'b0;
    bit first_access_done = 1'b0;
    logic [31:0] first_access_data = '0;
    bit first_access_error = 1'b0;
    int first_access_cycles = 0;
    longint first_access_edge = 0;
    logic [31:0] info_word = '0;

    initial begin
        forever begin
            wait (first_access_go);
            apb_access(1'b0, A_INFO, 32'h0, first_access_data, first_access_error, first_access_cycles);
            first_access_edge = apb_access_edge;
            first_access_go = 1'b0;
            first_access_done = 1'b1;
        end
    end

    task automatic first_access_start();
        first_access_done = 1'b0;
        first_access_go = 1'b1;
    endtask

    // An answer or an error at once (interface sections 4, 6.1, 7)
    task automatic first_access_check(input string what);
        wait (first_access_done);
        if (first_access_edge != apb_release_edge) begin
            fail($sformatf("%s: the access phase began at clk_apb edge %0d, the APB domain left reset at edge %0d; the bench missed the first cycle",
                           what, first_access_edge, apb_release_edge));
        end
        if (first_access_error && (first_access_cycles != 2 || first_access_data !== 32'h0)) begin
            fail($sformatf("%s: the INFO read in the first clk_apb cycle after the APB domain's release failed in access-phase cycle %0d with data %08h, not at once with 0 (interface sections 4, 6.1)",
                           what, first_access_cycles, first_access_data));
        end
        if (!first_access_error && info_word != 0 && first_access_data !== info_word) begin
            fail($sformatf("%s: the INFO read in the first clk_apb cycle after the APB domain's release returned %08h, not %08h",
                           what, first_access_data, info_word));
        end
    endtask

    // Accesses while the core domain is in reset fail at once
    task automatic expect_fail_at_once(input string what);
        int cycles;
        apb_expect_error(1'b0, A_CTRL, 32'h0, what, cycles);
        if (cycles != 2) begin
            fail($sformatf("%s: failed in access-phase cycle %0d, not the second (interface section 4)", what, cycles));
        end
        apb_expect_error(1'b1, A_THRESH + 13'd28, 32'h0bad_0007, what, cycles);
        if (cycles != 2) begin
            fail($sformatf("%s: write failed in access-phase cycle %0d, not the second (interface section 4)", what, cycles));
        end
    endtask

    // Once the core is visible: the clear after reset, reset values, then a
    // short segment against the model, with the first word counted once
    task automatic after_reset(input string what);
        watch_clear(core_release_cycle - 1, core_release_cycle + 1, 256, 1'b0, what);
        apb_expect(A_CTRL, 32'h0, {what, ": CTRL"});
        apb_expect(A_EDGE_COUNT, 32'h0, {what, ": EDGE_COUNT"});
        apb_expect(A_LATE_COUNT, 32'h0, {what, ": LATE_COUNT"});
        apb_expect(A_XOUT_COUNT, 32'h0, {what, ": XOUT_COUNT"});
        apb_expect(A_XDROP_COUNT, 32'h0, {what, ": XDROP_COUNT"});
        apb_expect(A_HTW_MAX, 32'h0, {what, ": HTW_MAX"});
        apb_expect(A_THRESH + 13'd52, 32'h0, {what, ": THRESH[13]"});
        apb_expect(A_LEVEL + 13'd52, 32'h0, {what, ": LEVEL[13]"});
        segment_start("minreset_1");
        segment_play();
        segment_finish();
    endtask

    // Transfers of one sweep step: a u_qin word handshaken at sw_h, an APB
    // read whose setup phase starts at the first clk_apb edge at or after
    // sw_h, and a frame in the first core cycle after sw_h that crosses on
    // every channel (thresholds at their reset value 0), so that u_qout
    // carries 16 events
    localparam logic [31:0] SWEEP_WORD = 32'h5000_0000;
    localparam real SWEEP_STEP = 6.0;
    real sw_h = 0.0;
    real sw_setup = 0.0;
    real sw_fb = 0.0;
    real sw_fb_link = 0.0;
    longint sw_fb_cycle = 0;
    bit sw_apb_go = 1'b0;
    bit sw_apb_done = 1'b1;
    real sw_apb_at = 0.0;
    logic [31:0] sw_apb_data = '0;
    bit sw_apb_error = 1'b0;
    int sw_apb_cycles = 0;
    longint sw_apb_ready_edge = 0;
    real sw_apb_ready_time = 0.0;
    bit xout_watch = 1'b0;
    real xout_watch_from = 0.0;
    real xout_first_time = 0.0;

    bit sw_apb_write = 1'b0;
    logic [12:0] sw_apb_addr = A_INFO;
    logic [31:0] sw_apb_wdata = '0;
    real sw_apb_access_time = 0.0;

    initial begin
        forever begin
            wait (sw_apb_go);
            #(sw_apb_at - $realtime);
            apb_access(sw_apb_write, sw_apb_addr, sw_apb_wdata, sw_apb_data, sw_apb_error, sw_apb_cycles);
            sw_apb_access_time = apb_access_time;
            sw_apb_ready_edge = apb_ready_edge;
            sw_apb_ready_time = apb_ready_time;
            sw_apb_go = 1'b0;
            sw_apb_done = 1'b1;
        end
    end

    // The first outbound event on lnk_o after a given time: the cycle in
    // which lnk_o_valid is first high
    always @(negedge clk_link) begin
        if (xout_watch && link_edge_time >= xout_watch_from && lnk_o_valid === 1'b1) begin
            xout_first_time = link_edge_time;
            xout_watch = 1'b0;
        end
    end

    function automatic logic [255:0] level_frame(input int value);
        logic [255:0] data;
        for (int c = 0; c < 16; c++) begin
            data[16 * c +: 16] = 16'(value);
        end
        return data;
    endfunction

    task automatic sweep_launch();
        real eq;
        real setup;
        longint cycle;
        // Offer the word 60 link cycles on, so that the frames before it can be placed
        eq = link_edge_time + 8.0 * 60.0;
        sw_h = eq + 8.0;
        setup = apb_edge_time + 20.0 * $ceil((sw_h - apb_edge_time) / 20.0);
        sw_setup = setup;
        sw_apb_at = setup - 20.0 + DRIVE_DELAY;
        cycle = core_cycle_at(sw_h) + 1;
        sw_fb_cycle = cycle;
        sw_fb = core_edge_time + real'(cycle - core_cycle) * period_core;
        sw_fb_link = eq + 8.0 * $floor((sw_fb - eq) / 8.0);
        // Two frames below the thresholds of 0 (the second gives no event), then one above
        schedule_frame(cycle - 60, level_frame(-2000));
        schedule_frame(cycle - 40, level_frame(-2000));
        schedule_frame(cycle, level_frame(2000));
        sw_apb_done = 1'b0;
        sw_apb_go = 1'b1;
        xout_watch_from = sw_fb;
        xout_watch = 1'b1;
        #(eq + DRIVE_DELAY - $realtime);
        lnk_i_valid = 1'b1;
        lnk_i_data = SWEEP_WORD;
        @(negedge clk_link);
        if (lnk_i_ready !== 1'b1) begin
            fail("sweep: lnk_i_ready low when the u_qin word was offered");
        end
        @(posedge clk_link);
        if ($realtime != sw_h) begin
            fail($sformatf("sweep: u_qin handshake at %0.3f ns, planned at %0.3f ns", $realtime, sw_h));
        end
        #0.2;
        lnk_i_valid = 1'b0;
    endtask

    // Cycles of each transfer in which a reset fell; the number of cycles of
    // each transfer comes from the reference transfer
    localparam int COVER = 64;
    localparam int CV_QIN_LINK = 0;
    localparam int CV_QOUT_LINK = 1;
    localparam int CV_QOUT_CORE = 2;
    localparam int CV_APB_APB = 3;
    localparam int CV_APB_CORE = 4;
    int cov [0:4][0:COVER-1];
    int cov_need [0:4];
    real ref_qout = 0.0;
    real ref_apb = 0.0;

    function automatic int cycle_index(input real t, input real from, input real period);
        if (t < from) begin
            return -1;
        end
        return int'($floor((t - from) / period));
    endfunction

    function automatic void cover_hit(input int kind, input int index);
        if (index >= 0 && index < cov_need[kind] && index < COVER) begin
            cov[kind][index]++;
        end
    endfunction

    task automatic report_cover(input int kind, input string what);
        int hit;
        string line;
        hit = 0;
        line = "";
        for (int i = 0; i < cov_need[kind] && i < COVER; i++) begin
            if (cov[kind][i] > 0) begin
                hit++;
            end
            line = {line, $sformatf(" %0d", cov[kind][i])};
        end
        $display("COVER %s: %0d of %0d cycles hit by a reset; resets a cycle:%s", what, hit, cov_need[kind], line);
        if (cov_need[kind] < 2 || hit != cov_need[kind]) begin
            fail($sformatf("%s: resets fell in %0d of its %0d cycles", what, hit, cov_need[kind]));
        end
    endtask

    // A reset aimed at the middle of cycle index of one transfer's cycles
    function automatic real aimed_time(input int kind, input int index);
        case (kind)
            CV_QIN_LINK: return sw_h + (real'(index) + 0.5) * 8.0;
            CV_QOUT_LINK: return sw_fb_link + (real'(index) + 0.5) * 8.0;
            CV_QOUT_CORE: return sw_fb + (real'(index) + 0.5) * period_core;
            CV_APB_APB: return sw_setup + (real'(index) + 0.5) * 20.0;
            default: return sw_setup + (real'(index) + 0.5) * period_core;
        endcase
    endfunction

    // After rst_n rises: an access that the bench held through the reset is
    // taken as a new access once the APB domain leaves reset and fails at once
    // (interface section 7); otherwise the bench starts one in the first
    // clk_apb cycle after the release
    int held_accesses = 0;
    int first_accesses = 0;

    task automatic apb_release_check(input string what);
        if (!sw_apb_done) begin
            wait (sw_apb_done);
            held_accesses++;
            if (!sw_apb_error || sw_apb_ready_edge != apb_release_edge + 1) begin
                fail($sformatf("%s: the APB access held through the reset ended at clk_apb edge %0d with apb_pslverr %0d; apb_pready at edge %0d (the second access-phase cycle after the release) with apb_pslverr expected (interface section 7)",
                               what, sw_apb_ready_edge, sw_apb_error, apb_release_edge + 1));
            end
        end else begin
            first_accesses++;
            first_access_start();
            first_access_check(what);
        end
    endtask

    task automatic sweep_step(input int step, input bit with_reset, input int aim_kind = -1, input int aim_index = 0);
        real t_r;
        real core_seen;
        string what;
        what = $sformatf("sweep reset %0d", step);
        sweep_launch();
        if (!with_reset) begin
            // Reference: the transfers undisturbed
            wait (sw_apb_done);
            while (xout_watch) begin
                @(posedge clk_link);
            end
            if (sw_apb_error || sw_apb_data !== info_word) begin
                fail("sweep reference: INFO read failed or returned the wrong value");
            end
            ref_qout = xout_first_time + 8.0 - sw_fb;
            ref_apb = sw_apb_ready_time + 20.0 - sw_setup;
            // The 7th core edge after the handshake, interface section 6.1 and specification section 6.1
            core_seen = core_edge_time + period_core * ($floor((sw_h - core_edge_time) / period_core) + 7.0);
            cov_need[CV_QIN_LINK] = int'($ceil((core_seen - sw_h) / 8.0));
            cov_need[CV_QOUT_LINK] = int'($ceil((sw_fb + ref_qout - sw_fb_link) / 8.0));
            cov_need[CV_QOUT_CORE] = int'($ceil(ref_qout / period_core));
            cov_need[CV_APB_APB] = int'($floor(ref_apb / 20.0 + 0.5));
            cov_need[CV_APB_CORE] = int'($ceil(ref_apb / period_core));
            $display("sweep reference: u_qin word to the core's 7th edge %0d link cycles; frame to the first event on lnk_o %0.3f ns (%0d link, %0d core cycles); APB read setup to the end of its apb_pready cycle %0.0f ns (%0d clk_apb, %0d core cycles)",
                     cov_need[CV_QIN_LINK], ref_qout, cov_need[CV_QOUT_LINK], cov_need[CV_QOUT_CORE], ref_apb,
                     cov_need[CV_APB_APB], cov_need[CV_APB_CORE]);
            for (int k = 0; k < 5; k++) begin
                for (int i = 0; i < COVER; i++) begin
                    cov[k][i] = 0;
                end
            end
            repeat (300) begin
                @(posedge clk_link);
            end
            return;
        end
        t_r = sw_h + 0.5 + SWEEP_STEP * real'(step);
        if (aim_kind >= 0) begin
            t_r = aimed_time(aim_kind, aim_index);
            what = $sformatf("aimed reset %0d.%0d", aim_kind, aim_index);
        end
        #(t_r - $realtime);
        min_reset(80.0);
        t_r = rst_fall_time;
        if (sw_apb_done && (sw_apb_error || sw_apb_data !== info_word)) begin
            fail($sformatf("%s: INFO read answered before the reset with error %0d, data %08h", what, sw_apb_error, sw_apb_data));
        end
        cover_hit(CV_QIN_LINK, cycle_index(t_r, sw_h, 8.0));
        cover_hit(CV_QOUT_LINK, cycle_index(t_r, sw_fb_link, 8.0));
        cover_hit(CV_QOUT_CORE, cycle_index(t_r, sw_fb, period_core));
        cover_hit(CV_APB_APB, cycle_index(t_r, sw_setup, 20.0));
        cover_hit(CV_APB_CORE, cycle_index(t_r, sw_setup, period_core));
        apb_release_check(what);
        after_reset(what);
    endtask

    // Each domain's reset alone: the other clocks stopped through the reset,
    // restarted one after the other. Domains: 0 core, 1 link, 2 APB.
    function automatic string domain_name(input int domain);
        case (domain)
            0: return "core";
            1: return "link";
            default: return "APB";
        endcase
    endfunction

    task automatic set_clock(input int domain, input bit on);
        case (domain)
            0: core_clock_on = on;
            1: link_clock_on = on;
            default: apb_clock_on = on;
        endcase
    endtask

    task automatic domain_reset(input int alone, input int second, input int third);
        real length;
        string what;
        int order [2];
        what = $sformatf("%s reset alone, then %s, then %s clock", domain_name(alone), domain_name(second), domain_name(third));
        // In traffic: a u_qin word, an APB read and a frame crossing on every channel in flight
        sweep_launch();
        #(sw_h + 30.0 - $realtime);
        set_clock(second, 1'b0);
        set_clock(third, 1'b0);
        #12.0;
        // 4 periods of the slowest running functional clock, interface section 6.2
        length = alone == 0 ? 4.0 * period_core : (alone == 1 ? 4.0 * PERIOD_LINK : 4.0 * PERIOD_APB);
        min_reset(length);
        $display("%s: rst_n low for %0.3f ns", what, length);
        if (alone == 2) begin
            apb_release_check(what);
            expect_fail_at_once({what, ": access with the core domain in reset"});
        end
        #400.0;
        if (alone == 1) begin
            check_ready_low(30, {what, ": with the core domain in reset"});
        end
        order[0] = second;
        order[1] = third;
        foreach (order[i]) begin
            set_clock(order[i], 1'b1);
            if (order[i] == 2) begin
                apb_release_check({what, ": APB clock restarted"});
                if (!core_out) begin
                    expect_fail_at_once({what, ": access with the core domain in reset"});
                end
            end
            #400.0;
            if (order[i] == 1 || (order[i] == 0 && link_out)) begin
                check_ready_low(30, {what, ": with ENABLE 0 after reset"});
            end
        end
        after_reset(what);
    endtask

    // A second reset while the APB side's synchronizer carries the core
    // domain's release: in the clk_apb cycle before the first edge after rst_n
    // rises, and in each of the next four (the APB domain leaves reset at the
    // second edge and sees the core at the earliest two edges later)
    task automatic sync_step(input int bin);
        real edge1;
        real t_r2;
        string what;
        what = $sformatf("second reset in clk_apb cycle %0d after rst_n rose", bin);
        min_reset(80.0);
        edge1 = apb_edge_time + 20.0;
        t_r2 = bin == 0 ? (rst_rise_time + edge1) / 2.0 : edge1 + 20.0 * real'(bin - 1) + 10.0;
        #(t_r2 - $realtime);
        $display("%s: %0.3f ns after rst_n rose, the core domain %s", what, t_r2 - rst_rise_time,
                 core_out ? "out of reset" : "still in reset");
        min_reset(80.0);
        apb_release_check(what);
        after_reset(what);
    endtask

    task automatic run_minreset();
        int steps;
        // From the simulator's start state (random with +verilator+rand+reset+2)
        #1.7;
        $display("start state: apb_prdata %08h, lnk_o_data %08h, smp_o_data[63:0] %016h",
                 apb_prdata, lnk_o_data, smp_o_data[63:0]);
        min_reset(80.0);
        apb_release_check("first reset");
        watch_clear(core_release_cycle - 1, core_release_cycle + 1, 256, 1'b0, "first reset");
        apb_read(A_INFO, info_word);
        if (!first_access_error && first_access_data !== info_word) begin
            fail($sformatf("first reset: the first INFO read returned %08h, INFO is %08h", first_access_data, info_word));
        end
        load_kernel_apb();
        segment_start("minreset_0");
        segment_play();
        segment_finish();

        // rst_n of 80 ns with all clocks running, stepped by 6 ns through the transfers
        sweep_step(0, 1'b0);
        steps = int'($ceil((cov_need[CV_APB_APB] + 1) * 20.0 / SWEEP_STEP)) + 2;
        for (int step = 0; step < steps; step++) begin
            sweep_step(step, 1'b1);
        end
        // A cycle that the grid missed (its anchors move with the clock phases) gets a reset of its own
        for (int kind = 0; kind < 5; kind++) begin
            for (int i = 0; i < cov_need[kind] && i < COVER; i++) begin
                if (cov[kind][i] == 0) begin
                    sweep_step(0, 1'b1, kind, i);
                end
            end
        end
        report_cover(CV_QIN_LINK, "u_qin word, link cycles from the lnk_i handshake to the 7th core edge");
        report_cover(CV_QOUT_LINK, "u_qout event, link cycles from the input frame to lnk_o");
        report_cover(CV_QOUT_CORE, "u_qout event, core cycles from the input frame to lnk_o");
        report_cover(CV_APB_APB, "APB read, clk_apb cycles from the setup phase to apb_pready");
        report_cover(CV_APB_CORE, "APB read, core cycles from the setup phase to apb_pready");

        // Each domain alone, the others restarted in each order
        domain_reset(0, 1, 2);
        domain_reset(0, 2, 1);
        domain_reset(1, 0, 2);
        domain_reset(1, 2, 0);
        domain_reset(2, 0, 1);
        domain_reset(2, 1, 0);
        // The APB side's reset-state synchronizer in each cycle of its transfer
        for (int bin = 0; bin < 5; bin++) begin
            sync_step(bin);
        end
        $display("minreset: %0d resets; after them %0d accesses held through a reset, %0d started in the first clk_apb cycle after the release; port checks in reset on the 5 ns grid %0d times",
                 reset_count, held_accesses, first_accesses, reset_grid_checks);
        report_htw();
    endtask

    // 11. Scan shift, sections 4, 11 and 12: functional traffic, then tst_mode 1
    // and tst_scan_en 1 for SHIFT_ZEROS clk_scan cycles with tst_si all zeros and
    // SHIFT_ONES with all ones, then a reset in test mode, tst_mode 0 and the same
    // traffic again.
    //
    // Before the shift the block holds, with every accumulator word 0 but those
    // of edge A, a u_qin read-ahead buffer of four words behind an early head and
    // four more words in the SRAM:
    //   A      channel SH_CHAN_A, step SH_STEP_A, taken before the shift; its taps are
    //          written, its sample n0 is drained in the shift
    //   B1     channel SH_CHAN_B, step SH_STEP_B, early until the shift; the head
    //   B2-B4  channel SH_CHAN_B, step 0; B4 is the last word that u_qin read
    //   B5-B8  channels 9 to 12, steps SH_STEPS_LATE; never read while MEN is low
    // The RTL and the synthesized netlist have no chains (tst_so low, section 12):
    // in shift their flops run their own logic on clk_scan, and with every SRAM's
    // MEN low (section 4) no word is read or written. A drain then adds no sum, and
    // a word popped from u_qin repeats the last word read. Each frame in shift
    // therefore shows the held levels alone: the last frame before the shift, with
    // A's step from sample n0 on and B1's step once B1 pops. A sum of A's residual
    // shows an accumulator read; a step of B5 to B8 shows a u_qin read.
    // After stitching, tst_so shows each chain's last flop: the zeros fill every
    // chain, the first one reaches tst_so[i] after as many cycles as chain i has
    // flops and stays, the lengths lie within 10% of each other, and the frame
    // checks do not apply.
    // In both, every output changes only at a rising edge of clk_scan, and after
    // the shift every kernel word reads as loaded (the kernel is the only SRAM
    // that a reset does not clear or abandon).
    localparam int SHIFT_ZEROS = 900;
    localparam int SHIFT_ONES = 900;
    localparam int SHIFT_CYCLES = SHIFT_ZEROS + SHIFT_ONES;
    localparam int SH_CHAN_A = 2;
    localparam int SH_CHAN_B = 5;
    localparam int SH_STEP_A = 1024;
    localparam int SH_STEP_B = -777;
    localparam int SH_STEPS_LATE [0:3] = '{1500, -1200, 900, -600};

    bit shift_phase = 1'b0;
    int shift_cycle = 0;
    int shift_out_changes = 0;
    bit shift_stitched = 1'b0;
    int shift_so_first [0:7];
    bit shift_so_dropped [0:7];
    bit shift_ones = 1'b0;
    int shift_ones_start = 0;
    int shift_frames = 0;
    int shift_frame_errors = 0;
    bit shift_a_stepped = 1'b0;
    bit shift_b_stepped = 1'b0;
    logic [255:0] shift_base = '0;

    function automatic logic [15:0] sat16_add(input logic [15:0] base, input int step);
        int value;
        value = int'($signed(base)) + step;
        if (value > 32767) begin
            value = 32767;
        end
        if (value < -32768) begin
            value = -32768;
        end
        return 16'(value);
    endfunction

    // Outputs change only at a rising edge of clk_scan in shift (sections 11, 12;
    // every output is driven by a flop). clk_scan rises at 20 ns + 40 ns k.
    always @(smp_o_data or smp_o_valid or lnk_i_ready or lnk_o_valid or lnk_o_data or apb_prdata
             or apb_pready or apb_pslverr or tst_so) begin
        if (shift_phase) begin
            longint t;
            t = longint'($realtime * 1000.0);
            if ((t - 20000) % 40000 != 0) begin
                shift_out_changes++;
                if (shift_out_changes <= 4) begin
                    fail($sformatf("an output changed in scan shift %0.3f ns after a rising edge of clk_scan (sections 11, 12)",
                                   0.001 * real'((t - 20000) % 40000)));
                end
            end
        end
    end

    // tst_so and the frames, sampled at the falling edge of clk_scan
    always @(negedge clk_scan) begin
        if (shift_phase) begin
            shift_cycle++;
            // chain length: cycles from the first one on tst_si to the first one on tst_so
            for (int i = 0; i < 8; i++) begin
                if (tst_so[i] === 1'b1) begin
                    shift_stitched = 1'b1;
                    if (shift_ones && shift_so_first[i] < 0) begin
                        shift_so_first[i] = shift_cycle - shift_ones_start;
                    end
                end else if (shift_so_first[i] >= 0) begin
                    shift_so_dropped[i] = 1'b1;
                end
            end
            if (smp_o_valid === 1'b1) begin
                shift_frames++;
                shift_frame_check();
            end
        end
    end

    // Held levels alone: channel A steps once by SH_STEP_A, channel B once by SH_STEP_B
    function automatic void shift_frame_check();
        logic [15:0] got;
        logic [15:0] base;
        bit good;
        for (int c = 0; c < 16; c++) begin
            got = smp_o_data[16 * c +: 16];
            base = shift_base[16 * c +: 16];
            if (c == SH_CHAN_A) begin
                if (got === sat16_add(base, SH_STEP_A)) begin
                    shift_a_stepped = 1'b1;
                end
                good = got === sat16_add(base, SH_STEP_A) || (!shift_a_stepped && got === base);
            end else if (c == SH_CHAN_B) begin
                if (got === sat16_add(base, SH_STEP_B)) begin
                    shift_b_stepped = 1'b1;
                end
                good = got === sat16_add(base, SH_STEP_B) || (!shift_b_stepped && got === base);
            end else begin
                good = got === base;
            end
            if (!good) begin
                shift_frame_errors++;
                if (shift_frame_errors <= 6) begin
                    $display("shift frame %0d channel %0d: %0d, held level %0d (section 4: no SRAM word is read in shift)",
                             shift_frames, c, $signed(got), $signed(base));
                end
            end
        end
    endfunction

    // tst_mode changed as the integration notes, section 6, require: clk_core,
    // clk_link and clk_apb stopped low 20 ns before and restarted 20 ns after,
    // clk_scan low; reset_after pulls rst_n low 1 ns after the change, before the
    // clocks restart, so that no flop acts on shifted data in functional mode
    task automatic set_tst_mode(input logic value, input bit reset_after);
        bit core_on;
        bit link_on;
        bit apb_on;
        core_on = core_clock_on;
        link_on = link_clock_on;
        apb_on = apb_clock_on;
        // stop the functional clocks low, then 20 ns
        core_clock_on = 1'b0;
        link_clock_on = 1'b0;
        apb_clock_on = 1'b0;
        wait (!core_gate && !link_gate && !apb_gate && !clk_core && !clk_link && !clk_apb);
        #(MODE_CLOCK_GAP + 0.5);
        // change while clk_scan is low
        if (clk_scan) begin
            @(negedge clk_scan);
            #(DRIVE_DELAY);
        end
        tst_mode = value;
        // a reset out of test mode falls while the clocks are stopped
        if (reset_after) begin
            #(DRIVE_DELAY);
            rst_fall_time = $realtime;
            rst_n = 1'b0;
        end
        #(MODE_CLOCK_GAP + 0.5);
        core_clock_on = core_on;
        link_clock_on = link_on;
        apb_clock_on = apb_on;
    endtask

    // Edges A and B1 to B8 of the comment above; returns when A has popped and
    // its taps are written, while B1 still waits early at the head
    task automatic shift_queue_words();
        longint period;
        longint pop_rel;
        logic [5:0] n0_a;
        logic [5:0] n0_b;
        // send_word starts DRIVE_DELAY after a clk_link edge; from another phase a
        // word set just before a clk_link edge is taken twice
        @(posedge clk_link);
        #(DRIVE_DELAY);
        period = now_rel() / 32;
        n0_a = 6'(period + 4);
        n0_b = 6'(period + 16);
        // A is early until d = n0 - 2, then taken: it pops at f = 8q + 4 of period n0 - 2
        pop_rel = 32 * (period + 2) + 8 * (SH_CHAN_A / 4) + 4;
        send_word({4'(SH_CHAN_A), 12'(SH_STEP_A), n0_a, 10'h000});
        send_word({4'(SH_CHAN_B), 12'(SH_STEP_B), n0_b, 10'h000});
        for (int i = 0; i < 3; i++) begin
            send_word({4'(SH_CHAN_B), 12'h000, n0_b, 10'h000});
        end
        for (int i = 0; i < 4; i++) begin
            send_word({4'(9 + i), 12'(SH_STEPS_LATE[i]), n0_b, 10'h000});
        end
        if (now_rel() > pop_rel - 4) begin
            fail("shift: the words reached the link after edge A was due to pop");
        end
        // Taps written by P + 26; sample n0 drained at P + 64
        while (now_rel() < pop_rel + 40) begin
            @(posedge clk_core);
        end
        $display("shift: edge A (channel %0d, n0 %0d) popped in period %0d, B1 (n0 %0d) early at the head; u_qin read B4 last",
                 SH_CHAN_A, n0_a, period + 2, n0_b);
    endtask

    task automatic run_shift();
        logic [31:0] data;
        int bad;
        int length_min;
        int length_max;
        longint released;
        bench_reset();
        load_kernel_apb();
        segment_start("shift_0");
        segment_play();
        segment_finish();

        // 70 frames without edges: every accumulator word drained to 0, frames show the levels
        repeat (70 * 32) begin
            @(posedge clk_core);
        end
        shift_base = smp_o_data;
        shift_queue_words();

        // Capture mode stops the core and link domains after the current pulse
        @(posedge clk_core);
        #(DRIVE_DELAY);
        capture_phase = 1'b1;
        frames_expected = 1'b0;
        set_tst_mode(1'b1, 1'b0);

        // Shift, entered and left while clk_scan is low
        for (int i = 0; i < 8; i++) begin
            shift_so_first[i] = -1;
            shift_so_dropped[i] = 1'b0;
        end
        @(negedge clk_scan);
        #(DRIVE_DELAY);
        tst_scan_en = 1'b1;
        tst_si = 8'h00;
        shift_phase = 1'b1;
        repeat (SHIFT_ZEROS) begin
            @(negedge clk_scan);
        end
        #(DRIVE_DELAY);
        tst_si = 8'hff;
        shift_ones = 1'b1;
        shift_ones_start = shift_cycle;
        repeat (SHIFT_ONES) begin
            @(negedge clk_scan);
        end
        shift_phase = 1'b0;
        shift_ones = 1'b0;
        #(DRIVE_DELAY);
        tst_scan_en = 1'b0;
        tst_si = 8'h00;

        // tst_mode 0 with the clocks stopped, rst_n low at once, then 100 ns with the clocks running
        set_tst_mode(1'b0, 1'b1);
        #100.0;
        while (near_clock_edge($realtime)) begin
            #0.3;
        end
        rst_n = 1'b1;
        rst_seen = 1'b1;
        released = core_cycle;
        capture_phase = 1'b0;

        // Verdict of the shift
        if (shift_stitched) begin
            length_min = SHIFT_ONES;
            length_max = 0;
            for (int i = 0; i < 8; i++) begin
                if (shift_so_first[i] < 0) begin
                    fail($sformatf("shift: the ones on tst_si[%0d] never reached tst_so[%0d] in %0d cycles (section 12)",
                                   i, i, SHIFT_ONES));
                end else if (shift_so_dropped[i]) begin
                    fail($sformatf("shift: tst_so[%0d] 1 after %0d cycles of ones, later 0 again; the ones must stay (section 12)",
                                   i, shift_so_first[i]));
                end
                length_min = shift_so_first[i] < length_min ? shift_so_first[i] : length_min;
                length_max = shift_so_first[i] > length_max ? shift_so_first[i] : length_max;
            end
            if (length_max > SHIFT_ZEROS) begin
                fail($sformatf("shift: a chain of %0d flops is longer than the %0d cycles of zeros", length_max, SHIFT_ZEROS));
            end
            if (length_max * 10 > length_min * 11) begin
                fail($sformatf("shift: chains of %0d to %0d flops, not within 10%% of each other (section 12)",
                               length_min, length_max));
            end
            $display("shift: chains stitched, %0d to %0d flops (%0d %0d %0d %0d %0d %0d %0d %0d); frame checks not applied",
                     length_min, length_max, shift_so_first[0], shift_so_first[1], shift_so_first[2], shift_so_first[3],
                     shift_so_first[4], shift_so_first[5], shift_so_first[6], shift_so_first[7]);
        end else begin
            if (shift_frame_errors != 0) begin
                fail($sformatf("shift: %0d channel samples of %0d frames differ from the held levels; an SRAM word was read in shift (section 4)",
                               shift_frame_errors, shift_frames));
            end
            if (shift_frames < SHIFT_CYCLES / 32 - 1) begin
                fail($sformatf("shift: %0d frames in %0d clk_scan cycles; the core domain runs on clk_scan in shift (section 11)",
                               shift_frames, SHIFT_CYCLES));
            end
            if (!shift_a_stepped || !shift_b_stepped) begin
                fail($sformatf("shift: the step of edge %s never reached a frame in shift; the run did not try the reads it means to",
                               shift_a_stepped ? "B1" : "A"));
            end
            $display("shift: no chains (tst_so low); %0d frames in %0d clk_scan cycles, %0d channel samples off the held levels; A's step %0s, B1's step %0s",
                     shift_frames, SHIFT_CYCLES, shift_frame_errors, shift_a_stepped ? "seen" : "not seen",
                     shift_b_stepped ? "seen" : "not seen");
        end
        $display("shift: %0d output changes off the rising edges of clk_scan", shift_out_changes);

        // Kernel contents kept over the shift and the reset, sections 4 and 10.1
        watch_clear(released, released + 3, 256, 1'b0, "after the shift");
        bad = 0;
        for (int bank = 0; bank < 4; bank++) begin
            for (int word = 0; word < 256; word++) begin
                apb_read(A_KERNEL + 13'(1024 * bank + 4 * word), data);
                if (data !== kernel_mem[256 * bank + word]) begin
                    bad++;
                    if (bad <= 4) begin
                        fail($sformatf("KERNEL[%0d][%0d] reads %08h after the shift, loaded %08h (section 4)", bank, word, data,
                                       kernel_mem[256 * bank + word]));
                    end
                end
            end
        end
        $display("shift: 1024 kernel words read after the shift, %0d differ", bad);

        // The block works again: the same traffic against the model
        segment_start("shift_0");
        segment_play();
        segment_finish();
        report_htw();
    endtask

    // 5b. Requests that meet, interface section 7: XDET_ENABLE written 0 with
    // crossings pending or divided, THRESH[c] written against an input frame.
    // Trials of the crossing run's second segment, crossing_1.
    //
    // The core cycle W in which the core performs an APB write follows from
    // the clock phases: the request crosses to clk_core through a
    // synchronizer, so W - (the core cycle in progress at the first
    // access-phase edge) takes one of two values, depending on the phase of
    // that edge within the core period. The bench measures it with CTRL
    // writes that raise ENABLE: the first frame after ENABLE rises is 298
    // cycles after W (CLEAR_BUSY high for 257 cycles from W + 1, frame 0 at
    // f = 8 of period 1; interface sections 3.3 and 5.2). Trials place their
    // write at a phase within 0.05 ns of a calibrated phase whose neighbours
    // (about 0.5 ns either side) gave the same value, so the step lies at
    // least 0.45 ns away; each XDET_ENABLE trial measures W again in the same way.
    localparam int MAX_TRIALS = 128;
    localparam int MAX_CAL = 32;
    localparam int TRIAL_CAL = 1;
    localparam int TRIAL_XDET = 2;
    localparam int TRIAL_THRESH = 3;
    localparam real PHASE_TOLERANCE = 0.05;

    logic [127:0] trial_mem [0:MAX_TRIALS-1];
    int cal_count = 0;
    real cal_phase [0:MAX_CAL-1];
    int cal_k [0:MAX_CAL-1];
    bit cal_usable [0:MAX_CAL-1];
    real trial_margin_min = 100.0;

    // Phase of time t within the core period, from the last clk_core edge
    function automatic real core_phase(input real t);
        real d;
        d = t - core_edge_time;
        return d - period_core * $floor(d / period_core);
    endfunction

    function automatic real circular(input real a, input real b);
        real d;
        d = a - b;
        d = d - period_core * $floor(d / period_core);
        return d < period_core - d ? d : period_core - d;
    endfunction

    // First clk_apb edge at least lead ns ahead whose core phase lies within
    // PHASE_TOLERANCE of target; returns 0 if none within 2000 edges
    function automatic real edge_at_phase(input real lead, input real target);
        real t;
        t = apb_edge_time + 20.0 * $ceil(lead / 20.0);
        for (int m = 0; m < 2000; m++) begin
            if (circular(core_phase(t), target) < PHASE_TOLERANCE) begin
                return t;
            end
            t += 20.0;
        end
        return 0.0;
    endfunction

    // A write whose access phase begins at clk_apb edge t_a
    task automatic timed_write_start(input real t_a, input logic [12:0] addr, input logic [31:0] data);
        sw_apb_write = 1'b1;
        sw_apb_addr = addr;
        sw_apb_wdata = data;
        sw_apb_at = t_a - 40.0 + DRIVE_DELAY;
        sw_apb_done = 1'b0;
        sw_apb_go = 1'b1;
    endtask

    task automatic timed_write_end(input real t_a, input string what);
        wait (sw_apb_done);
        sw_apb_write = 1'b0;
        sw_apb_addr = A_INFO;
        if (sw_apb_error) begin
            fail($sformatf("%s: write answered with apb_pslverr", what));
        end
        if (sw_apb_access_time != t_a) begin
            fail($sformatf("%s: access phase began at %0.3f ns, planned at %0.3f ns", what, sw_apb_access_time, t_a));
        end
    endtask

    // ENABLE written 0 (XDET_ENABLE as given); a frame whose f = 8 falls in
    // the cycle of the write may still come (interface section 5.2)
    task automatic trial_stop(input logic [31:0] ctrl);
        apb_write(A_CTRL, ctrl);
        repeat (64) begin
            @(posedge clk_core);
        end
        frames_expected = 1'b0;
        frame_count = 0;
    endtask

    // W of a CTRL write that raised ENABLE, from its first frame
    task automatic trial_enable_cycle(output longint w);
        int waited;
        waited = 0;
        while (frame_count == 0 && waited < 1000) begin
            @(posedge clk_core);
            waited++;
        end
        if (frame_count == 0) begin
            fail("trial: no frame within 1000 core cycles after ENABLE was written 1");
            w = 0;
        end else begin
            w = frame_origin - 258;
        end
    endtask

    // Calibrated value of W - cycle for a phase; the chosen phase must lie at
    // a usable calibration phase
    task automatic trial_plan(input real lead, output real t_a, output longint w);
        trial_plan_at(lead, 1, 0, t_a, w);
    endtask

    // The same, for a write whose W lies in a given residue class of the
    // frame counter: (W - frame_origin) mod modulus = residue
    task automatic trial_plan_at(input real lead, input int modulus, input int residue, output real t_a, output longint w);
        real margin;
        int pick;
        real start;
        real t;
        t_a = 0.0;
        pick = -1;
        start = apb_edge_time + 20.0 * $ceil(lead / 20.0);
        for (int m = 0; m < 2000 && pick < 0; m++) begin
            t = start + 20.0 * m;
            for (int i = 0; i < cal_count; i++) begin
                if (cal_usable[i] && circular(core_phase(t), cal_phase[i]) < PHASE_TOLERANCE
                    && (core_cycle_at(t) + cal_k[i] - frame_origin - residue) % modulus == 0) begin
                    pick = i;
                    t_a = t;
                    break;
                end
            end
        end
        if (pick < 0) begin
            fail("trial: no clk_apb edge at a calibrated phase within 2000 edges");
            finish_run();
        end
        w = core_cycle_at(t_a) + cal_k[pick];
        // The step of W - cycle lies beyond both neighbours of the calibration phase
        margin = circular(core_phase(t_a), cal_phase[(pick + cal_count - 1) % cal_count]);
        if (circular(core_phase(t_a), cal_phase[(pick + 1) % cal_count]) < margin) begin
            margin = circular(core_phase(t_a), cal_phase[(pick + 1) % cal_count]);
        end
        if (margin < trial_margin_min) begin
            trial_margin_min = margin;
        end
    endtask

    // Cycles from a crossing frame to the write of its first event, from the
    // XOUT_COUNT trials; the XDROP_COUNT trials use it
    int xout_write_latency = 0;
    bit xout_write_latency_set = 1'b0;

    task automatic play_trials();
        logic [127:0] record;
        int kind;
        int offset;
        int chan;
        int entry;
        int xin;
        int first_start;
        int first_count;
        int second_start;
        int second_count;
        int expect_start;
        int expect_count;
        real t_a;
        real target;
        longint w;
        longint w_measured;
        longint frame_cycle;
        longint cycle_at_edge;
        int cal_index;
        int xdet_trials;
        int xdet_offset [0:MAX_TRIALS-1];
        int xdet_count [0:MAX_TRIALS-1];
        int latency;
        bit latency_set;
        int count_trials;
        int count_offset [0:MAX_TRIALS-1];
        int count_left [0:MAX_TRIALS-1];
        int write_latency;
        bit write_latency_set;
        bit seen_none;
        bit seen_all;
        int bad;
        logic [31:0] status;
        string what;

        input_noise = 1'b0;
        trial_stop(32'h0);
        load_segment("crossing_1");
        $readmemh(vector_path("trial"), trial_mem);
        for (int c = 0; c < 16; c++) begin
            apb_write(A_THRESH + 13'(4 * c), par_mem[P_THRESH + c]);
        end
        cal_count = 0;
        for (int i = 0; i < int'(par_mem[P_TRIALS]); i++) begin
            if (trial_mem[i][127:120] == TRIAL_CAL) begin
                cal_count++;
            end
        end
        if (cal_count < 8 || cal_count > MAX_CAL) begin
            fail($sformatf("crossing_1: %0d calibration trials, 8 to %0d expected", cal_count, MAX_CAL));
            finish_run();
        end

        // Calibration: ENABLE written 1 at phases spread over the core period
        for (int i = 0; i < cal_count; i++) begin
            target = (real'(i) + 0.5) * period_core / real'(cal_count);
            t_a = edge_at_phase(400.0, target);
            if (t_a == 0.0) begin
                fail("calibration: no clk_apb edge at the phase");
                finish_run();
            end
            cycle_at_edge = core_cycle_at(t_a);
            frames_expected = 1'b1;
            frame_count = 0;
            timed_write_start(t_a, A_CTRL, 32'h1);
            timed_write_end(t_a, "calibration write of CTRL");
            trial_enable_cycle(w_measured);
            cal_phase[i] = core_phase(t_a);
            cal_k[i] = int'(w_measured - cycle_at_edge);
            trial_stop(32'h0);
        end
        // Sort by phase; a phase is usable when both neighbours gave the same value
        for (int i = 1; i < cal_count; i++) begin
            for (int j = i; j > 0 && cal_phase[j - 1] > cal_phase[j]; j--) begin
                real p;
                int k;
                p = cal_phase[j];
                cal_phase[j] = cal_phase[j - 1];
                cal_phase[j - 1] = p;
                k = cal_k[j];
                cal_k[j] = cal_k[j - 1];
                cal_k[j - 1] = k;
            end
        end
        what = "";
        for (int i = 0; i < cal_count; i++) begin
            cal_usable[i] = cal_k[(i + cal_count - 1) % cal_count] == cal_k[i] && cal_k[(i + 1) % cal_count] == cal_k[i];
            what = {what, $sformatf(" %0.2f:%0d%s", cal_phase[i], cal_k[i], cal_usable[i] ? "" : "*")};
            if (cal_k[i] < 2 || cal_k[i] > 20 || (cal_k[i] != cal_k[0] && cal_k[i] != cal_k[0] + 1 && cal_k[i] != cal_k[0] - 1)) begin
                fail($sformatf("calibration: the write at phase %0.3f ns came %0d core cycles after the access phase began",
                               cal_phase[i], cal_k[i]));
            end
        end
        $display("TRIALS calibration, phase of the first access-phase clk_apb edge in the core period (ns) : core cycles to the write (* next to a step, not used):%s", what);

        // Trials
        xdet_trials = 0;
        for (int i = 0; i < int'(par_mem[P_TRIALS]); i++) begin
            record = trial_mem[i];
            kind = record[127:120];
            offset = $signed(record[119:112]);
            chan = record[111:104];
            entry = record[103:88];
            xin = record[87:72];
            first_start = record[71:56];
            first_count = record[55:48];
            second_start = record[47:32];
            second_count = record[31:24];
            if (kind == TRIAL_CAL) begin
                continue;
            end
            if (kind != TRIAL_XDET && kind != TRIAL_THRESH) begin
                fail($sformatf("crossing_1: trial %0d of unknown kind %0d", i, kind));
                continue;
            end
            // XDET_ENABLE 1 (a first frame only sets the state), counters and events from 0
            if (kind == TRIAL_THRESH) begin
                apb_list_op(entry);
            end
            apb_write(A_CTRL, 32'h2);
            apb_write(A_XOUT_COUNT, 32'h0);
            apb_write(A_XDROP_COUNT, 32'h0);
            xout_count = 0;
            trial_plan(800.0, t_a, w);
            if (kind == TRIAL_XDET) begin
                // Frames: state, crossing on every channel offset cycles before W, one after W (ignored)
                frame_cycle = w - offset;
                schedule_frame(frame_cycle - 20, xin_mem[xin]);
                schedule_frame(frame_cycle, xin_mem[xin + 1]);
                schedule_frame(w + 20, xin_mem[xin + 2]);
                frames_expected = 1'b1;
                frame_count = 0;
                timed_write_start(t_a, A_CTRL, apb_mem[entry][31:0]);
                what = $sformatf("XDET_ENABLE trial %0d", xdet_trials);
                timed_write_end(t_a, what);
                trial_enable_cycle(w_measured);
                if (w_measured != w) begin
                    fail($sformatf("%s: the core performed the write in cycle %0d, predicted %0d", what, w_measured, w));
                end
                repeat (200) begin
                    @(posedge clk_link);
                end
                expect_start = first_start;
                expect_count = xout_count;
                xdet_offset[xdet_trials] = int'(w_measured - frame_cycle);
                xdet_count[xdet_trials] = xout_count;
                xdet_trials++;
                if (xout_count > first_count) begin
                    fail($sformatf("%s: %0d events, the crossing frame gives %0d", what, xout_count, first_count));
                    expect_count = first_count;
                end
                apb_read(A_STATUS, status);
                if (status[21:16] != 6'd0) begin
                    fail($sformatf("%s: STATUS.IN_INDEX %0d with XDET_ENABLE 0 (interface section 5.2)", what, status[21:16]));
                end
                trial_stop(32'h0);
            end else begin
                // THRESH[c]: state frame, then the crossing frame offset cycles after W
                frame_cycle = w + offset;
                schedule_frame(frame_cycle - 20, xin_mem[xin]);
                schedule_frame(frame_cycle, xin_mem[xin + 1]);
                timed_write_start(t_a, apb_mem[entry + 1][44:32], apb_mem[entry + 1][31:0]);
                what = $sformatf("THRESH[%0d] trial, frame %0d cycles after the write", chan, offset);
                timed_write_end(t_a, what);
                repeat (200) begin
                    @(posedge clk_link);
                end
                // A frame in or before the write's cycle uses the old thresholds, a later one the new
                expect_start = offset <= 0 ? first_start : second_start;
                expect_count = offset <= 0 ? first_count : second_count;
                if (xout_count != expect_count) begin
                    fail($sformatf("%s: %0d events, %0d expected with the %s thresholds (interface section 7)",
                                   what, xout_count, expect_count, offset <= 0 ? "old" : "new"));
                end
                $display("TRIALS %s: %0d events, the %s thresholds' %0d", what, xout_count, offset <= 0 ? "old" : "new", expect_count);
                apb_write(A_THRESH + 13'(4 * chan), par_mem[P_THRESH + chan]);
                apb_write(A_CTRL, 32'h0);
            end
            bad = 0;
            for (int e = 0; e < expect_count && e < xout_count; e++) begin
                if (xout_got[e] !== xout_mem[expect_start + e]) begin
                    bad++;
                    if (bad <= 4) begin
                        fail($sformatf("%s: event %0d got %08h, model %08h", what, e, xout_got[e], xout_mem[expect_start + e]));
                    end
                end
            end
            apb_expect(A_XOUT_COUNT, xout_count, {what, ": XOUT_COUNT equal to the events on lnk_o"});
            apb_expect(A_XDROP_COUNT, 32'h0, {what, ": XDROP_COUNT"});
        end

        // Counter trials on the frames of the XDET_ENABLE trials: XOUT_COUNT
        // written (cleared) offset cycles after the crossing frame with
        // XDET_ENABLE 1. The write wins over an event counted in its cycle
        // (interface section 7), so XOUT_COUNT then holds the events written
        // after W: 16 - (offset + 1 - E), E the cycle after the frame in which
        // the first event is written, between 0 and 16
        count_trials = 0;
        apb_write(A_CTRL, 32'h2);
        for (int i = 0; i < int'(par_mem[P_TRIALS]); i++) begin
            record = trial_mem[i];
            if (record[127:120] != TRIAL_XDET) begin
                continue;
            end
            offset = $signed(record[119:112]);
            xin = record[87:72];
            first_start = record[71:56];
            apb_write(A_CTRL, 32'h0);
            apb_write(A_CTRL, 32'h2);
            xout_count = 0;
            trial_plan(800.0, t_a, w);
            frame_cycle = w - offset;
            schedule_frame(frame_cycle - 20, xin_mem[xin]);
            schedule_frame(frame_cycle, xin_mem[xin + 1]);
            what = $sformatf("XOUT_COUNT written %0d cycles after the crossing frame", offset);
            timed_write_start(t_a, A_XOUT_COUNT, 32'h0);
            timed_write_end(t_a, what);
            repeat (200) begin
                @(posedge clk_link);
            end
            apb_read(A_XOUT_COUNT, status);
            count_offset[count_trials] = offset;
            count_left[count_trials] = status;
            count_trials++;
            if (xout_count != 16) begin
                fail($sformatf("%s: %0d events on lnk_o, 16 expected", what, xout_count));
            end
            bad = 0;
            for (int e = 0; e < 16 && e < xout_count; e++) begin
                if (xout_got[e] !== xout_mem[first_start + e]) begin
                    bad++;
                    if (bad <= 4) begin
                        fail($sformatf("%s: event %0d got %08h, model %08h", what, e, xout_got[e], xout_mem[first_start + e]));
                    end
                end
            end
        end
        apb_write(A_CTRL, 32'h0);
        write_latency_set = 1'b0;
        write_latency = 0;
        what = "";
        for (int t = 0; t < count_trials; t++) begin
            what = {what, $sformatf(" %0d:%0d", count_offset[t], count_left[t])};
            if (count_left[t] > 0 && count_left[t] < 16 && !write_latency_set) begin
                write_latency = count_offset[t] + 1 - (16 - count_left[t]);
                write_latency_set = 1'b1;
            end
        end
        $display("TRIALS XOUT_COUNT written with XDET_ENABLE 1, core cycles from the crossing frame to the write : XOUT_COUNT after:%s", what);
        if (!write_latency_set) begin
            fail("counter trials: no write fell among the 16 events' write cycles");
        end
        for (int t = 0; t < count_trials; t++) begin
            int written;
            written = count_offset[t] + 1 - write_latency;
            written = written < 0 ? 0 : (written > 16 ? 16 : written);
            if (count_left[t] != 16 - written) begin
                fail($sformatf("XOUT_COUNT written %0d cycles after the crossing frame reads %0d, %0d expected with the first event written %0d cycles after the frame (interface section 7: the write wins)",
                               count_offset[t], count_left[t], 16 - written, write_latency));
            end
        end
        $display("TRIALS counters: the 16 events are written in cycles %0d to %0d after the crossing frame", write_latency, write_latency + 15);
        xout_write_latency = write_latency;
        xout_write_latency_set = write_latency_set;

        // XDET_ENABLE trials: the events written are those whose division ended
        // by W, one a cycle in channel order, so their count is offset - L
        // between 0 and 16 for one L (the frame-to-event time, which the
        // specification leaves open)
        latency_set = 1'b0;
        latency = 0;
        seen_none = 1'b0;
        seen_all = 1'b0;
        what = "";
        for (int t = 0; t < xdet_trials; t++) begin
            what = {what, $sformatf(" %0d:%0d", xdet_offset[t], xdet_count[t])};
            if (xdet_count[t] == 0) begin
                seen_none = 1'b1;
            end else if (xdet_count[t] == 16) begin
                seen_all = 1'b1;
            end else if (!latency_set) begin
                latency = xdet_offset[t] - xdet_count[t];
                latency_set = 1'b1;
            end
        end
        $display("TRIALS XDET_ENABLE written 0, core cycles from the crossing frame to the write : events written:%s", what);
        if (!latency_set || !seen_none || !seen_all) begin
            fail("XDET_ENABLE trials: the offsets did not span no event, some events and all 16");
        end
        for (int t = 0; t < xdet_trials; t++) begin
            int expected;
            expected = xdet_offset[t] - latency;
            expected = expected < 0 ? 0 : (expected > 16 ? 16 : expected);
            if (xdet_count[t] != expected) begin
                fail($sformatf("XDET_ENABLE written %0d cycles after the crossing frame: %0d events written, %0d expected with %0d cycles from the frame to the first written event (interface section 7)",
                               xdet_offset[t], xdet_count[t], expected, latency));
            end
        end
        $display("TRIALS XDET_ENABLE: the first event is written when the write comes %0d or more cycles after the crossing frame", latency + 1);
        // With the write in cycle W, the event written in W + 1 (its division
        // ended in W) is the last one: count = offset + 2 - E
        if (latency_set && write_latency_set && latency != write_latency - 2) begin
            fail($sformatf("XDET_ENABLE written 0: with the events written %0d to %0d cycles after the frame, a write %0d cycles after it let %0d events through; the last event written must be the one of the cycle after the write (interface section 7)",
                           write_latency, write_latency + 15, write_latency, write_latency - latency));
        end
        $display("TRIALS: each write at least %0.3f ns of core phase from the nearest calibration phase either side", trial_margin_min);
        frames_expected = 1'b0;
    endtask

    // 5c. Counters written in the cycle in which they count, interface
    // section 7, first row: the write wins, the register reads 0 afterwards
    // and the event of that cycle is not counted. Trials of crossing_2.
    //
    // Edge trials. A pop in cycle P counts in EDGE_COUNT and, for a late
    // edge, in LATE_COUNT in cycle P + 1 (section 6.3). No pop happens in the
    // cycle before a drain cycle D (section 6.3), so an edge whose first issue
    // cycle would be D or D + 1 pops in D and counts in D + 1. The bench sends
    // one step-0 edge so that its first issue cycle at the calibrated
    // link-to-issue latency (lat_lo to lat_hi) is D or D + 1; the edge is on
    // channel 4q of the drain group q of D, with n0 = K, K the period of D, so
    // it is late exactly when it issues after D (section 6.2), which the
    // EDGE_COUNT trials check in LATE_COUNT. The counted edge's cycle is then
    // D + 1. For HTW_MAX the edge has n0 = K + 1 (taken); it pops in D and
    // writes its first accumulator word in D + 6 (section 6.3), the cycle up
    // to which head_to_write counts (section 6.7). The specification names no
    // cycle in which HTW_MAX takes the new value; the bench takes that write
    // cycle. Each counter is written at D + 1 + j (D + 6 + j for HTW_MAX),
    // j = -3 to 3: it must read 1 (the head_to_write value, 6 or 7) for j < 0
    // and 0 for j >= 0.
    //
    // XDROP_COUNT trials. With lnk_o_ready held low and u_qout full, the 16
    // events of a frame that crosses on every channel are dropped in the
    // cycles in which the XOUT_COUNT trials found them written (interface
    // section 7: written, or dropped if u_qout is full, in the cycle after the
    // division ends). XDROP_COUNT written at the offsets of the XOUT_COUNT
    // trials must read the drops after W: 16 - (offset + 1 - E), E the cycle
    // after the frame of the first write, between 0 and 16.
    localparam int COUNTER_J_MIN = -3;
    localparam int COUNTER_J_MAX = 3;
    localparam int COUNTER_FILL = 20;

    // One edge trial: counter at address addr written in D + base + j
    task automatic counter_edge_trial(input logic [12:0] addr, input string name, input int base, input int j,
                                      input bit taken, output logic [31:0] value);
        real t_a;
        longint w;
        longint d_rel;
        longint period;
        int chan;
        int n0;
        logic [31:0] edges;
        logic [31:0] lates;
        string what;
        apb_write(A_EDGE_COUNT, 32'h0);
        apb_write(A_LATE_COUNT, 32'h0);
        apb_write(A_HTW_MAX, 32'h0);
        // W - base - j is a drain cycle: f = 4, 12, 20 or 28
        trial_plan_at(800.0, 8, (base + j + 4) % 8, t_a, w);
        d_rel = w - frame_origin - base - j;
        period = d_rel / 32;
        chan = 4 * int'(((d_rel % 32) - 4) / 8);
        n0 = int'((period + (taken ? 1 : 0)) % 64);
        what = $sformatf("%s written %0d cycles after the edge's count cycle (drain cycle f = %0d, channel %0d)",
                         name, j, d_rel % 32, chan);
        if (d_rel % 8 != 4) begin
            fail($sformatf("%s: planned drain cycle at f = %0d", what, d_rel % 32));
        end
        if (d_rel + 1 - lat_hi <= now_rel() + 8) begin
            fail($sformatf("%s: the edge's send cycle has passed", what));
        end
        timed_write_start(t_a, addr, 32'hffff_ffff);
        wait_rel(d_rel + 1 - lat_hi);
        send_word({4'(chan), 12'h000, 6'(n0), 10'h000});
        timed_write_end(t_a, what);
        repeat (40) begin
            @(posedge clk_core);
        end
        apb_read(addr, value);
        apb_read(A_EDGE_COUNT, edges);
        apb_read(A_LATE_COUNT, lates);
        // The edge popped once, late (after D) or taken as planned
        if (edges != (addr == A_EDGE_COUNT ? (j < 0 ? 32'd1 : 32'd0) : 32'd1)) begin
            fail($sformatf("%s: EDGE_COUNT %0d", what, edges));
        end
        if (addr != A_LATE_COUNT && lates != (taken ? 32'd0 : 32'd1)) begin
            fail($sformatf("%s: LATE_COUNT %0d, the edge must be %s (section 6.2)", what, lates, taken ? "taken" : "late, issued after the drain cycle"));
        end
        if (j >= 0 && value != 32'd0) begin
            fail($sformatf("%s: reads %0d, 0 expected (interface section 7: the write wins)", what, value));
        end
        if (j < 0 && !taken && value != 32'd1) begin
            fail($sformatf("%s: reads %0d, 1 expected (the edge counted after the write)", what, value));
        end
        if (j < 0 && taken && value != 32'd6 && value != 32'd7) begin
            fail($sformatf("%s: reads %0d, head_to_write 6 or 7 expected (section 6.7)", what, value));
        end
    endtask

    // One sweep of j for one counter; the value must fall to 0 exactly once,
    // between j = -1 and j = 0
    task automatic counter_edge_sweep(input logic [12:0] addr, input string name, input int base, input bit taken);
        logic [31:0] value;
        string line;
        int switches;
        int switch_j;
        bit last_counted;
        line = "";
        switches = 0;
        switch_j = 0;
        last_counted = 1'b1;
        for (int j = COUNTER_J_MIN; j <= COUNTER_J_MAX; j++) begin
            counter_edge_trial(addr, name, base, j, taken, value);
            line = {line, $sformatf(" %0d:%0d", j, value)};
            if ((value != 0) != last_counted) begin
                switches++;
                switch_j = j;
            end
            last_counted = value != 0;
        end
        $display("TRIALS %s written in its count cycle + j : value after:%s", name, line);
        if (switches != 1 || switch_j != 0) begin
            fail($sformatf("%s: %0d switches from counted to 0, the first at j = %0d; one at j = 0 expected", name, switches, switch_j));
        end
    endtask

    task automatic play_counter_trials();
        logic [127:0] record;
        int offset;
        int xin;
        int first_xin;
        int trials;
        int written;
        int bad;
        int sw_offset;
        int switches;
        bit last_full;
        real t_a;
        longint w;
        longint frame_cycle;
        logic [31:0] value;
        string line;
        string what;

        $display("SEGMENT crossing_2: counters written in the cycle in which they count");
        if (lat_hi - lat_lo > 1) begin
            fail($sformatf("crossing_2: link-to-issue latency %0d to %0d cycles; the edge trials need a spread of at most 1",
                           lat_lo, lat_hi));
        end
        // Block running, frame origin from the first frame
        trial_stop(32'h0);
        frames_expected = 1'b1;
        frame_count = 0;
        apb_write(A_CTRL, 32'h1);
        while (frame_count == 0) begin
            @(posedge clk_core);
        end
        counter_edge_sweep(A_EDGE_COUNT, "EDGE_COUNT", 1, 1'b0);
        counter_edge_sweep(A_LATE_COUNT, "LATE_COUNT", 1, 1'b0);
        counter_edge_sweep(A_HTW_MAX, "HTW_MAX", 6, 1'b1);
        trial_stop(32'h0);

        // XDROP_COUNT: u_qout filled with lnk_o_ready low
        if (!xout_write_latency_set) begin
            fail("crossing_2: no event write cycles from the XOUT_COUNT trials");
            return;
        end
        first_xin = -1;
        for (int i = 0; i < int'(par_mem[P_TRIALS]); i++) begin
            if (trial_mem[i][127:120] == TRIAL_XDET && first_xin < 0) begin
                first_xin = trial_mem[i][87:72];
            end
        end
        // lnk_o_ready driven DRIVE_DELAY after a clk_link edge, as every input
        @(posedge clk_link);
        #(DRIVE_DELAY);
        lnk_o_ready = 1'b0;
        xout_count = 0;
        apb_write(A_XDROP_COUNT, 32'h0);
        for (int n = 0; n < COUNTER_FILL; n++) begin
            apb_write(A_CTRL, 32'h0);
            apb_write(A_CTRL, 32'h2);
            schedule_frame(core_cycle + 8, xin_mem[first_xin]);
            schedule_frame(core_cycle + 28, xin_mem[first_xin + 1]);
            repeat (80) begin
                @(posedge clk_core);
            end
        end
        apb_read(A_XDROP_COUNT, value);
        $display("TRIALS XDROP_COUNT: %0d events with lnk_o_ready low, %0d dropped", 16 * COUNTER_FILL, value);
        if (value < 16) begin
            fail($sformatf("crossing_2: %0d of %0d events dropped with lnk_o_ready low; u_qout not full", value, 16 * COUNTER_FILL));
        end
        line = "";
        trials = 0;
        bad = 0;
        switches = 0;
        sw_offset = 0;
        last_full = 1'b1;
        for (int i = 0; i < int'(par_mem[P_TRIALS]); i++) begin
            record = trial_mem[i];
            if (record[127:120] != TRIAL_XDET) begin
                continue;
            end
            offset = $signed(record[119:112]);
            xin = record[87:72];
            apb_write(A_CTRL, 32'h0);
            apb_write(A_CTRL, 32'h2);
            trial_plan(800.0, t_a, w);
            frame_cycle = w - offset;
            schedule_frame(frame_cycle - 20, xin_mem[xin]);
            schedule_frame(frame_cycle, xin_mem[xin + 1]);
            what = $sformatf("XDROP_COUNT written %0d cycles after the crossing frame, u_qout full", offset);
            timed_write_start(t_a, A_XDROP_COUNT, 32'hffff_ffff);
            timed_write_end(t_a, what);
            repeat (80) begin
                @(posedge clk_core);
            end
            apb_read(A_XDROP_COUNT, value);
            line = {line, $sformatf(" %0d:%0d", offset, value)};
            trials++;
            written = offset + 1 - xout_write_latency;
            written = written < 0 ? 0 : (written > 16 ? 16 : written);
            if (value != 16 - written) begin
                fail($sformatf("%s: reads %0d, %0d expected with the 16 events dropped %0d to %0d cycles after the frame (interface section 7: the write wins)",
                               what, value, 16 - written, xout_write_latency, xout_write_latency + 15));
            end
            if ((value == 16) != last_full) begin
                switches++;
                sw_offset = offset;
            end
            last_full = value == 16;
        end
        $display("TRIALS XDROP_COUNT written with u_qout full, core cycles from the crossing frame to the write : XDROP_COUNT after:%s", line);
        // XDROP_COUNT falls below 16 at offset E, a write in the cycle of the first drop
        if (switches != 1 || sw_offset != xout_write_latency) begin
            fail($sformatf("XDROP_COUNT trials: %0d switches from 16, the first at offset %0d; one at %0d expected", switches, sw_offset, xout_write_latency));
        end
        if (xout_count != 0) begin
            fail($sformatf("crossing_2: %0d events on lnk_o with lnk_o_ready low", xout_count));
        end
        apb_write(A_CTRL, 32'h0);
        @(posedge clk_link);
        #(DRIVE_DELAY);
        lnk_o_ready = 1'b1;
        repeat (400) begin
            @(posedge clk_link);
        end
        $display("TRIALS crossing_2: %0d XDROP_COUNT trials, %0d events delivered after lnk_o_ready rose", trials, xout_count);
        frames_expected = 1'b0;
    endtask

    // Watchdog
    real watchdog_us = 1200.0;

    initial begin
        if ($test$plusargs("test=minreset")) begin
            watchdog_us = 2500.0;
        end
        if ($test$plusargs("test=crossing")) begin
            watchdog_us = 1600.0;
        end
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
            "workload", "close", "window", "fullqueue", "crossing", "apb", "corestop", "reset", "saturation", "minreset",
            "shift", "capoverlap": begin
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
        if (test_name == "corestop" || test_name == "capoverlap") begin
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

    initial begin
        wait (run_selected);
        if (test_name == "minreset") begin
            run_minreset();
            finish_run();
        end
    end

    initial begin
        wait (run_selected);
        if (test_name == "shift") begin
            run_shift();
            finish_run();
        end
    end

endmodule
