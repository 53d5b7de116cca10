// Port-trace probe of sundog_ebc ("Port-trace comparison", section "What is recorded").
// Bound into the block, so the locked bench runs unchanged. Writes five trace files,
// named by +trace_prefix=PATH: PATH.core, PATH.lnk_o, PATH.apb, PATH.lnk_i and PATH.scan.
//
// At a rising edge of a clock the probe reads the ports before the block's flops take
// the edge: each record holds the values of the cycle that the edge ends. The values
// sampled at the falling edge before are compared with them; outside scan shift and
// without a change of rst_n in between they must be equal (a sampling race would show
// there). Traces of clocked values hold a line only where a value changes, with the
// edge count; the first edge always has a line. Each file ends with an END line
// written by the final block; a trace without it is incomplete.
`timescale 1ns / 1ps

module sundog_ebc_trace_probe (
    input wire         clk_core,
    input wire         clk_link,
    input wire         clk_apb,
    input wire         clk_scan,
    input wire         rst_n,
    input wire         tst_mode,
    input wire         tst_scan_en,
    input wire [255:0] smp_o_data,
    input wire         smp_o_valid,
    input wire         lnk_i_ready,
    input wire [31:0]  lnk_o_data,
    input wire         lnk_o_valid,
    input wire         lnk_o_ready,
    input wire [31:0]  apb_prdata,
    input wire         apb_pready,
    input wire         apb_pslverr,
    input wire [7:0]   tst_so
);

    string prefix = "";
    string test_name = "";
    int fd_core = 0;
    int fd_lnk_o = 0;
    int fd_apb = 0;
    int fd_lnk_i = 0;
    int fd_scan = 0;

    function automatic int open_trace(input string suffix, input string what);
        int fd;
        fd = $fopen({prefix, ".", suffix}, "w");
        if (fd == 0) begin
            $fatal(1, "TRACE ERROR: cannot open %s.%s", prefix, suffix);
        end
        $fwrite(fd, "# port trace of sundog_ebc, run %s: %s; written by tests/traces/trace_probe.sv\n",
                test_name, what);
        return fd;
    endfunction

    initial begin
        if (!$value$plusargs("trace_prefix=%s", prefix)) begin
            $fatal(1, "TRACE ERROR: no +trace_prefix=PATH");
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        fd_core = open_trace("core", "clk_core: CORE edge smp_o_valid smp_o_data");
        fd_lnk_o = open_trace("lnk_o", "lnk_o words in order: W lnk_o_data");
        fd_apb = open_trace("apb", "clk_apb: APB edge apb_pready apb_pslverr apb_prdata");
        fd_lnk_i = open_trace("lnk_i", "clk_link: LNKI edge lnk_i_ready");
        fd_scan = open_trace("scan", "clk_scan: SCAN edge tst_so");
    end

    // Sampling check: a change of rst_n, tst_mode or tst_scan_en between a falling and
    // the next rising edge, and scan shift, move the ports legitimately
    int mode_changes = 0;

    always @(rst_n or tst_mode or tst_scan_en) begin
        mode_changes++;
    end

    // Samples after the rising edge instead of before it: a build with this define
    // must fail the sampling check (tests/traces/run_failing.sh)
`ifdef TRACE_PROBE_SAMPLE_LATE
    localparam real SAMPLE_DELAY = 0.5;
