// Enable duty of the core-domain register groups, for the clock-gating power budget.
// Bound into sundog_ebc; reads the RTL through hierarchical references. At the end of
// the run each counter prints one line:
//   DUTY <group> <instance> <cycles with the enable high> <counted core cycles>
// A core cycle counts when core_rst_n is high and tst_mode is 0 (func mode). The
// enable is sampled at the rising core_clk edge, so it is the condition under which
// the register loads at that edge. The groups and their enables are listed in
// tests/power/groups.txt; "valid-qualified" enables do not exist in the RTL and are
// the conditions under which the register's value is used.

// One counter
module ebc_power_count #(
    parameter string GROUP = "",
    parameter int INDEX = 0
) (
    input logic clk,
    input logic count,
    input logic en
);

    longint cycles = 0;
    longint enabled = 0;

    always @(posedge clk) begin
        if (count) begin
            cycles <= cycles + 1;
            if (en)
                enabled <= enabled + 1;
        end
    end

    final $display("DUTY %s %0d %0d %0d", GROUP, INDEX, enabled, cycles);

endmodule

module ebc_power_duty (
    input logic core_clk,
    input logic core_rst_n,
    input logic tst_mode
);

    wire clk = core_clk;
    wire count = core_rst_n & ~tst_mode;

    // Delayed conditions for valid-qualified enables one stage later
    logic [5:0] drain_d;
    logic       stage2_valid_d;
    logic [3:0] ker_en_d;

    always @(posedge core_clk) begin
        drain_d <= {drain_d[4:0], u_engine.u_drain.drain};
        stage2_valid_d <= u_engine.stage2_valid;
        ker_en_d <= {u_ker3.ram_en, u_ker2.ram_en, u_ker1.ram_en, u_ker0.ram_en};
    end

    // ebc_chslice, 16 slices
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : gen_slice_duty
            localparam [3:0] CHANNEL_NUMBER = c;
            ebc_power_count #("chslice.thresh", c) u_thresh (clk, count,
                gen_slice[c].u_slice.thresh_wr_en && gen_slice[c].u_slice.thresh_chan == CHANNEL_NUMBER);
            ebc_power_count #("chslice.x1_data", c) u_x1_data (clk, count,
                gen_slice[c].u_slice.smp_valid);
            ebc_power_count #("chslice.x0", c) u_x0 (clk, count,
                gen_slice[c].u_slice.frame);
            ebc_power_count #("chslice.num", c) u_num (clk, count,
                gen_slice[c].u_slice.frame & (gen_slice[c].u_slice.rise | gen_slice[c].u_slice.fall));
            ebc_power_count #("chslice.staging", c) u_staging (clk, count,
                gen_slice[c].u_slice.frame_bus_valid
                && gen_slice[c].u_slice.frame_bus_group == CHANNEL_NUMBER[3:2]);
            ebc_power_count #("chslice.smp_o_data", c) u_smp_o_data (clk, count,
                gen_slice[c].u_slice.frame_load);
        end
    endgenerate

    // ebc_drain
    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : gen_pend_duty
            localparam [4:0] ENTRY = p;
            ebc_power_count #("drain.pend", p) u_pend (clk, count,
                ~u_engine.u_drain.running
                | (u_engine.u_drain.pend_valid & (u_engine.u_drain.pend_index == ENTRY))
                | (u_engine.u_drain.drain & (u_engine.u_drain.drain_group == ENTRY[4:3])
                   & (u_engine.u_drain.sample_low[0] == ENTRY[0])));
        end
        for (p = 0; p < 16; p = p + 1) begin : gen_level_duty
            localparam [3:0] CHAN = p;
            ebc_power_count #("drain.level", p) u_level (clk, count,
                (u_engine.u_drain.drain & (u_engine.u_drain.drain_group == CHAN[3:2]))
                | (~u_engine.u_drain.drain & u_engine.u_drain.lvl_wr_en
                   & (u_engine.u_drain.lvl_wr_chan == CHAN)));
        end
        for (p = 0; p < 6; p = p + 1) begin : gen_line_duty
            ebc_power_count #("drain.line", p) u_line (clk, count,
                (p == 0) ? u_engine.u_drain.drain : drain_d[(p == 0) ? 0 : p - 1]);
        end
    endgenerate

    ebc_power_count #("drain.out_rounded", 0) u_out_rounded (clk, count,
        u_engine.u_drain.sum_strobe);
    ebc_power_count #("drain.frame_bus_samples", 0) u_frame_bus_samples (clk, count,
        u_engine.u_drain.out_strobe);

    // ebc_xdet: the selection register (slot 0) takes each group's operands, slot s + 1 the
    // result of stage s
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : gen_sel_duty
            ebc_power_count #("xdet.sel", s) u_sel (clk, count,
                u_xdet.xdet_enable & u_xdet.group_any[s]);
        end
        for (s = 1; s < 12; s = s + 1) begin : gen_div_duty
            wire slot_en;
            assign slot_en = u_xdet.div_valid[s - 1];
            ebc_power_count #("xdet.div_rem", s) u_rem (clk, count, slot_en);
            ebc_power_count #("xdet.div_den", s) u_den (clk, count, slot_en);
            ebc_power_count #("xdet.div_quotient", s) u_quotient (clk, count, slot_en);
            ebc_power_count #("xdet.div_tag", s) u_tag (clk, count, slot_en);
        end
    endgenerate

    ebc_power_count #("xdet.event_data", 0) u_event_data (clk, count,
        u_xdet.xdet_enable & u_xdet.div_valid[11]);
    ebc_power_count #("xdet.in_index", 0) u_in_index (clk, count,
        ~u_xdet.xdet_enable | u_xdet.frame_valid);

    // ebc_engine: addend feeds the add stage of bank b, op_addr its read port
    ebc_power_count #("engine.addend", 0) u_addend0 (clk, count, u_acc0.read_valid & ~u_acc0.read_drain);
    ebc_power_count #("engine.addend", 1) u_addend1 (clk, count, u_acc1.read_valid & ~u_acc1.read_drain);
    ebc_power_count #("engine.addend", 2) u_addend2 (clk, count, u_acc2.read_valid & ~u_acc2.read_drain);
    ebc_power_count #("engine.addend", 3) u_addend3 (clk, count, u_acc3.read_valid & ~u_acc3.read_drain);

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_op_addr_duty
            ebc_power_count #("engine.op_addr", b) u_op_addr (clk, count,
                u_engine.op_valid_next[b] & u_engine.running);
        end
    endgenerate

    ebc_power_count #("engine.stage1", 0) u_stage1 (clk, count, u_engine.issue_valid);
    ebc_power_count #("engine.stage2", 0) u_stage2 (clk, count, u_engine.stage1_valid & u_engine.running);

    // ebc_sched
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_slot_duty
            localparam [1:0] SLOT = i;
            ebc_power_count #("sched.slot", i) u_slot (clk, count,
                u_engine.u_sched.pop_taken & (u_engine.u_sched.slot_next == SLOT));
            ebc_power_count #("sched.slot_group", i) u_slot_group (clk, count,
                (u_engine.u_sched.issue_valid & (u_engine.u_sched.issue_slot == SLOT))
                | (u_engine.u_sched.pop_taken & (u_engine.u_sched.slot_next == SLOT)));
        end
    endgenerate

    ebc_power_count #("sched.pend_q", 0) u_pend_q (clk, count, u_engine.u_sched.pop);
    ebc_power_count #("sched.head_stamp", 0) u_head_stamp (clk, count,
        ~(~u_engine.u_sched.running | u_engine.u_sched.pop) & u_engine.u_sched.head_valid
        & u_engine.u_sched.head_taken & ~u_engine.u_sched.head_seen);

    // ebc_lane: interp in I+2, result in I+3
    ebc_power_count #("lane.interp", 0) u_interp0 (clk, count, u_engine.stage2_valid);
    ebc_power_count #("lane.interp", 1) u_interp1 (clk, count, u_engine.stage2_valid);
    ebc_power_count #("lane.result", 0) u_result0 (clk, count, stage2_valid_d);
    ebc_power_count #("lane.result", 1) u_result1 (clk, count, stage2_valid_d);

    // ebc_regs and the THRESH readback register
    ebc_power_count #("regs.edge_count", 0) u_edge_count (clk, count,
        (u_regs.write_ok & u_regs.sel_edge) | u_regs.evt_edge);
    ebc_power_count #("regs.late_count", 0) u_late_count (clk, count,
        (u_regs.write_ok & u_regs.sel_late) | u_regs.evt_late);
    ebc_power_count #("regs.xout_count", 0) u_xout_count (clk, count,
        (u_regs.write_ok & u_regs.sel_xout) | u_regs.evt_xout);
    ebc_power_count #("regs.xdrop_count", 0) u_xdrop_count (clk, count,
        (u_regs.write_ok & u_regs.sel_xdrop) | u_regs.evt_xdrop);
    ebc_power_count #("regs.htw_max", 0) u_htw_max (clk, count,
        (u_regs.write_ok & u_regs.sel_htw)
        | (u_regs.evt_htw_valid & (u_regs.evt_htw > u_regs.htw_max)));
    ebc_power_count #("regs.op_wdata", 0) u_op_wdata (clk, count,
        (u_regs.state == 2'd0) & u_regs.req_sync);
    ebc_power_count #("regs.op_addr", 0) u_op_addr (clk, count,
        (u_regs.state == 2'd0) & u_regs.req_sync);
    ebc_power_count #("regs.thresh_wr_data", 0) u_thresh_wr_data (clk, count,
        u_regs.write_ok & u_regs.sel_thresh);
    ebc_power_count #("regs.ack_rdata", 0) u_ack_rdata (clk, count,
        ((u_regs.state == 2'd1)
         & ~(u_regs.sel_kernel & ~u_regs.error & ~u_regs.op_write)
         & ~(u_regs.sel_thresh & ~u_regs.op_write))
        | ((u_regs.state == 2'd2) & u_regs.read_wait_last)
        | ((u_regs.state == 2'd3) & ~u_regs.req_sync));
    ebc_power_count #("top.thresh_rd_data", 0) u_thresh_rd_data (clk, count,
        u_regs.exec & u_regs.sel_thresh & ~u_regs.op_write);

    // ebc_queue u_qin, core side
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_buffer_duty
            ebc_power_count #("qin.buffer_data", i) u_buffer_data (clk, count,
                u_qin.gen_entry[i].load_capture | u_qin.pop);
        end
    endgenerate

    ebc_power_count #("qin.capture_data", 0) u_capture_data (clk, count, u_qin.read_issued);

    // ebc_kernel: the macro's data is valid in the cycle after its enable
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_kernel_duty
            ebc_power_count #("kernel.read_data", b) u_read_data (clk, count, ker_en_d[b]);
        end
    endgenerate

    // ebc_accbank, four banks
    `define EBC_POWER_ACCBANK(BANK, INDEX) \
    ebc_power_count #("accbank.read_data", INDEX) u_acc_read_data``INDEX (clk, count, BANK.read_valid); \
    ebc_power_count #("accbank.write1_data", INDEX) u_acc_write1_data``INDEX (clk, count, BANK.add_valid); \
    ebc_power_count #("accbank.write2_data", INDEX) u_acc_write2_data``INDEX (clk, count, BANK.write1_valid); \
    ebc_power_count #("accbank.drain_sum", INDEX) u_acc_drain_sum``INDEX (clk, count, BANK.add_valid & BANK.add_drain); \
    ebc_power_count #("accbank.read_addr", INDEX) u_acc_read_addr``INDEX (clk, count, BANK.op_valid); \
    ebc_power_count #("accbank.add_addr", INDEX) u_acc_add_addr``INDEX (clk, count, BANK.read_valid); \
    ebc_power_count #("accbank.write1_addr", INDEX) u_acc_write1_addr``INDEX (clk, count, BANK.add_valid); \
    ebc_power_count #("accbank.clear_addr", INDEX) u_acc_clear_addr``INDEX (clk, count, BANK.clear_start | BANK.clear_active);

    `EBC_POWER_ACCBANK(u_acc0, 0)
    `EBC_POWER_ACCBANK(u_acc1, 1)
    `EBC_POWER_ACCBANK(u_acc2, 2)
    `EBC_POWER_ACCBANK(u_acc3, 3)

endmodule

// Ports from the scope of sundog_ebc; every other name is a hierarchical reference
bind sundog_ebc ebc_power_duty u_power_duty (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tst_mode(tst_mode)
);
