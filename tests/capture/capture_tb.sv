// Capture test of the stitched gate-level netlist: load a pattern through the eight chains on clk_scan,
// give one domain two functional clock pulses through its clock controller, unload while the next
// pattern loads. Pattern k uses the clk_core window when k is even and the clk_link window when k is odd.
//
// +mode=shift    loads and unloads through tst_si and tst_so (Verilator zero-delay, or the four-state
//                simulator with the routed netlist's SDF); writes every tst_so sample to +unload=FILE
// +mode=predict  deposits each pattern's register state by flop name instead of shifting, gives the same
//                capture window and reads every flop's state by name (Verilator only, CAPTURE_DPI defined)
`timescale 1ns / 1ps

module capture_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD_SCAN = 40.0;
    localparam int MAX_LOAD_ENTRIES = 131072;
    localparam logic [7:0] LOAD_SENTINEL = 8'ha5;

    // Capture window, in periods of the window's clock
    localparam int REQUEST_CYCLES = 16;
    localparam int AFTER_REQUEST_CYCLES = 8;

    // Settling time around scan enable changes; clk_scan is low throughout
    localparam real SCAN_ENABLE_SETTLE = 100.0;

    // Ports
    logic clk_core = 1'b0;
    logic clk_link = 1'b0;
    logic clk_apb = 1'b0;
    logic clk_scan = 1'b0;
    logic rst_n = 1'b1;
    logic tst_mode = 1'b1;
    logic tst_scan_en = 1'b0;
    logic tst_cap_core = 1'b0;
    logic tst_cap_link = 1'b0;
    logic [CHAINS-1:0] tst_si = '0;
    wire [CHAINS-1:0] tst_so;

    wire [255:0] smp_o_data;
    wire smp_o_valid;
    wire lnk_i_ready;
    wire [31:0] lnk_o_data;
    wire lnk_o_valid;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    // Functional inputs are held at 0 in every pattern
    sundog_ebc dut (
        .smp_o_data(smp_o_data),
        .smp_o_valid(smp_o_valid),
        .smp_i_data(256'd0),
        .smp_i_valid(1'b0),
        .lnk_i_data(32'd0),
        .lnk_i_valid(1'b0),
        .lnk_i_ready(lnk_i_ready),
        .lnk_o_data(lnk_o_data),
        .lnk_o_valid(lnk_o_valid),
        .lnk_o_ready(1'b0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(13'd0),
        .apb_pwdata(32'd0),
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

    // Free-running functional clocks: the controllers' own flops run on them in every mode.
    // clk_apb stays low: in test mode the APB domain is on clk_scan. +core_period_ns and
    // +link_period_ns change the periods (6.998 ns and 8.0 ns), to show that the timed run fails
    // when the capture clock is too fast. The clocks start at CLOCK_START, once rst_n (low from
    // 1 ns) has reached every flop: in a four-state run the first edges would otherwise meet the
    // reset tree settling from X, which gave timing-check violations at a 5.0 ns clk_core period.
    localparam real CLOCK_START = 20.0;
    real period_core = 6.998;
    real period_link = 8.0;
    initial begin
        if ($value$plusargs("core_period_ns=%f", period_core)) begin
            $display("clk_core period %.3f ns", period_core);
        end
        if ($value$plusargs("link_period_ns=%f", period_link)) begin
            $display("clk_link period %.3f ns", period_link);
        end
        #(CLOCK_START);
        forever #(period_core / 2.0) clk_core = ~clk_core;
    end
    initial begin
        #(CLOCK_START);
        forever #(period_link / 2.0) clk_link = ~clk_link;
    end

    // Clock pulses that reach each domain, at the controllers' multiplexers
    int core_pulses = 0;
    int link_pulses = 0;
    int apb_pulses = 0;
    always @(posedge dut.\u_occ_core.u_mux.u_cell .X) core_pulses++;
    always @(posedge dut.\u_occ_link.u_mux.u_cell .X) link_pulses++;
    always @(posedge dut.\u_tclk_apb.u_mux.u_cell .X) apb_pulses++;

`ifdef CAPTURE_DPI
    import "DPI-C" function int capture_open(input string states_path, input string predict_path);
    import "DPI-C" function void capture_set_pattern(input int index);
    import "DPI-C" function int capture_deposits();
    import "DPI-C" function int capture_readouts();
    import "DPI-C" function int capture_unknown_names();
    import "DPI-C" function void capture_close();