`else
    localparam real SAMPLE_DELAY = 0.0;
`endif

    // clk_core: smp_o_valid, smp_o_data
    longint core_edges = 0;
    longint core_frames = 0;
    longint core_sample_errors = 0;
    logic [256:0] core_last = '0;
    logic [256:0] core_fall = '0;
    int core_fall_changes = 0;
    bit core_fall_shift = 1'b0;
    bit core_fall_seen = 1'b0;

    always @(negedge clk_core) begin
        core_fall = {smp_o_valid, smp_o_data};
        core_fall_changes = mode_changes;
        core_fall_shift = tst_mode && tst_scan_en;
        core_fall_seen = 1'b1;
    end

    always @(posedge clk_core) begin
        logic [256:0] now;
        if (SAMPLE_DELAY > 0.0) begin
            #(SAMPLE_DELAY);
        end
        now = {smp_o_valid, smp_o_data};
        core_edges++;
        if (smp_o_valid === 1'b1) begin
            core_frames++;
        end
        if (core_edges == 1 || now !== core_last) begin
            $fwrite(fd_core, "CORE %0d %b %064h\n", core_edges, now[256], now[255:0]);
        end
        core_last = now;
        if (core_fall_seen && core_fall_changes == mode_changes && !core_fall_shift
            && !(tst_mode && tst_scan_en) && now !== core_fall) begin
            core_sample_errors++;
            if (core_sample_errors <= 5) begin
                $display("TRACE SAMPLE: clk_core edge %0d: smp_o differs from the falling edge before", core_edges);
            end
        end
    end

    // clk_link: words that leave on lnk_o, lnk_i_ready
    longint link_edges = 0;
    longint lnk_o_words = 0;
    longint link_sample_errors = 0;
    logic [33:0] link_last = '0;
    logic [33:0] link_fall = '0;
    int link_fall_changes = 0;
    bit link_fall_shift = 1'b0;
    bit link_fall_seen = 1'b0;

    always @(negedge clk_link) begin
        link_fall = {lnk_i_ready, lnk_o_valid, lnk_o_data};
        link_fall_changes = mode_changes;
        link_fall_shift = tst_mode && tst_scan_en;
        link_fall_seen = 1'b1;
    end

    always @(posedge clk_link) begin
        logic [33:0] now;
        if (SAMPLE_DELAY > 0.0) begin
            #(SAMPLE_DELAY);
        end
        now = {lnk_i_ready, lnk_o_valid, lnk_o_data};
        link_edges++;
        // A word leaves in each clk_link cycle with lnk_o_valid and lnk_o_ready high
        // (the interface specification, section 3.2)
        if (lnk_o_valid === 1'b1 && lnk_o_ready === 1'b1) begin
            $fwrite(fd_lnk_o, "W %08h\n", lnk_o_data);
            lnk_o_words++;
        end
        if (link_edges == 1 || now[33] !== link_last[33]) begin
            $fwrite(fd_lnk_i, "LNKI %0d %b\n", link_edges, now[33]);
        end
        link_last = now;
        if (link_fall_seen && link_fall_changes == mode_changes && !link_fall_shift
            && !(tst_mode && tst_scan_en) && now !== link_fall) begin
            link_sample_errors++;
            if (link_sample_errors <= 5) begin
                $display("TRACE SAMPLE: clk_link edge %0d: lnk_i_ready or lnk_o differs from the falling edge before", link_edges);
            end
        end
    end

    // clk_apb: apb_pready, apb_pslverr, apb_prdata. The APB domain runs on clk_scan
    // whenever tst_mode is 1, so the sampling check skips test mode there.
    longint apb_edges = 0;
    longint apb_answers = 0;
    longint apb_sample_errors = 0;
    logic [33:0] apb_last = '0;
    logic [33:0] apb_fall = '0;
    int apb_fall_changes = 0;
    bit apb_fall_test = 1'b0;
    bit apb_fall_seen = 1'b0;

    always @(negedge clk_apb) begin
        apb_fall = {apb_pready, apb_pslverr, apb_prdata};
        apb_fall_changes = mode_changes;
        apb_fall_test = tst_mode;
        apb_fall_seen = 1'b1;
    end

    always @(posedge clk_apb) begin
        logic [33:0] now;
        if (SAMPLE_DELAY > 0.0) begin
            #(SAMPLE_DELAY);
        end
        now = {apb_pready, apb_pslverr, apb_prdata};
        apb_edges++;
        if (apb_pready === 1'b1) begin
            apb_answers++;
        end
        if (apb_edges == 1 || now !== apb_last) begin
            $fwrite(fd_apb, "APB %0d %b %b %08h\n", apb_edges, now[33], now[32], now[31:0]);
        end
        apb_last = now;
        if (apb_fall_seen && apb_fall_changes == mode_changes && !apb_fall_test && !tst_mode && now !== apb_fall) begin
            apb_sample_errors++;
            if (apb_sample_errors <= 5) begin
                $display("TRACE SAMPLE: clk_apb edge %0d: APB outputs differ from the falling edge before", apb_edges);
            end
        end
    end

    // clk_scan: tst_so
    longint scan_edges = 0;
    logic [7:0] scan_last = '0;

    always @(posedge clk_scan) begin
        scan_edges++;
        if (scan_edges == 1 || tst_so !== scan_last) begin
            $fwrite(fd_scan, "SCAN %0d %02h\n", scan_edges, tst_so);
        end
        scan_last = tst_so;
    end

    final begin
        $fwrite(fd_core, "END edges %0d frames %0d sample_errors %0d\n", core_edges, core_frames, core_sample_errors);
        $fwrite(fd_lnk_o, "END words %0d\n", lnk_o_words);
        $fwrite(fd_apb, "END edges %0d answers %0d sample_errors %0d\n", apb_edges, apb_answers, apb_sample_errors);
        $fwrite(fd_lnk_i, "END edges %0d sample_errors %0d\n", link_edges, link_sample_errors);
        $fwrite(fd_scan, "END edges %0d\n", scan_edges);
        $fclose(fd_core);
        $fclose(fd_lnk_o);
        $fclose(fd_apb);
        $fclose(fd_lnk_i);
        $fclose(fd_scan);
        $display("TRACE: clk_core %0d edges, %0d frames; lnk_o %0d words; clk_apb %0d edges, %0d answers; sampling differences %0d",
                 core_edges, core_frames, lnk_o_words, apb_edges, apb_answers,
                 core_sample_errors + link_sample_errors + apb_sample_errors);
    end

endmodule

// One probe in every instance of the block; the names are the block's port names
bind sundog_ebc sundog_ebc_trace_probe u_trace_probe (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .clk_apb(clk_apb),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .tst_mode(tst_mode),
    .tst_scan_en(tst_scan_en),
    .smp_o_data(smp_o_data),
    .smp_o_valid(smp_o_valid),
    .lnk_i_ready(lnk_i_ready),
    .lnk_o_data(lnk_o_data),
    .lnk_o_valid(lnk_o_valid),
    .lnk_o_ready(lnk_o_ready),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tst_so(tst_so)
);
