// Register file and the core side of the APB request/acknowledge crossing.
// A synchronized request captures the held address, data and direction, the
// next cycle decodes and performs the access, and the acknowledge rises with
// the read data and error flag held until the request falls. Kernel reads
// wait two cycles for the kernel read register, THRESH reads one cycle for
// the readback register in the north band. The file also keeps the
// event counters and HTW_MAX; the thresholds live in the channel slices.
module ebc_regs #(
    parameter LANES = 4,
    parameter N = 89,
    parameter W = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    // APB crossing
    input  wire         req,
    input  wire [12:0]  req_addr,
    input  wire [31:0]  req_wdata,
    input  wire         req_write,
    output reg          ack,
    output reg  [31:0]  ack_rdata,
    output reg          ack_err,

    // control and status
    output reg          enable,
    output reg          xdet_enable,
    output reg          core_ready,
    input  wire         running,
    input  wire         clear_busy,
    input  wire [5:0]   sample,
    input  wire [5:0]   in_index,

    // THRESH broadcast and readback
    output reg          thresh_wr_en,
    output reg  [3:0]   thresh_chan,
    output reg  [31:0]  thresh_wr_data,
    input  wire [31:0]  thresh_rd_data,

    // counted events
    input  wire         evt_edge,
    input  wire         evt_late,
    input  wire         evt_htw_valid,
    input  wire [7:0]   evt_htw,
    input  wire         evt_xout,
    input  wire         evt_xdrop,

    // level access
    output wire         lvl_wr_en,
    output wire [3:0]   lvl_wr_chan,
    output wire [19:0]  lvl_wr_data,
    output wire [3:0]   lvl_rd_chan,
    input  wire [19:0]  lvl_rd_data,

    // kernel access
    output wire [3:0]   cfg_en,
    output wire         cfg_we,
    output wire [7:0]   cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [127:0] ker_rd_data
);

    localparam IDLE = 2'd0;
    localparam EXEC = 2'd1;
    localparam READ_WAIT = 2'd2;
    localparam ANSWER = 2'd3;

    wire        req_sync;
    reg  [1:0]  state;
    reg         read_wait_last;
    reg  [12:0] op_addr;
    reg  [31:0] op_wdata;
    reg         op_write;

    reg  [31:0] edge_count;
    reg  [31:0] late_count;
    reg  [31:0] xout_count;
    reg  [31:0] xdrop_count;
    reg  [7:0]  htw_max;
    // change C-1 (the specification, section 9.1): STATUS.STOPPED, bit 0 EDGE, 1 LATE, 2 XOUT, 3 XDROP.
    // Two driving blocks, each pair on a gated clock of its own.
    /* verilator lint_off MULTIDRIVEN */
    reg  [3:0]  stopped;
    /* verilator lint_on MULTIDRIVEN */

    wire        exec;
    wire        aligned;
    wire        sel_ctrl;
    wire        sel_status;
    wire        sel_info;
    wire        sel_edge;
    wire        sel_late;
    wire        sel_xout;
    wire        sel_xdrop;
    wire        sel_htw;
    wire        sel_thresh;
    wire        sel_level;
    wire        sel_kernel;
    wire        known;
    wire        error;
    wire        write_ok;
    wire [3:0]  chan;
    wire [1:0]  bank;
    reg  [31:0] read_data;
    wire [31:0] kernel_data;

    ebc_sync u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(req),
        .q(req_sync)
    );

    // handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            read_wait_last <= 1'b0;
            ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (req_sync) begin
                        state <= EXEC;
                    end
                end

                EXEC: begin
                    if (sel_kernel && !error && !op_write) begin
                        read_wait_last <= 1'b0;
                        state <= READ_WAIT;
                    end else if (sel_thresh && !op_write) begin
                        read_wait_last <= 1'b1;
                        state <= READ_WAIT;
                    end else begin
                        ack <= 1'b1;
                        state <= ANSWER;
                    end
                end

                // kernel read data is in ker_rd_data two cycles after cfg_en,
                // the selected THRESH one cycle after thresh_chan
                READ_WAIT: begin
                    read_wait_last <= 1'b1;
                    if (read_wait_last) begin
                        ack <= 1'b1;
                        state <= ANSWER;
                    end
                end

                default: begin
                    if (!req_sync) begin
                        ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Register groups on gated clocks. A group's clock runs only in the cycles in which
    // it loads; the register then takes its next value without a hold multiplexer.
    wire op_load;
    wire answer_load;
    wire thresh_load;
    wire edge_load;
    wire late_load;
    wire xout_load;
    wire xdrop_load;
    wire htw_load;
    wire stop_load_lo;
    wire stop_load_hi;
    wire op_clk;
    wire answer_clk;
    wire thresh_clk;
    wire edge_clk;
    wire late_clk;
    wire xout_clk;
    wire xdrop_clk;
    wire htw_clk;
    wire stop_clk_lo;
    wire stop_clk_hi;

    // Change C-1: a counter at all ones masks its event term, so it stops there; an event
    // at all ones sets the counter's STOPPED bit, and the counter's clearing write clears it.
    wire edge_top;
    wire late_top;
    wire xout_top;
    wire xdrop_top;
    wire [3:0] stop_set;
    wire [3:0] stop_clr;

    assign edge_top = &edge_count;
    assign late_top = &late_count;
    assign xout_top = &xout_count;
    assign xdrop_top = &xdrop_count;
    assign stop_set = {evt_xdrop & xdrop_top, evt_xout & xout_top, evt_late & late_top, evt_edge & edge_top};
    assign stop_clr = {write_ok & sel_xdrop, write_ok & sel_xout, write_ok & sel_late, write_ok & sel_edge};

    assign op_load = (state == IDLE) & req_sync;
    assign answer_load = ((state == EXEC) & ~(sel_kernel & ~error & ~op_write) & ~(sel_thresh & ~op_write))
                       | ((state == READ_WAIT) & read_wait_last)
                       | ((state == ANSWER) & ~req_sync);
    assign thresh_load = write_ok & sel_thresh;
    // The counters are read before they first load, so their clocks also run in reset:
    // a reset that is low from the start has no falling edge in a two-state simulation.
    assign edge_load = ~rst_n | (write_ok & sel_edge) | (evt_edge & ~edge_top);
    assign late_load = ~rst_n | (write_ok & sel_late) | (evt_late & ~late_top);
    assign xout_load = ~rst_n | (write_ok & sel_xout) | (evt_xout & ~xout_top);
    assign xdrop_load = ~rst_n | (write_ok & sel_xdrop) | (evt_xdrop & ~xdrop_top);
    assign htw_load = ~rst_n | (write_ok & sel_htw) | (evt_htw_valid & (evt_htw > htw_max));
    assign stop_load_lo = ~rst_n | stop_set[0] | stop_set[1] | stop_clr[0] | stop_clr[1];
    assign stop_load_hi = ~rst_n | stop_set[2] | stop_set[3] | stop_clr[2] | stop_clr[3];

    ebc_clkgate_scan u_op_gate (
        .clk(clk),
        .enable(op_load),
        .clk_gated(op_clk)
    );

    ebc_clkgate_scan u_answer_gate (
        .clk(clk),
        .enable(answer_load),
        .clk_gated(answer_clk)
    );

    ebc_clkgate_scan u_thresh_gate (
        .clk(clk),
        .enable(thresh_load),
        .clk_gated(thresh_clk)
    );

    ebc_clkgate_scan u_edge_gate (
        .clk(clk),
        .enable(edge_load),
        .clk_gated(edge_clk)
    );

    ebc_clkgate_scan u_late_gate (
        .clk(clk),
        .enable(late_load),
        .clk_gated(late_clk)
    );

    ebc_clkgate_scan u_xout_gate (
        .clk(clk),
        .enable(xout_load),
        .clk_gated(xout_clk)
    );

    ebc_clkgate_scan u_xdrop_gate (
        .clk(clk),
        .enable(xdrop_load),
        .clk_gated(xdrop_clk)
    );

    ebc_clkgate_scan u_htw_gate (
        .clk(clk),
        .enable(htw_load),
        .clk_gated(htw_clk)
    );

    ebc_clkgate_scan u_stop_gate_lo (
        .clk(clk),
        .enable(stop_load_lo),
        .clk_gated(stop_clk_lo)
    );

    ebc_clkgate_scan u_stop_gate_hi (
        .clk(clk),
        .enable(stop_load_hi),
        .clk_gated(stop_clk_hi)
    );

    // request operands, captured in IDLE on the synchronized request
    always @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_addr <= 13'd0;
            op_wdata <= 32'd0;
            op_write <= 1'b0;
            thresh_chan <= 4'd0;
        end else begin
            op_addr <= req_addr;
            op_wdata <= req_wdata;
            op_write <= req_write;
            thresh_chan <= req_addr[5:2];
        end
    end

    // answer: read data and error flag, loaded as ack rises and cleared as it falls
    always @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_rdata <= 32'd0;
            ack_err <= 1'b0;
        end else if (state == EXEC) begin
            ack_rdata <= (error || op_write) ? 32'd0 : read_data;
            ack_err <= error;
        end else if (state == READ_WAIT) begin
            ack_rdata <= sel_thresh ? thresh_rd_data : kernel_data;
            ack_err <= 1'b0;
        end else begin
            ack_rdata <= 32'd0;
            ack_err <= 1'b0;
        end
    end

    // address decode
    assign exec = (state == EXEC);
    assign aligned = (op_addr[1:0] == 2'b00);
    assign chan = op_addr[5:2];
    assign bank = op_addr[11:10];
    assign sel_ctrl = aligned & (op_addr[12:2] == 11'h000);
    assign sel_status = aligned & (op_addr[12:2] == 11'h001);
    assign sel_info = aligned & (op_addr[12:2] == 11'h002);
    assign sel_edge = aligned & (op_addr[12:2] == 11'h004);
    assign sel_late = aligned & (op_addr[12:2] == 11'h005);
    assign sel_xout = aligned & (op_addr[12:2] == 11'h006);
    assign sel_xdrop = aligned & (op_addr[12:2] == 11'h007);
    assign sel_htw = aligned & (op_addr[12:2] == 11'h008);
    assign sel_thresh = aligned & (op_addr[12:6] == 7'h01);
    assign sel_level = aligned & (op_addr[12:6] == 7'h02);
    assign sel_kernel = aligned & op_addr[12];
    assign known = sel_ctrl | sel_status | sel_info | sel_edge | sel_late | sel_xout
                 | sel_xdrop | sel_htw | sel_thresh | sel_level | sel_kernel;

    // errors of the specification, section 9
    assign error = ~known
                 | (op_write & (sel_status | sel_info))
                 | (op_write & sel_level & enable)
                 | (sel_kernel & enable);
    assign write_ok = exec & op_write & ~error;

    // read data
    assign lvl_rd_chan = chan;
    assign kernel_data = ker_rd_data[32*bank +: 32];

    always @(*) begin
        read_data = 32'd0;
        if (sel_ctrl) begin
            read_data = {30'd0, xdet_enable, enable};
        end
        if (sel_status) begin
            read_data = {10'd0, in_index, 2'd0, sample, 2'd0, stopped, running, clear_busy};
        end
        if (sel_info) begin
            read_data = {8'd0, W[7:0], N[7:0], 4'd0, LANES[3:0]};
        end
        if (sel_edge) begin
            read_data = edge_count;
        end
        if (sel_late) begin
            read_data = late_count;
        end
        if (sel_xout) begin
            read_data = xout_count;
        end
        if (sel_xdrop) begin
            read_data = xdrop_count;
        end
        if (sel_htw) begin
            read_data = {24'd0, htw_max};
        end
        if (sel_level) begin
            read_data = {{12{lvl_rd_data[19]}}, lvl_rd_data};
        end
    end

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            xdet_enable <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            if (write_ok && sel_ctrl) begin
                enable <= op_wdata[0];
                xdet_enable <= op_wdata[1];
            end
            core_ready <= running;
        end
    end

    // THRESH broadcast. Strobe and data are registered, so the slice takes the
    // data one cycle after the write: a frame in the cycle of the write still
    // sees the old thresholds, as the specification, section 9, requires.
    // Data and channel have their own registers so that only the north band
    // loads their nets; thresh_chan, a copy of op_addr[5:2], also selects the
    // readback.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thresh_wr_en <= 1'b0;
        end else begin
            thresh_wr_en <= write_ok & sel_thresh;
        end
    end

    // thresh_wr_data loads with thresh_wr_en; the slices read it only while thresh_wr_en is 1
    always @(posedge thresh_clk or negedge rst_n) begin
        if (!rst_n) begin
            thresh_wr_data <= 32'd0;
        end else begin
            thresh_wr_data <= op_wdata;
        end
    end

    // counters: a write clears and wins over a count in the same cycle
    always @(posedge edge_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_count <= 32'd0;
        end else if (write_ok && sel_edge) begin
            edge_count <= 32'd0;
        end else begin
            edge_count <= edge_count + 32'd1;
        end
    end

    always @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= 32'd0;
        end else if (write_ok && sel_late) begin
            late_count <= 32'd0;
        end else begin
            late_count <= late_count + 32'd1;
        end
    end

    always @(posedge xout_clk or negedge rst_n) begin
        if (!rst_n) begin
            xout_count <= 32'd0;
        end else if (write_ok && sel_xout) begin
            xout_count <= 32'd0;
        end else begin
            xout_count <= xout_count + 32'd1;
        end
    end

    always @(posedge xdrop_clk or negedge rst_n) begin
        if (!rst_n) begin
            xdrop_count <= 32'd0;
        end else if (write_ok && sel_xdrop) begin
            xdrop_count <= 32'd0;
        end else begin
            xdrop_count <= xdrop_count + 32'd1;
        end
    end

    // STOPPED bits of change C-1: a set holds, the counter's clearing write wins over a set
    always @(posedge stop_clk_lo or negedge rst_n) begin
        if (!rst_n) begin
            stopped[1:0] <= 2'd0;
        end else begin
            stopped[1:0] <= (stopped[1:0] | stop_set[1:0]) & ~stop_clr[1:0];
        end
    end

    always @(posedge stop_clk_hi or negedge rst_n) begin
        if (!rst_n) begin
            stopped[3:2] <= 2'd0;
        end else begin
            stopped[3:2] <= (stopped[3:2] | stop_set[3:2]) & ~stop_clr[3:2];
        end
    end

    always @(posedge htw_clk or negedge rst_n) begin
        if (!rst_n) begin
            htw_max <= 8'd0;
        end else if (write_ok && sel_htw) begin
            htw_max <= 8'd0;
        end else begin
            htw_max <= evt_htw;
        end
    end

    // level and kernel ports
    assign lvl_wr_en = write_ok & sel_level;
    assign lvl_wr_chan = chan;
    assign lvl_wr_data = op_wdata[19:0];

    assign cfg_en = (exec & sel_kernel & ~error) ? (4'b0001 << bank) : 4'b0000;
    assign cfg_we = op_write;
    assign cfg_addr = op_addr[9:2];
    assign cfg_wdata = op_wdata;

endmodule