`endif

    // Arguments
    string mode;
    int patterns;
    int shift_cycles;
    int sram_seed;
    string load_path;
    string unload_path;
    string states_path;
    string predict_path;
    int unload_file;
    logic [7:0] load_mem [0:MAX_LOAD_ENTRIES-1];
    int flop_count;
    int failures = 0;
    // Pulses a window must give (the specification, section 11.1); +window_pulses=N changes the
    // expectation, to see the pulse check fail
    int window_pulses = 2;

    task automatic fail(input string message);
        $display("BENCH FAIL: %s", message);
        failures++;
    endtask

    // SRAM contents and read registers: the same pseudo-random words in every run, so that the shift
    // and prediction runs start from one memory state (Icarus starts them at X, Verilator at random)
    logic [31:0] sram_word;

    function automatic logic [31:0] next_word(input logic [31:0] word);
        logic [31:0] value;
        value = word;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    task automatic init_srams();
        sram_word = 32'h1 + 32'(sram_seed);
        for (int address = 0; address < 256; address++) begin
            sram_word = next_word(sram_word);
            dut.\u_acc0.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_acc1.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_acc2.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_acc3.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_qin.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_qout.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_ker0.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_ker1.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_ker2.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = sram_word;
            sram_word = next_word(sram_word);
            dut.\u_ker3.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = sram_word;
        end
        // Read registers, as after a read before the test
        sram_word = next_word(sram_word);
        dut.\u_acc0.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = sram_word;
        dut.\u_acc0.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = ~sram_word;
        sram_word = next_word(sram_word);
        dut.\u_acc1.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = sram_word;
        dut.\u_acc1.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = ~sram_word;
        sram_word = next_word(sram_word);
        dut.\u_acc2.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = sram_word;
        dut.\u_acc2.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = ~sram_word;
        sram_word = next_word(sram_word);
        dut.\u_acc3.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = sram_word;
        dut.\u_acc3.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = ~sram_word;
        sram_word = next_word(sram_word);
        dut.\u_qin.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = sram_word;
        dut.\u_qin.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = ~sram_word;
        sram_word = next_word(sram_word);
        dut.\u_qout.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_a_r = sram_word;
        dut.\u_qout.u_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.dr_b_r = ~sram_word;
        sram_word = next_word(sram_word);
        dut.\u_ker0.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = sram_word;
        sram_word = next_word(sram_word);
        dut.\u_ker1.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = sram_word;
        sram_word = next_word(sram_word);
        dut.\u_ker2.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = sram_word;
        sram_word = next_word(sram_word);
        dut.\u_ker3.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = sram_word;
    endtask

    // One load: tst_so is read in the low phase before each rising edge, then tst_si is set for that
    // edge. Sample j of load k shows the last flop of each chain less j positions, as captured by
    // pattern k - 1.
    task automatic load(input int index);
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            $fdisplay(unload_file, "%0d %0d %b", index, cycle, tst_so);
            tst_si = load_mem[index * shift_cycles + cycle];
            #(PERIOD_SCAN / 2.0) clk_scan = 1'b1;
            #(PERIOD_SCAN / 2.0) clk_scan = 1'b0;
        end
    endtask

    // Capture window of pattern index: scan enable low, one request, scan enable high
    task automatic capture(input int index);
        int expected_core;
        int expected_link;
        bit core_window;
        core_window = (index % 2) == 0;
        #(SCAN_ENABLE_SETTLE) tst_scan_en = 1'b0;
        #(SCAN_ENABLE_SETTLE);
        core_pulses = 0;
        link_pulses = 0;
        apb_pulses = 0;
        if (core_window) begin
            // The request changes at a falling edge, away from the synchronizer's sampling edge
            @(negedge clk_core) tst_cap_core = 1'b1;
            repeat (REQUEST_CYCLES) @(negedge clk_core);
            tst_cap_core = 1'b0;
            repeat (AFTER_REQUEST_CYCLES) @(negedge clk_core);
        end else begin
            @(negedge clk_link) tst_cap_link = 1'b1;
            repeat (REQUEST_CYCLES) @(negedge clk_link);
            tst_cap_link = 1'b0;
            repeat (AFTER_REQUEST_CYCLES) @(negedge clk_link);
        end
        #(SCAN_ENABLE_SETTLE);
        expected_core = core_window ? window_pulses : 0;
        expected_link = core_window ? 0 : window_pulses;
        $display("CAPTURE %0d window %s: %0d clk_core, %0d clk_link, %0d APB domain pulses", index,
            core_window ? "core" : "link", core_pulses, link_pulses, apb_pulses);
        if (core_pulses != expected_core || link_pulses != expected_link || apb_pulses != 0) begin
            fail($sformatf("pattern %0d: pulses %0d core, %0d link, %0d APB; expected %0d, %0d, 0",
                index, core_pulses, link_pulses, apb_pulses, expected_core, expected_link));
        end
        tst_scan_en = 1'b1;
        #(SCAN_ENABLE_SETTLE);
    endtask

`ifdef CAPTURE_DPI
    // Prediction: the pattern's state deposited by flop name, then read back after the window
    task automatic deposit(input int index);
        capture_set_pattern(index);
        capture_ctl::deposit_strobe = 1'b1;
        #1 capture_ctl::deposit_strobe = 1'b0;
        if (capture_deposits() != flop_count || capture_unknown_names() != 0) begin
            fail($sformatf("pattern %0d: %0d flops deposited of %0d, %0d without a state", index,
                capture_deposits(), flop_count, capture_unknown_names()));
        end
    endtask

    task automatic readout(input int index);
        capture_ctl::readout_strobe = 1'b1;
        #1 capture_ctl::readout_strobe = 1'b0;
        if (capture_readouts() != flop_count) begin
            fail($sformatf("pattern %0d: %0d flops read of %0d", index, capture_readouts(), flop_count));
        end
    endtask
