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
        .tst_mode(1'b0),
        .tst_scan_en(1'b0),
        .tst_si(8'h00),
        .tst_so(tst_so),
        .tst_cap_core(1'b0),
        .tst_cap_link(1'b0)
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

    // Bench state shared by the included tasks
    string test_name = "";
    int errors = 0;
    longint core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    `include "tb_check.svh"
    `include "tb_apb.svh"
    `include "tb_vectors.svh"
    `include "tb_monitors.svh"
    `include "tb_player.svh"
    `include "tb_runs.svh"

    // Watchdog
    real watchdog_us = 3000.0;

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
    end

    // Run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $display("RUN %s, clk_core period %0.3f ns", test_name, period_core);
        case (test_name)
            "workload": run_workload();
            "close": run_close();
            "window": run_window();
            "fullqueue": run_fullqueue();
            "crossing": run_crossing();
            "apb": run_apb();
            "corestop": run_corestop();
            "reset": run_reset();
            "saturation": run_saturation();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

endmodule
