// Inbound engine: scheduler, tap lanes, rotator and drain around the kernel and accumulator banks.
// A tap group issued in cycle I addresses the kernel banks in I, the lanes interpolate in
// I+2 and scale in I+3, the accumulator read goes out in I+3, the rotator moves each lane
// product to the bank of its sample in I+4, and the bank adds it in I+5. A drain issued in
// cycle T reads and clears one word per bank in T+3; its sums reach the drain in T+6, and
// its four output samples go out on the group bus to the channel slices in T+8.
module ebc_engine #(
    parameter LANES = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          enable,
    output wire          running,
    output wire          clear_busy,
    output wire [5:0]    sample,
    input  wire          head_valid,
    input  wire [31:0]   head_data,
    input  wire [7:0]    head_arrival,
    output wire          head_pop,
    output wire [7:0]    arrival_stamp,
    output wire [3:0]    ker_rd_en,
    output wire [31:0]   ker_rd_addr,
    input  wire [127:0]  ker_rd_data,
    output wire          acc_clear_start,
    input  wire [3:0]    acc_clear_busy,
    output wire [3:0]    acc_op_valid,
    output wire [31:0]   acc_op_addr,
    output wire [3:0]    acc_op_drain,
    output wire [95:0]   acc_op_addend,
    input  wire [95:0]   acc_sum,
    input  wire [3:0]    acc_sum_valid,
    input  wire          lvl_wr_en,
    input  wire [3:0]    lvl_wr_chan,
    input  wire [19:0]   lvl_wr_data,
    input  wire [3:0]    lvl_rd_chan,
    output wire [19:0]   lvl_rd_data,
    output wire          evt_edge,
    output wire          evt_late,
    output wire          evt_htw_valid,
    output wire [7:0]    evt_htw,
    output wire          frame_bus_valid,
    output wire [1:0]    frame_bus_group,
    output wire [63:0]   frame_bus_samples,
    output wire          frame_load
);

    // scheduler
    wire [4:0]  frame;
    wire        drain;
    wire        pend_valid;
    wire [3:0]  pend_chan;
    wire        pend_slot;
    wire [11:0] pend_step;
    wire        issue_valid;
    wire [3:0]  issue_group;
    wire [3:0]  issue_chan;
    wire [11:0] issue_step;
    wire [5:0]  issue_n0;
    wire [4:0]  issue_phase;
    wire [4:0]  issue_weight;
    wire [7:0]  issue_stamp;
    wire [7:0]  cycle_stamp;

    ebc_sched #(
        .LANES(LANES)
    ) u_sched (
        .clk(clk),
        .rst_n(rst_n),
        .enable(enable),
        .acc_clear_busy(|acc_clear_busy),
        .running(running),
        .clear_busy(clear_busy),
        .clear_start(acc_clear_start),
        .frame(frame),
        .sample(sample),
        .drain(drain),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_arrival(head_arrival),
        .head_pop(head_pop),
        .arrival_stamp(arrival_stamp),
        .pend_valid(pend_valid),
        .pend_chan(pend_chan),
        .pend_slot(pend_slot),
        .pend_step(pend_step),
        .evt_edge(evt_edge),
        .evt_late(evt_late),
        .issue_valid(issue_valid),
        .issue_group(issue_group),
        .issue_chan(issue_chan),
        .issue_step(issue_step),
        .issue_n0(issue_n0),
        .issue_phase(issue_phase),
        .issue_weight(issue_weight),
        .issue_stamp(issue_stamp),
        .cycle_stamp(cycle_stamp)
    );

    // issue (I): kernel addresses, lane l reads tap g*LANES + l from bank j mod 4
    localparam [5:0] LANE_COUNT = LANES[5:0];

    wire [5:0] issue_tap [0:LANES-1];

    genvar gt;
    generate
        for (gt = 0; gt < LANES; gt = gt + 1) begin : gen_issue_tap
            localparam [5:0] LANE_INDEX = gt;
            assign issue_tap[gt] = {2'd0, issue_group} * LANE_COUNT + LANE_INDEX;
        end
    endgenerate

    reg [3:0]  kernel_en;
    reg [7:0]  kernel_addr [0:3];
    integer    b;
    integer    l;

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            kernel_en[b] = 1'b0;
            kernel_addr[b] = 8'd0;
        end
        for (l = 0; l < LANES; l = l + 1) begin
            if (issue_valid & ~issue_tap[l][5]) begin
                kernel_en[issue_tap[l][1:0]] = 1'b1;
                kernel_addr[issue_tap[l][1:0]] = {issue_phase, issue_tap[l][4:2]};
            end
        end
    end

    assign ker_rd_en = kernel_en;
    assign ker_rd_addr = {kernel_addr[3], kernel_addr[2], kernel_addr[1], kernel_addr[0]};

    // group pipeline, I+1 and I+2
    reg        stage1_valid;
    reg        stage1_drain;
    reg [3:0]  stage1_group;
    reg [3:0]  stage1_chan;
    reg [11:0] stage1_step;
    reg [5:0]  stage1_n0;
    reg [4:0]  stage1_weight;
    reg [7:0]  stage1_stamp;
    reg [1:0]  stage1_drain_group;
    reg [5:0]  stage1_sample;

    reg        stage2_valid;
    reg        stage2_drain;
    reg [3:0]  stage2_group;
    reg [3:0]  stage2_chan;
    reg [11:0] stage2_step;
    reg [5:0]  stage2_n0;
    reg [4:0]  stage2_weight;
    reg [7:0]  stage2_stamp;
    reg [1:0]  stage2_drain_group;
    reg [5:0]  stage2_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_drain <= 1'b0;
            stage1_group <= 4'd0;
            stage1_chan <= 4'd0;
            stage1_n0 <= 6'd0;
            stage1_weight <= 5'd0;
            stage1_stamp <= 8'd0;
            stage1_drain_group <= 2'd0;
            stage1_sample <= 6'd0;
            stage2_valid <= 1'b0;
            stage2_drain <= 1'b0;
            stage2_group <= 4'd0;
            stage2_chan <= 4'd0;
            stage2_n0 <= 6'd0;
            stage2_weight <= 5'd0;
            stage2_stamp <= 8'd0;
            stage2_drain_group <= 2'd0;
            stage2_sample <= 6'd0;
        end else begin
            stage1_valid <= issue_valid;
            stage1_drain <= drain;
            stage1_group <= issue_group;
            stage1_chan <= issue_chan;
            stage1_n0 <= issue_n0;
            stage1_weight <= issue_weight;
            stage1_stamp <= issue_stamp;
            stage1_drain_group <= frame[4:3];
            stage1_sample <= sample;
            stage2_valid <= stage1_valid & running;
            stage2_drain <= stage1_drain & running;
            stage2_group <= stage1_group;
            stage2_chan <= stage1_chan;
            stage2_n0 <= stage1_n0;
            stage2_weight <= stage1_weight;
            stage2_stamp <= stage1_stamp;
            stage2_drain_group <= stage1_drain_group;
            stage2_sample <= stage1_sample;
        end
    end

    // Steps load only with their group's valid: the lanes read them only through interp_step.
    wire stage1_step_load;
    wire stage2_step_load;
    wire stage1_step_clk;
    wire stage2_step_clk;

    assign stage1_step_load = issue_valid;
    assign stage2_step_load = stage1_valid & running;

    ebc_clkgate_scan u_stage1_step_gate (
        .clk(clk),
        .enable(stage1_step_load),
        .clk_gated(stage1_step_clk)
    );

    ebc_clkgate_scan u_stage2_step_gate (
        .clk(clk),
        .enable(stage2_step_load),
        .clk_gated(stage2_step_clk)
    );

    always @(posedge stage1_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_step <= 12'd0;
        end else begin
            stage1_step <= issue_step;
        end
    end

    always @(posedge stage2_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_step <= 12'd0;
        end else begin
            stage2_step <= stage1_step;
        end
    end

    // taps of the group in I+2
    wire [5:0] op_tap [0:LANES-1];
    wire [5:0] op_sample [0:LANES-1];
    wire [1:0] op_bank [0:LANES-1];

    generate
        for (gt = 0; gt < LANES; gt = gt + 1) begin : gen_op_tap
            localparam [5:0] LANE_INDEX = gt;
            assign op_tap[gt] = {2'd0, stage2_group} * LANE_COUNT + LANE_INDEX;
            assign op_sample[gt] = stage2_n0 + op_tap[gt];
            assign op_bank[gt] = op_sample[gt][1:0] + stage2_chan[1:0];
        end
    endgenerate

    // lanes (I+2, I+3), each fed by the kernel bank of its tap; they load only for a tap group
    wire [21:0] lane_product [0:3];
    wire        lane_result_load;

    genvar gl;
    generate
        for (gl = 0; gl < LANES; gl = gl + 1) begin : gen_lane
            wire [1:0] bank;

            assign bank = op_tap[gl][1:0];

            ebc_lane u_lane (
                .clk(clk),
                .rst_n(rst_n),
                .interp_load(stage2_valid),
                .result_load(lane_result_load),
                .kernel_word(ker_rd_data[32 * bank +: 32]),
                .weight(stage2_weight),
                .step(stage2_step),
                .product(lane_product[gl])
            );
        end
        for (gl = LANES; gl < 4; gl = gl + 1) begin : gen_no_lane
            assign lane_product[gl] = 22'd0;
        end
    endgenerate

    // accumulator operations for R = I+3: lane l goes to bank (n0 + j + c) mod 4,
    // word 16c + ((n0 + j) mod 64) div 4; drain group q reads channel 4q + ((b - s) mod 4)
    reg [3:0]  op_valid_next;
    reg [7:0]  op_addr_next [0:3];
    reg [1:0]  op_lane_next [0:3];
    reg [1:0]  drain_chan_low;

    always @* begin
        for (b = 0; b < 4; b = b + 1) begin
            drain_chan_low = b[1:0] - stage2_sample[1:0];
            op_valid_next[b] = stage2_drain;
            op_addr_next[b] = {stage2_drain_group, drain_chan_low, stage2_sample[5:2]};
            op_lane_next[b] = 2'd0;
        end
        for (l = 0; l < LANES; l = l + 1) begin
            if (stage2_valid & ~op_tap[l][5]) begin
                op_valid_next[op_bank[l]] = 1'b1;
                op_addr_next[op_bank[l]] = {stage2_chan, op_sample[l][5:2]};
                op_lane_next[op_bank[l]] = l[1:0];
            end
        end
    end

    // read stage (I+3) and rotate stage (I+4)
    reg [3:0]  op_valid;
    reg [3:0]  op_drain;
    // One always block a bank, each on its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    reg [7:0]  op_addr [0:3];
    /* verilator lint_on MULTIDRIVEN */
    reg [1:0]  op_lane [0:3];
    reg        stage3_first;
    reg [7:0]  stage3_stamp;
    reg [1:0]  rotate_lane [0:3];
    reg        stage4_first;
    reg [7:0]  stage4_stamp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 4'd0;
            op_drain <= 4'd0;
            stage3_first <= 1'b0;
            stage3_stamp <= 8'd0;
            stage4_first <= 1'b0;
            stage4_stamp <= 8'd0;
            for (b = 0; b < 4; b = b + 1) begin
                op_lane[b] <= 2'd0;
                rotate_lane[b] <= 2'd0;
            end
        end else begin
            op_valid <= op_valid_next & {4{running}};
            op_drain <= {4{stage2_drain & running}};
            stage3_first <= stage2_valid & running & (stage2_group == 4'd0);
            stage3_stamp <= stage2_stamp;
            stage4_first <= stage3_first & running;
            stage4_stamp <= stage3_stamp;
            for (b = 0; b < 4; b = b + 1) begin
                op_lane[b] <= op_lane_next[b];
                rotate_lane[b] <= op_lane[b];
            end
        end
    end

    // Addresses load only with their bank's op_valid: a bank reads its address only for a valid operation.
    wire [3:0] op_addr_load;
    wire [3:0] op_addr_clk;

    genvar ga;
    generate
        for (ga = 0; ga < 4; ga = ga + 1) begin : gen_op_addr
            assign op_addr_load[ga] = op_valid_next[ga] & running;

            ebc_clkgate_scan u_op_addr_gate (
                .clk(clk),
                .enable(op_addr_load[ga]),
                .clk_gated(op_addr_clk[ga])
            );

            always @(posedge op_addr_clk[ga] or negedge rst_n) begin
                if (!rst_n) begin
                    op_addr[ga] <= 8'd0;
                end else begin
                    op_addr[ga] <= op_addr_next[ga];
                end
            end
        end
    endgenerate

    // a tap operation in I+3: any bank's operation but a drain
    assign lane_result_load = |(op_valid & ~op_drain);

    assign acc_op_valid = op_valid;
    assign acc_op_drain = op_drain;
    assign acc_op_addr = {op_addr[3], op_addr[2], op_addr[1], op_addr[0]};

    // rotator: lane products to banks, addend for the add stage (I+5)
    reg [23:0] addend [0:3];
    wire [21:0] rotated [0:3];

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : gen_rotate
            assign rotated[gb] = lane_product[rotate_lane[gb]];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 4; b = b + 1)
                addend[b] <= 24'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1)
                addend[b] <= {{2{rotated[b][21]}}, rotated[b]};
        end
    end

    assign acc_op_addend = {addend[3], addend[2], addend[1], addend[0]};

    // head_to_write, measured at the first accumulator write of each taken edge (I+5)
    reg       htw_valid;
    reg [7:0] htw;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            htw_valid <= 1'b0;
            htw <= 8'd0;
        end else begin
            htw_valid <= stage4_first & running;
            htw <= cycle_stamp + 8'd1 - stage4_stamp;
        end
    end

    assign evt_htw_valid = htw_valid;
    assign evt_htw = htw;

    // drain
    ebc_drain u_drain (
        .clk(clk),
        .rst_n(rst_n),
        .running(running),
        .frame(frame),
        .sample_low(sample[1:0]),
        .drain(drain),
        .pend_valid(pend_valid),
        .pend_chan(pend_chan),
        .pend_slot(pend_slot),
        .pend_step(pend_step),
        .sum_valid(acc_sum_valid),
        .sum(acc_sum),
        .lvl_wr_en(lvl_wr_en),
        .lvl_wr_chan(lvl_wr_chan),
        .lvl_wr_data(lvl_wr_data),
        .lvl_rd_chan(lvl_rd_chan),
        .lvl_rd_data(lvl_rd_data),
        .frame_bus_valid(frame_bus_valid),
        .frame_bus_group(frame_bus_group),
        .frame_bus_samples(frame_bus_samples),
        .frame_load(frame_load)
    );

endmodule