`endif

    initial begin
        // Arguments
        if (!$value$plusargs("mode=%s", mode) || (mode != "shift" && mode != "predict")) begin
            $display("BENCH FAIL: +mode=shift or +mode=predict");
            $fatal(1);
        end
        if (!$value$plusargs("patterns=%d", patterns) || patterns < 2) begin
            $display("BENCH FAIL: +patterns=N, at least 2");
            $fatal(1);
        end
        if (!$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles < 1) begin
            $display("BENCH FAIL: +shift_cycles=N");
            $fatal(1);
        end
        if ($value$plusargs("window_pulses=%d", window_pulses)) begin
            $display("expecting %0d pulses a window", window_pulses);
        end
        if (!$value$plusargs("sram_seed=%d", sram_seed)) begin
            sram_seed = 1;
        end
        if (mode == "shift") begin
            if (!$value$plusargs("load=%s", load_path) || !$value$plusargs("unload=%s", unload_path)) begin
                $display("BENCH FAIL: +load=FILE and +unload=FILE");
                $fatal(1);
            end
            if ((patterns + 1) * shift_cycles + 1 > MAX_LOAD_ENTRIES) begin
                $display("BENCH FAIL: %0d patterns of %0d cycles exceed the load memory", patterns, shift_cycles);
                $fatal(1);
            end
            $readmemh(load_path, load_mem, 0, (patterns + 1) * shift_cycles);
            if (load_mem[(patterns + 1) * shift_cycles] !== LOAD_SENTINEL) begin
                $display("BENCH FAIL: %s does not hold %0d loads of %0d cycles", load_path, patterns + 1, shift_cycles);
                $fatal(1);
            end
            unload_file = $fopen(unload_path, "w");
            if (unload_file == 0) begin
                $display("BENCH FAIL: cannot write %s", unload_path);
                $fatal(1);
            end
            $fdisplay(unload_file, "# tst_so[7:0] before each rising clk_scan edge: load, cycle, bits");
        end else begin
`ifdef CAPTURE_DPI
            if (!$value$plusargs("states=%s", states_path) || !$value$plusargs("predict=%s", predict_path)) begin
                $display("BENCH FAIL: +states=FILE and +predict=FILE");
                $fatal(1);
            end
            flop_count = capture_open(states_path, predict_path);
            if (flop_count <= 0) begin
                $display("BENCH FAIL: no register state read from %s", states_path);
                $fatal(1);
            end
`else
            $display("BENCH FAIL: +mode=predict needs the DPI build (CAPTURE_DPI)");
            $fatal(1);
`endif
        end
        $display("mode %s, %0d patterns, %0d shift cycles a load", mode, patterns, shift_cycles);

        // Reset with test mode on, before the functional clocks start: rst_n falls at 1 ns, so that
        // every simulator sees the edge (a two-state start at 0 gives none). The controllers' own
        // reset synchronizers release on the free-running clocks. tst_scan_en rises into shift 100 ns
        // after tst_mode, with clk_scan low (the integration notes, "Test program rules").
        #1 rst_n = 1'b0;
        #99 tst_scan_en = 1'b1;
        #100 rst_n = 1'b1;
        // SRAMs set once no clock edge can reach them: tst_scan_en holds MEN low
        #100 init_srams();
        #100;

        for (int index = 0; index <= patterns; index++) begin
            if (index < patterns) begin
                $display("PATTERN %0d window %s", index, (index % 2) == 0 ? "core" : "link");
            end else begin
                $display("PATTERN %0d unload only", index);
            end
            $fflush();
            if (mode == "shift") begin
                load(index);
            end
`ifdef CAPTURE_DPI
            else if (index < patterns) begin
                deposit(index);
            end
`endif
            if (index < patterns) begin
                capture(index);
`ifdef CAPTURE_DPI
                if (mode == "predict") begin
                    readout(index);
                end
`endif
            end
        end

        if (mode == "shift") begin
            $fclose(unload_file);
        end
`ifdef CAPTURE_DPI
        else begin
            capture_close();
        end
`endif
        if (failures != 0) begin
            $display("BENCH FAIL: %0d failures", failures);
            $fatal(1);
        end
        $display("BENCH DONE");
        $finish;
    end

endmodule
