// Sundog-EBC event-to-sample boundary converter, top level
module sundog_ebc #(
    parameter LANES = 2
) (
    output wire [255:0] smp_o_data,
    output reg          smp_o_valid,
    input  wire [255:0] smp_i_data,
    input  wire         smp_i_valid,

    input  wire [31:0]  lnk_i_data,
    input  wire         lnk_i_valid,
    output wire         lnk_i_ready,
    output wire [31:0]  lnk_o_data,
    output wire         lnk_o_valid,
    input  wire         lnk_o_ready,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [12:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         clk_core,
    input  wire         clk_link,
    input  wire         clk_apb,
    input  wire         clk_scan,
    input  wire         rst_n,
    input  wire         tst_mode,
    input  wire         tst_scan_en,
    input  wire [7:0]   tst_si,
    output wire [7:0]   tst_so,
    input  wire         tst_cap_core,
    input  wire         tst_cap_link
);

    // inbound threshold of the specification, section 6.6
    localparam GROUPS = (32 + LANES - 1) / LANES;
    localparam N = 840 / GROUPS - 16;

    // clocks and resets
    wire         core_clk;
    wire         link_clk;
    wire         apb_clk;
    // The core reset is also sampled as data: its state crosses to the APB domain.
    /* verilator lint_off SYNCASYNCNET */
    wire         core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire         link_rst_n;
    wire         apb_rst_n;
    wire         core_rst_n_apb;

    // inbound queue
    wire         qin_wr_en;
    wire [31:0]  qin_wr_data;
    wire [1:0]   qin_wr_reserved;
    wire         qin_wr_room;
    wire         qin_head_valid;
    wire [31:0]  qin_head_data;
    wire         qin_head_pop;
    wire [7:0]   qin_head_arrival;
    wire [7:0]   arrival_stamp;

    // outbound queue
    wire         qout_wr_en;
    wire [31:0]  qout_wr_data;
    wire         qout_wr_room;
    wire         qout_head_valid;
    wire [31:0]  qout_head_data;
    wire         qout_head_pop;

    // engine, kernels and accumulators
    wire         running;
    wire         clear_busy;
    wire [5:0]   sample;
    wire [3:0]   ker_rd_en;
    wire [31:0]  ker_rd_addr;
    wire [127:0] ker_rd_data;
    wire         acc_clear_start;
    wire [3:0]   acc_clear_busy;
    wire [3:0]   acc_op_valid;
    wire [31:0]  acc_op_addr;
    wire [3:0]   acc_op_drain;
    wire [95:0]  acc_op_addend;
    wire [95:0]  acc_sum;
    wire [3:0]   acc_sum_valid;
    wire         lvl_wr_en;
    wire [3:0]   lvl_wr_chan;
    wire [19:0]  lvl_wr_data;
    wire [3:0]   lvl_rd_chan;
    wire [19:0]  lvl_rd_data;
    wire         evt_edge;
    wire         evt_late;
    wire         evt_htw_valid;
    wire [7:0]   evt_htw;
    wire         frame_bus_valid;
    wire [1:0]   frame_bus_group;
    wire [63:0]  frame_bus_samples;
    wire         frame_load;

    // registers and APB crossing
    wire         enable;
    wire         xdet_enable;
    wire         core_ready;
    wire         thresh_wr_en;
    wire [3:0]   thresh_chan;
    wire [31:0]  thresh_wr_data;
    reg  [31:0]  thresh_rd_data;
    wire [3:0]   cfg_en;
    wire         cfg_we;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire         apb_req;
    wire [12:0]  apb_req_addr;
    wire [31:0]  apb_req_wdata;
    wire         apb_req_write;
    wire         core_ack;
    wire [31:0]  core_ack_rdata;
    wire         core_ack_err;

    // outbound path
    wire [511:0] slice_thresh;
    wire [5:0]   in_index;
    wire [15:0]  slice_pending;
    wire [255:0] slice_num;
    wire [255:0] slice_den;
    wire [95:0]  slice_index0;
    wire [15:0]  slice_falling;
    wire [15:0]  slice_take;
    wire         evt_xout;
    wire         evt_xdrop;

    // scan inputs are connected at stitching
    wire         unused_tst_si;

    assign unused_tst_si = ^tst_si;
    assign tst_so = 8'd0;

    // clock controllers
    ebc_occ u_occ_core (
        .clk_func(clk_core),
        .clk_scan(clk_scan),
        .rst_n(rst_n),
        .tst_mode(tst_mode),
        .tst_scan_en(tst_scan_en),
        .tst_cap(tst_cap_core),
        .clk_out(core_clk)
    );

    ebc_occ u_occ_link (
        .clk_func(clk_link),
        .clk_scan(clk_scan),
        .rst_n(rst_n),
        .tst_mode(tst_mode),
        .tst_scan_en(tst_scan_en),
        .tst_cap(tst_cap_link),
        .clk_out(link_clk)
    );

    ebc_tclkmux u_tclk_apb (
        .clk_func(clk_apb),
        .clk_scan(clk_scan),
        .tst_mode(tst_mode),
        .clk_out(apb_clk)
    );

    // reset synchronizers
    ebc_rstsync u_rst_core (
        .clk(core_clk),
        .rst_n(rst_n),
        .tst_mode(tst_mode),
        .rst_sync_n(core_rst_n)
    );

    ebc_rstsync u_rst_link (
        .clk(link_clk),
        .rst_n(rst_n),
        .tst_mode(tst_mode),
        .rst_sync_n(link_rst_n)
    );

    ebc_rstsync u_rst_apb (
        .clk(apb_clk),
        .rst_n(rst_n),
        .tst_mode(tst_mode),
        .rst_sync_n(apb_rst_n)
    );

    ebc_sync u_core_rst_sync (
        .clk(apb_clk),
        .rst_n(apb_rst_n),
        .d(core_rst_n),
        .q(core_rst_n_apb)
    );

    // inbound path
    ebc_link_rx u_link_rx (
        .clk(link_clk),
        .rst_n(link_rst_n),
        .core_ready(core_ready),
        .lnk_i_valid(lnk_i_valid),
        .lnk_i_data(lnk_i_data),
        .lnk_i_ready(lnk_i_ready),
        .wr_en(qin_wr_en),
        .wr_data(qin_wr_data),
        .wr_reserved(qin_wr_reserved),
        .wr_room(qin_wr_room)
    );

    ebc_queue #(
        .THRESHOLD(N),
        .STAMP_WIDTH(8),
        .STAMP_DEPTH(N)
    ) u_qin (
        .tst_scan_en(tst_scan_en),
        .wr_clk(link_clk),
        .wr_rst_n(link_rst_n),
        .wr_en(qin_wr_en),
        .wr_data(qin_wr_data),
        .wr_reserved(qin_wr_reserved),
        .wr_room(qin_wr_room),
        .rd_clk(core_clk),
        .rd_rst_n(core_rst_n),
        .head_valid(qin_head_valid),
        .head_data(qin_head_data),
        .head_pop(qin_head_pop),
        .rd_stamp(arrival_stamp),
        .head_stamp(qin_head_arrival)
    );

    ebc_engine #(
        .LANES(LANES)
    ) u_engine (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .enable(enable),
        .running(running),
        .clear_busy(clear_busy),
        .sample(sample),
        .head_valid(qin_head_valid),
        .head_data(qin_head_data),
        .head_arrival(qin_head_arrival),
        .head_pop(qin_head_pop),
        .arrival_stamp(arrival_stamp),
        .ker_rd_en(ker_rd_en),
        .ker_rd_addr(ker_rd_addr),
        .ker_rd_data(ker_rd_data),
        .acc_clear_start(acc_clear_start),
        .acc_clear_busy(acc_clear_busy),
        .acc_op_valid(acc_op_valid),
        .acc_op_addr(acc_op_addr),
        .acc_op_drain(acc_op_drain),
        .acc_op_addend(acc_op_addend),
        .acc_sum(acc_sum),
        .acc_sum_valid(acc_sum_valid),
        .lvl_wr_en(lvl_wr_en),
        .lvl_wr_chan(lvl_wr_chan),
        .lvl_wr_data(lvl_wr_data),
        .lvl_rd_chan(lvl_rd_chan),
        .lvl_rd_data(lvl_rd_data),
        .evt_edge(evt_edge),
        .evt_late(evt_late),
        .evt_htw_valid(evt_htw_valid),
        .evt_htw(evt_htw),
        .frame_bus_valid(frame_bus_valid),
        .frame_bus_group(frame_bus_group),
        .frame_bus_samples(frame_bus_samples),
        .frame_load(frame_load)
    );

    // kernel banks
    ebc_kernel u_ker0 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tst_scan_en(tst_scan_en),
        .rd_en(ker_rd_en[0]),
        .rd_addr(ker_rd_addr[7:0]),
        .cfg_en(cfg_en[0]),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .rd_data(ker_rd_data[31:0])
    );

    ebc_kernel u_ker1 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tst_scan_en(tst_scan_en),
        .rd_en(ker_rd_en[1]),
        .rd_addr(ker_rd_addr[15:8]),
        .cfg_en(cfg_en[1]),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .rd_data(ker_rd_data[63:32])
    );

    ebc_kernel u_ker2 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tst_scan_en(tst_scan_en),
        .rd_en(ker_rd_en[2]),
        .rd_addr(ker_rd_addr[23:16]),
        .cfg_en(cfg_en[2]),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .rd_data(ker_rd_data[95:64])
    );

    ebc_kernel u_ker3 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tst_scan_en(tst_scan_en),
        .rd_en(ker_rd_en[3]),
        .rd_addr(ker_rd_addr[31:24]),
        .cfg_en(cfg_en[3]),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .rd_data(ker_rd_data[127:96])
    );

    // accumulator banks
    ebc_accbank u_acc0 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tst_scan_en(tst_scan_en),
        .clear_start(acc_clear_start),
        .clear_busy(acc_clear_busy[0]),
        .op_valid(acc_op_valid[0]),
        .op_addr(acc_op_addr[7:0]),
        .op_drain(acc_op_drain[0]),
        .op_addend(acc_op_addend[23:0]),
        .sum_out(acc_sum[23:0]),
        .sum_valid(acc_sum_valid[0])
    );

    ebc_accbank u_acc1 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tst_scan_en(tst_scan_en),
        .clear_start(acc_clear_start),
        .clear_busy(acc_clear_busy[1]),
        .op_valid(acc_op_valid[1]),
        .op_addr(acc_op_addr[15:8]),
        .op_drain(acc_op_drain[1]),
        .op_addend(acc_op_addend[47:24]),
        .sum_out(acc_sum[47:24]),
        .sum_valid(acc_sum_valid[1])
    );

    ebc_accbank u_acc2 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tst_scan_en(tst_scan_en),
        .clear_start(acc_clear_start),
        .clear_busy(acc_clear_busy[2]),
        .op_valid(acc_op_valid[2]),
        .op_addr(acc_op_addr[23:16]),
        .op_drain(acc_op_drain[2]),
        .op_addend(acc_op_addend[71:48]),
        .sum_out(acc_sum[71:48]),
        .sum_valid(acc_sum_valid[2])
    );

    ebc_accbank u_acc3 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tst_scan_en(tst_scan_en),
        .clear_start(acc_clear_start),
        .clear_busy(acc_clear_busy[3]),
        .op_valid(acc_op_valid[3]),
        .op_addr(acc_op_addr[31:24]),
        .op_drain(acc_op_drain[3]),
        .op_addend(acc_op_addend[95:72]),
        .sum_out(acc_sum[95:72]),
        .sum_valid(acc_sum_valid[3])
    );

    // registers and APB
    ebc_regs #(
        .LANES(LANES),
        .N(N),
        .W(2)
    ) u_regs (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .req(apb_req),
        .req_addr(apb_req_addr),
        .req_wdata(apb_req_wdata),
        .req_write(apb_req_write),
        .ack(core_ack),
        .ack_rdata(core_ack_rdata),
        .ack_err(core_ack_err),
        .enable(enable),
        .xdet_enable(xdet_enable),
        .core_ready(core_ready),
        .running(running),
        .clear_busy(clear_busy),
        .sample(sample),
        .in_index(in_index),
        .thresh_wr_en(thresh_wr_en),
        .thresh_chan(thresh_chan),
        .thresh_wr_data(thresh_wr_data),
        .thresh_rd_data(thresh_rd_data),
        .evt_edge(evt_edge),
        .evt_late(evt_late),
        .evt_htw_valid(evt_htw_valid),
        .evt_htw(evt_htw),
        .evt_xout(evt_xout),
        .evt_xdrop(evt_xdrop),
        .lvl_wr_en(lvl_wr_en),
        .lvl_wr_chan(lvl_wr_chan),
        .lvl_wr_data(lvl_wr_data),
        .lvl_rd_chan(lvl_rd_chan),
        .lvl_rd_data(lvl_rd_data),
        .cfg_en(cfg_en),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .ker_rd_data(ker_rd_data)
    );

    ebc_apb u_apb (
        .clk(apb_clk),
        .rst_n(apb_rst_n),
        .core_rst_n(core_rst_n_apb),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .req(apb_req),
        .req_addr(apb_req_addr),
        .req_wdata(apb_req_wdata),
        .req_write(apb_req_write),
        .ack(core_ack),
        .ack_rdata(core_ack_rdata),
        .ack_err(core_ack_err)
    );

    // channel slices in the north band, under their frame pins
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : gen_slice
            ebc_chslice #(
                .CHANNEL(c)
            ) u_slice (
                .clk(core_clk),
                .rst_n(core_rst_n),
                .xdet_enable(xdet_enable),
                .smp_valid(smp_i_valid),
                .smp_data(smp_i_data[16*c +: 16]),
                .in_index(in_index),
                .thresh_wr_en(thresh_wr_en),
                .thresh_chan(thresh_chan),
                .thresh_wr_data(thresh_wr_data),
                .thresh(slice_thresh[32*c +: 32]),
                .frame_bus_valid(frame_bus_valid),
                .frame_bus_group(frame_bus_group),
                .frame_bus_sample(frame_bus_samples[16*(c%4) +: 16]),
                .frame_load(frame_load),
                .smp_o_data(smp_o_data[16*c +: 16]),
                .take(slice_take[c]),
                .pending(slice_pending[c]),
                .num(slice_num[16*c +: 16]),
                .den(slice_den[16*c +: 16]),
                .index0(slice_index0[6*c +: 6]),
                .falling(slice_falling[c])
            );
        end
    endgenerate

    // THRESH readback: the selected threshold is registered after the
    // multiplexer, so the select and the result cross the accumulator row in
    // separate cycles. ebc_regs waits one cycle for it.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            thresh_rd_data <= 32'd0;
        end else begin
            thresh_rd_data <= slice_thresh[32*thresh_chan +: 32];
        end
    end

    // Output valid, loaded at the same edge as the slices' output registers; placed
    // near the smp_o_valid pin.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            smp_o_valid <= 1'b0;
        end else begin
            smp_o_valid <= frame_load;
        end
    end

    ebc_xdet u_xdet (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .xdet_enable(xdet_enable),
        .smp_valid(smp_i_valid),
        .in_index(in_index),
        .slice_pending(slice_pending),
        .slice_num(slice_num),
        .slice_den(slice_den),
        .slice_index0(slice_index0),
        .slice_falling(slice_falling),
        .slice_take(slice_take),
        .wr_en(qout_wr_en),
        .wr_data(qout_wr_data),
        .wr_room(qout_wr_room),
        .evt_written(evt_xout),
        .evt_dropped(evt_xdrop)
    );

    ebc_queue #(
        .THRESHOLD(256),
        .STAMP_WIDTH(1),
        .STAMP_DEPTH(0)
    ) u_qout (
        .tst_scan_en(tst_scan_en),
        .wr_clk(core_clk),
        .wr_rst_n(core_rst_n),
        .wr_en(qout_wr_en),
        .wr_data(qout_wr_data),
        .wr_reserved(2'd0),
        .wr_room(qout_wr_room),
        .rd_clk(link_clk),
        .rd_rst_n(link_rst_n),
        .head_valid(qout_head_valid),
        .head_data(qout_head_data),
        .head_pop(qout_head_pop),
        .rd_stamp(1'b0),
        .head_stamp()
    );

    ebc_link_tx u_link_tx (
        .clk(link_clk),
        .rst_n(link_rst_n),
        .head_valid(qout_head_valid),
        .head_data(qout_head_data),
        .head_pop(qout_head_pop),
        .lnk_o_valid(lnk_o_valid),
        .lnk_o_data(lnk_o_data),
        .lnk_o_ready(lnk_o_ready)
    );

endmodule
