// Scheduler: frame counter, window classification of the queue head, slot queue and issue.
// The head is classified for the issue cycle P+1 of a pop in cycle P, against the last
// drained sample of its channel's drain group in that cycle, which is kept one cycle
// ahead in registers; its arrival stamp, the drain count that u_qin recorded when the
// event arrived on the core side, tells a distance of -32 or less from one 64 higher.
// Taken edges enter a four-slot queue in pop order and issue one tap group a cycle: the
// drain first, then the first group of the edge popped in the previous cycle, then the
// next group of the oldest edge.
module ebc_sched #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        acc_clear_busy,
    output wire        running,
    output wire        clear_busy,
    output wire        clear_start,
    output wire [4:0]  frame,
    output wire [5:0]  sample,
    output wire        drain,
    input  wire        head_valid,
    input  wire [31:0] head_data,
    input  wire [7:0]  head_arrival,
    output wire        head_pop,
    output wire [7:0]  arrival_stamp,
    output wire        pend_valid,
    output wire [3:0]  pend_chan,
    output wire        pend_slot,
    output wire [11:0] pend_step,
    output wire        evt_edge,
    output wire        evt_late,
    output wire        issue_valid,
    output wire [3:0]  issue_group,
    output wire [3:0]  issue_chan,
    output wire [11:0] issue_step,
    output wire [5:0]  issue_n0,
    output wire [4:0]  issue_phase,
    output wire [4:0]  issue_weight,
    output wire [7:0]  issue_stamp,
    output wire [7:0]  cycle_stamp
);

    localparam integer GROUPS = (32 + LANES - 1) / LANES;
    localparam [3:0] LAST_GROUP = GROUPS[3:0] - 4'd1;

    // run control
    reg enable_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable_q <= 1'b0;
        else
            enable_q <= enable;
    end

    // The clear of the banks starts on the rising edge of enable; running stays low
    // in that cycle, before the banks raise clear_busy.
    assign clear_start = enable & ~enable_q;
    assign clear_busy = acc_clear_busy | clear_start;
    assign running = enable & enable_q & ~acc_clear_busy;

    // frame counter
    reg [4:0] frame_pos;
    reg [5:0] sample_num;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pos <= 5'd0;
            sample_num <= 6'd0;
        end else if (clear_busy) begin
            frame_pos <= 5'd0;
            sample_num <= 6'd0;
        end else if (running) begin
            frame_pos <= frame_pos + 5'd1;
            if (frame_pos == 5'd31)
                sample_num <= sample_num + 6'd1;
        end
    end

    assign frame = frame_pos;
    assign sample = sample_num;
    assign drain = running & (frame_pos[2:0] == 3'd4);

    wire drain_next;
    assign drain_next = (frame_pos[2:0] == 3'd3);

    // Drain count of the next cycle, modulo 256: four times the sample plus the drain
    // groups whose drain cycle lies before the next cycle, f >= 8q + 4 now. Drain group q
    // then has drained sample (count - q - 1) div 4 (modulo 64) in the next cycle, as
    // drained_next holds it. u_qin stamps each arriving event with it.
    assign arrival_stamp = {sample_num, frame_pos[4:3]} + {7'd0, frame_pos[2]};

    // Last drained sample per drain group, as it will be in the next cycle: group q
    // takes the current sample at the end of the cycle before its drain cycle.
    // One gate a drain group.
    /* verilator lint_off MULTIDRIVEN */
    reg [5:0] drained_next [0:3];
    /* verilator lint_on MULTIDRIVEN */
    wire [3:0] drained_next_load;
    wire [3:0] drained_next_clk;

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : gen_drained_next
            localparam [1:0] DRAIN_GROUP = d;

            assign drained_next_load[d] = clear_busy | (running & drain_next & (frame_pos[4:3] == DRAIN_GROUP));

            ebc_clkgate_scan u_drained_next_gate (
                .clk(clk),
                .enable(drained_next_load[d]),
                .clk_gated(drained_next_clk[d])
            );

            always @(posedge drained_next_clk[d] or negedge rst_n) begin
                if (!rst_n) begin
                    drained_next[d] <= 6'd63;
                end else if (clear_busy) begin
                    drained_next[d] <= 6'd63;
                end else begin
                    drained_next[d] <= sample_num;
                end
            end
        end
    endgenerate

    // head decode
    wire [3:0]  head_chan;
    wire [11:0] head_step;
    wire [5:0]  head_index;
    wire [9:0]  head_frac;
    wire [5:0]  head_n0;
    wire [9:0]  head_phi;
    wire [5:0]  head_drained;
    wire [5:0]  head_distance;

    assign head_chan = head_data[31:28];
    assign head_step = head_data[27:16];
    assign head_index = head_data[15:10];
    assign head_frac = head_data[9:0];
    assign head_n0 = head_index + {5'd0, |head_frac};
    assign head_phi = 10'd0 - head_frac;
    assign head_drained = drained_next[head_chan[3:2]];
    assign head_distance = head_n0 - head_drained;

    // Arrival distance and age. (n0 - d) mod 64 gives the distance n0 - d while it lies
    // from -31 to 33. The arrival distance (n0 - d) mod 64 at the event's arrival lies from
    // -30 to 33 for the traffic of the specification, section 6.6, and the age counts the
    // head's drain group's drains since then, below 64 samples. Once the age reaches the
    // arrival distance plus 32, the distance is -32 or less: the event is late, whatever
    // (n0 - d) mod 64 reads. Arrival distances 32 and 33 never get there.
    wire [5:0]  arrival_drained;
    wire [5:0]  arrival_distance;
    wire [5:0]  head_age;
    wire [5:0]  age_limit;
    wire        age_limit_valid;
    wire        aged_late;

    // (count - q - 1) div 4: the count's sample, less 1 while group q had not drained
    assign arrival_drained = head_arrival[7:2] - {5'd0, (head_arrival[1:0] <= head_chan[3:2])};
    assign arrival_distance = head_n0 - arrival_drained;
    assign head_age = head_drained - arrival_drained;
    assign age_limit = arrival_distance + 6'd32;
    assign age_limit_valid = (arrival_distance[5:1] != 5'b10000);
    assign aged_late = age_limit_valid & (head_age >= age_limit);

    // window classes, W = 2
    wire head_taken;
    wire head_late;

    assign head_taken = ~aged_late & ((head_distance == 6'd1) | (head_distance == 6'd2));
    assign head_late = aged_late | (head_distance == 6'd0) | (head_distance[5] & (head_distance[4:0] != 5'd0));

    // slot queue
    reg [2:0]  slot_count;
    reg [1:0]  slot_first;
    reg [1:0]  slot_next;
    reg        new_pending;
    // One always block a slot, each on its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    reg [3:0]  slot_chan [0:3];
    reg [11:0] slot_step [0:3];
    reg [5:0]  slot_n0 [0:3];
    reg [4:0]  slot_phase [0:3];
    reg [4:0]  slot_weight [0:3];
    reg [7:0]  slot_stamp [0:3];
    reg [3:0]  slot_group [0:3];
    /* verilator lint_on MULTIDRIVEN */

    // pop
    wire pop_taken;
    wire pop_late;
    wire pop;

    assign pop_taken = running & head_valid & head_taken & ~drain_next & ~slot_count[2];
    assign pop_late = running & head_valid & head_late & ~drain_next;
    assign pop = pop_taken | pop_late;
    // While the block is not running (ENABLE 0, or the clear after it rises) every
    // entry is read and discarded, so none is left for the next run.
    assign head_pop = pop | (~running & head_valid);

    // head_to_write start stamp
    reg [7:0] stamp_count;
    reg       head_seen;
    reg [7:0] head_stamp;
    wire [7:0] head_first_stamp;

    assign head_first_stamp = head_seen ? head_stamp : stamp_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp_count <= 8'd0;
            head_seen <= 1'b0;
            head_stamp <= 8'd0;
        end else begin
            stamp_count <= stamp_count + 8'd1;
            if (~running | pop) begin
                head_seen <= 1'b0;
            end else if (head_valid & head_taken & ~head_seen) begin
                head_seen <= 1'b1;
                head_stamp <= stamp_count;
            end
        end
    end

    assign cycle_stamp = stamp_count;

    // issue select
    wire [1:0] new_slot;
    wire [1:0] issue_slot;
    wire       issue_last;

    assign new_slot = slot_next - 2'd1;
    assign issue_slot = new_pending ? new_slot : slot_first;
    assign issue_valid = running & ~drain & (new_pending | (slot_count != 3'd0));
    assign issue_group = slot_group[issue_slot];
    assign issue_chan = slot_chan[issue_slot];
    assign issue_step = slot_step[issue_slot];
    assign issue_n0 = slot_n0[issue_slot];
    assign issue_phase = slot_phase[issue_slot];
    assign issue_weight = slot_weight[issue_slot];
    assign issue_stamp = slot_stamp[issue_slot];
    assign issue_last = (issue_group == LAST_GROUP);

    // Only the oldest edge issues beyond its first group, so only the oldest slot frees.
    wire retire;
    assign retire = issue_valid & issue_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 3'd0;
            slot_first <= 2'd0;
            slot_next <= 2'd0;
            new_pending <= 1'b0;
        end else if (~running) begin
            slot_count <= 3'd0;
            slot_first <= 2'd0;
            slot_next <= 2'd0;
            new_pending <= 1'b0;
        end else begin
            new_pending <= pop_taken;
            if (pop_taken)
                slot_next <= slot_next + 2'd1;
            if (retire)
                slot_first <= slot_first + 2'd1;
            if (pop_taken & ~retire)
                slot_count <= slot_count + 3'd1;
            else if (retire & ~pop_taken)
                slot_count <= slot_count - 3'd1;
        end
    end

    // Slot contents on gated clocks, one gate a slot for the edge fields and one for its
    // group count. A slot loads its edge on a taken pop into it; its group count loads on
    // that pop (to 0, ahead of an issue) or on an issue from it.
    wire [3:0] slot_load;
    wire [3:0] slot_group_load;
    wire [3:0] slot_clk;
    wire [3:0] slot_group_clk;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_slot
            localparam [1:0] SLOT = i;

            assign slot_load[i] = pop_taken & (slot_next == SLOT);
            assign slot_group_load[i] = slot_load[i] | (issue_valid & (issue_slot == SLOT));

            ebc_clkgate_scan u_slot_gate (
                .clk(clk),
                .enable(slot_load[i]),
                .clk_gated(slot_clk[i])
            );

            ebc_clkgate_scan u_slot_group_gate (
                .clk(clk),
                .enable(slot_group_load[i]),
                .clk_gated(slot_group_clk[i])
            );

            always @(posedge slot_clk[i] or negedge rst_n) begin
                if (!rst_n) begin
                    slot_chan[i] <= 4'd0;
                    slot_step[i] <= 12'd0;
                    slot_n0[i] <= 6'd0;
                    slot_phase[i] <= 5'd0;
                    slot_weight[i] <= 5'd0;
                    slot_stamp[i] <= 8'd0;
                end else begin
                    slot_chan[i] <= head_chan;
                    slot_step[i] <= head_step;
                    slot_n0[i] <= head_n0;
                    slot_phase[i] <= head_phi[9:5];
                    slot_weight[i] <= head_phi[4:0];
                    slot_stamp[i] <= head_first_stamp;
                end
            end

            always @(posedge slot_group_clk[i] or negedge rst_n) begin
                if (!rst_n) begin
                    slot_group[i] <= 4'd0;
                end else if (slot_load[i]) begin
                    slot_group[i] <= 4'd0;
                end else begin
                    slot_group[i] <= issue_group + 4'd1;
                end
            end
        end
    endgenerate

    // level steps and events, one cycle after the pop
    reg        pend_valid_q;
    reg [3:0]  pend_chan_q;
    reg        pend_slot_q;
    reg [11:0] pend_step_q;
    reg        evt_edge_q;
    reg        evt_late_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid_q <= 1'b0;
            pend_chan_q <= 4'd0;
            pend_slot_q <= 1'b0;
            evt_edge_q <= 1'b0;
            evt_late_q <= 1'b0;
        end else begin
            pend_valid_q <= pop;
            pend_chan_q <= head_chan;
            pend_slot_q <= pop_taken ? head_n0[0] : ~head_drained[0];
            evt_edge_q <= pop;
            evt_late_q <= pop_late;
        end
    end

    // The step loads only on a pop: the drain reads it only for an add with pend_valid.
    wire pend_step_load;
    wire pend_step_clk;

    assign pend_step_load = pop;

    ebc_clkgate_scan u_pend_step_gate (
        .clk(clk),
        .enable(pend_step_load),
        .clk_gated(pend_step_clk)
    );

    always @(posedge pend_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_step_q <= 12'd0;
        end else begin
            pend_step_q <= head_step;
        end
    end

    assign pend_valid = pend_valid_q;
    assign pend_chan = pend_chan_q;
    assign pend_slot = pend_slot_q;
    assign pend_step = pend_step_q;
    assign evt_edge = evt_edge_q;
    assign evt_late = evt_late_q;

endmodule
