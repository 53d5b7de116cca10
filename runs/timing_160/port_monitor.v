// Port monitor of the port-trace comparison (runs/timing_160/compare_ports.sh). Bound into
// sundog_ebc, it prints the ports of each clock domain at each rising edge of the domain's clock
// whenever they differ from the edge before, and every word that leaves on lnk_o in order. Two
// RTLs run on the same bench run print the same lines exactly when their ports agree.
//   PORTS core N ...   clk_core edge N: smp_o_valid, smp_o_data, smp_i_valid, smp_i_data while
//                      smp_i_valid is 1, rst_n, tst_mode, tst_scan_en, tst_cap_core, tst_so
//   PORTS apb N ...    clk_apb edge N: the APB ports
//   PORTS lnki N ...   clk_link edge N: lnk_i_valid, lnk_i_data, lnk_i_ready, tst_cap_link
//   PORTS lnko N ...   clk_link edge N: lnk_o_valid, lnk_o_data, lnk_o_ready
//   PORTS scan N ...   clk_scan edge N: tst_scan_en, tst_si, tst_so
//   LNKO K data        the K-th word taken on lnk_o (valid and ready at a clk_link edge)
// The file is copied into the RTL folders under comparison; no build of rtl/ reads it.
module ebc_port_monitor (
    input wire [255:0] smp_o_data,
    input wire         smp_o_valid,
    input wire [255:0] smp_i_data,
    input wire         smp_i_valid,
    input wire [31:0]  lnk_i_data,
    input wire         lnk_i_valid,
    input wire         lnk_i_ready,
    input wire [31:0]  lnk_o_data,
    input wire         lnk_o_valid,
    input wire         lnk_o_ready,
    input wire         apb_psel,
    input wire         apb_penable,
    input wire         apb_pwrite,
    input wire [12:0]  apb_paddr,
    input wire [31:0]  apb_pwdata,
    input wire [31:0]  apb_prdata,
    input wire         apb_pready,
    input wire         apb_pslverr,
    input wire         clk_core,
    input wire         clk_link,
    input wire         clk_apb,
    input wire         clk_scan,
    input wire         rst_n,
    input wire         tst_mode,
    input wire         tst_scan_en,
    input wire [7:0]   tst_si,
    input wire [7:0]   tst_so,
    input wire         tst_cap_core,
    input wire         tst_cap_link
);

    longint core_edges = 0;
    longint apb_edges = 0;
    longint link_edges = 0;
    longint scan_edges = 0;
    longint lnk_o_words = 0;

    // smp_i_data is shown only while smp_i_valid is 1: the bench changes it in other cycles too
    wire [255:0] smp_i_taken = smp_i_valid ? smp_i_data : 256'd0;
    wire [524:0] core_now = {smp_o_valid, smp_o_data, smp_i_valid, smp_i_taken, rst_n, tst_mode, tst_scan_en,
                             tst_cap_core, tst_so};
    wire [81:0]  apb_now = {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready,
                            apb_pslverr};
    wire [34:0]  lnki_now = {lnk_i_valid, lnk_i_data, lnk_i_ready, tst_cap_link};
    wire [33:0]  lnko_now = {lnk_o_valid, lnk_o_data, lnk_o_ready};
    wire [16:0]  scan_now = {tst_scan_en, tst_si, tst_so};

    reg [524:0] core_last;
    reg [81:0]  apb_last;
    reg [34:0]  lnki_last;
    reg [33:0]  lnko_last;
    reg [16:0]  scan_last;
    bit         core_seen = 1'b0;
    bit         apb_seen = 1'b0;
    bit         link_seen = 1'b0;
    bit         scan_seen = 1'b0;

    always @(posedge clk_core) begin
        core_edges = core_edges + 1;
        if (!core_seen || core_now !== core_last) begin
            $display("PORTS core %0d %h", core_edges, core_now);
        end
        core_last = core_now;
        core_seen = 1'b1;
    end

    always @(posedge clk_apb) begin
        apb_edges = apb_edges + 1;
        if (!apb_seen || apb_now !== apb_last) begin
            $display("PORTS apb %0d %h", apb_edges, apb_now);
        end
        apb_last = apb_now;
        apb_seen = 1'b1;
    end

    always @(posedge clk_link) begin
        link_edges = link_edges + 1;
        if (!link_seen || lnki_now !== lnki_last) begin
            $display("PORTS lnki %0d %h", link_edges, lnki_now);
        end
        if (!link_seen || lnko_now !== lnko_last) begin
            $display("PORTS lnko %0d %h", link_edges, lnko_now);
        end
        if (lnk_o_valid === 1'b1 && lnk_o_ready === 1'b1) begin
            lnk_o_words = lnk_o_words + 1;
            $display("LNKO %0d %h", lnk_o_words, lnk_o_data);
        end
        lnki_last = lnki_now;
        lnko_last = lnko_now;
        link_seen = 1'b1;
    end

    always @(posedge clk_scan) begin
        scan_edges = scan_edges + 1;
        if (!scan_seen || scan_now !== scan_last) begin
            $display("PORTS scan %0d %h", scan_edges, scan_now);
        end
        scan_last = scan_now;
        scan_seen = 1'b1;
    end

endmodule

bind sundog_ebc ebc_port_monitor u_port_monitor (.*);
