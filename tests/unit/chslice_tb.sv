// Unit bench of ebc_chslice, channels 5 and 6: state, pending crossing and divider operands
// against a reference of the specification, section 7.1 and 7.2, checked in every cycle.
// The bench drives take itself, so a crossing can stay pending across later frames; in the
// block the detector takes every crossing before the next frame (the specification, section 7.3).
`timescale 1ns/1ps

module chslice_tb;

    localparam integer RANDOM_FRAMES = 400;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          xdet_enable = 1'b0;
    reg          smp_valid = 1'b0;
    reg  [15:0]  smp_data = 16'd0;
    reg          thresh_wr_en = 1'b0;
    reg  [3:0]   thresh_chan = 4'd0;
    reg  [31:0]  thresh_wr_data = 32'd0;
    reg  [1:0]   take = 2'b00;
    reg  [5:0]   in_index = 6'd0;
    reg          frame_valid = 1'b0;

    wire [63:0]  thresh;
    wire [31:0]  smp_o_data;
    wire [1:0]   pending;
    wire [31:0]  num;
    wire [31:0]  den;
    wire [11:0]  index0;
    wire [1:0]   falling;

    always #3.5 clk = ~clk;

    // input frame index, as ebc_xdet counts it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            in_index <= 6'd0;
        end else begin
            frame_valid <= smp_valid;
            if (!xdet_enable) begin
                in_index <= 6'd0;
            end else if (frame_valid) begin
                in_index <= in_index + 6'd1;
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : gen_slice
            ebc_chslice #(
                .CHANNEL(5 + g)
            ) u_slice (
                .clk(clk),
                .rst_n(rst_n),
                .xdet_enable(xdet_enable),
                .smp_valid(smp_valid),
                .smp_data(smp_data),
                .in_index(in_index),
                .thresh_wr_en(thresh_wr_en),
                .thresh_chan(thresh_chan),
                .thresh_wr_data(thresh_wr_data),
                .thresh(thresh[32*g +: 32]),
                .frame_bus_valid(1'b0),
                .frame_bus_group(2'd0),
                .frame_bus_sample(16'd0),
                .frame_load(1'b0),
                .smp_o_data(smp_o_data[16*g +: 16]),
                .take(take[g]),
                .pending(pending[g]),
                .num(num[16*g +: 16]),
                .den(den[16*g +: 16]),
                .index0(index0[6*g +: 6]),
                .falling(falling[g])
            );
        end
    endgenerate

    // reference, updated at each clk edge from the inputs of that cycle:
    // a frame is compared in the cycle after smp_valid with the thresholds of that cycle
    integer errors = 0;
    integer step_errors = 0;
    integer cycle = 0;
    string  step = "reset";

    // the first three errors of a step are printed, all are counted
    function automatic bit report;
        errors = errors + 1;
        step_errors = step_errors + 1;
        report = (step_errors <= 3);
    endfunction

    task automatic begin_step(input string name);
        step = name;
        step_errors = 0;
    endtask

    integer r_x1 = 0;
    bit     r_frame_valid = 1'b0;
    integer r_high [0:1];
    integer r_low [0:1];
    integer r_x0 [0:1];
    integer r_x0_index [0:1];
    bit     r_above [0:1];
    bit     r_first [0:1];
    bit     r_pending [0:1];
    integer r_num [0:1];
    integer r_den [0:1];
    integer r_index0 [0:1];
    bit     r_falling [0:1];
    integer crossings = 0;
    integer held_across_frame = 0;
    integer replaced = 0;

    function automatic integer sx16(input [15:0] v);
        sx16 = int'($signed(v));
    endfunction

    always @(posedge clk) begin
        bit rise;
        bit fall;
        bit frame;
        cycle <= cycle + 1;
        if (rst_n) begin
            frame = r_frame_valid & xdet_enable;
            for (int s = 0; s < 2; s++) begin
                rise = !r_first[s] && !r_above[s] && r_x1 >= r_high[s] && r_x0[s] < r_high[s];
                fall = !r_first[s] && r_above[s] && r_x1 <= r_low[s] && r_x0[s] > r_low[s];
                if (!xdet_enable) begin
                    r_first[s] = 1'b1;
                    r_pending[s] = 1'b0;
                end else if (frame) begin
                    if (r_pending[s] && !take[s]) begin
                        if (rise || fall) replaced = replaced + 1;
                        else held_across_frame = held_across_frame + 1;
                    end
                    if (rise || fall) begin
                        r_pending[s] = 1'b1;
                        r_num[s] = rise ? r_high[s] - r_x0[s] : r_x0[s] - r_low[s];
                        r_den[s] = rise ? r_x1 - r_x0[s] : r_x0[s] - r_x1;
                        r_index0[s] = r_x0_index[s];
                        r_falling[s] = fall;
                        crossings = crossings + 1;
                    end else if (take[s]) begin
                        r_pending[s] = 1'b0;
                    end
                    if (r_first[s]) r_above[s] = (r_x1 >= r_high[s]);
                    else if (!r_above[s] && r_x1 >= r_high[s]) r_above[s] = 1'b1;
                    else if (r_above[s] && r_x1 <= r_low[s]) r_above[s] = 1'b0;
                    r_first[s] = 1'b0;
                    r_x0[s] = r_x1;
                    r_x0_index[s] = int'(in_index);
                end else if (take[s]) begin
                    r_pending[s] = 1'b0;
                end
                if (thresh_wr_en && thresh_chan == 4'(5 + s)) begin
                    r_high[s] = sx16(thresh_wr_data[15:0]);
                    r_low[s] = sx16(thresh_wr_data[31:16]);
                end
            end
            if (smp_valid) r_x1 = sx16(smp_data);
            r_frame_valid = smp_valid;
        end
    end

    // outputs against the reference after each edge; operands only while pending
    always @(negedge clk) begin
        if (rst_n) begin
            for (int s = 0; s < 2; s++) begin
                if (pending[s] !== r_pending[s]) begin
                    if (report()) $display("ERROR %s, cycle %0d: channel %0d pending %0d, expected %0d",
                                           step, cycle, 5 + s, pending[s], r_pending[s]);
                end else if (r_pending[s] && (num[16*s +: 16] !== 16'(r_num[s]) || den[16*s +: 16] !== 16'(r_den[s])
                             || index0[6*s +: 6] !== 6'(r_index0[s]) || falling[s] !== r_falling[s])) begin
                    if (report()) $display("ERROR %s, cycle %0d: channel %0d operands num %0d den %0d index0 %0d falling %0d, expected %0d %0d %0d %0d",
                                           step, cycle, 5 + s, num[16*s +: 16], den[16*s +: 16], index0[6*s +: 6], falling[s],
                                           r_num[s], r_den[s], r_index0[s], r_falling[s]);
                end
            end
        end
    end

    task automatic idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // one input frame: smp_valid for one cycle
    task automatic frame(input integer x1);
        begin
            @(negedge clk);
            smp_data = x1[15:0];
            smp_valid = 1'b1;
            @(negedge clk);
            smp_valid = 1'b0;
            smp_data = 16'($urandom);
        end
    endtask

    // THRESH[c] for both channels, one write a cycle
    task automatic set_thresh(input integer high, input integer low);
        begin
            for (int s = 0; s < 2; s++) begin
                @(negedge clk);
                thresh_wr_en = 1'b1;
                thresh_chan = 4'(5 + s);
                thresh_wr_data = {low[15:0], high[15:0]};
            end
            @(negedge clk);
            thresh_wr_en = 1'b0;
            thresh_chan = 4'($urandom);
            thresh_wr_data = $urandom;
        end
    endtask

    task automatic take_both;
        begin
            @(negedge clk);
            take = 2'b11;
            @(negedge clk);
            take = 2'b00;
        end
    endtask

    task automatic expect_pending(input bit want);
        begin
            @(negedge clk);
            #1;
            if (pending !== {want, want}) begin
                if (report()) $display("ERROR %s: pending %b, expected %b", step, pending, {want, want});
            end
        end
    endtask

    integer f;
    integer gap;
    integer high;
    integer low;

    // reset of the slices and the reference; thresholds high 100, low -100; XDET_ENABLE 0
    task automatic restart(input string name);
        begin
            @(negedge clk);
            rst_n = 1'b0;
            xdet_enable = 1'b0;
            take = 2'b00;
            r_x1 = 0;
            r_frame_valid = 1'b0;
            for (int s = 0; s < 2; s++) begin
                r_high[s] = 0;
                r_low[s] = 0;
                r_x0[s] = 0;
                r_x0_index[s] = 0;
                r_above[s] = 1'b0;
                r_first[s] = 1'b1;
                r_pending[s] = 1'b0;
                r_num[s] = 0;
                r_den[s] = 0;
                r_index0[s] = 0;
                r_falling[s] = 1'b0;
            end
            @(negedge clk);
            rst_n = 1'b1;
            begin_step(name);
            set_thresh(100, -100);
        end
    endtask

    initial begin
        // first frame after reset sets the state only: the input register and x0 hold 0,
        // below high; the first frame lies above high
        restart("first frame after reset");
        xdet_enable = 1'b1;
        idle(8);
        frame(200);
        expect_pending(1'b0);
        idle(16);
        frame(50);
        idle(16);
        frame(-150);
        expect_pending(1'b1);
        take_both();
        idle(16);

        // first frame after XDET_ENABLE rises again: the last sample (300, taken with
        // XDET_ENABLE 0) lies above high, x0 (40) above low, the first frame below low
        restart("first frame after XDET_ENABLE rises");
        xdet_enable = 1'b1;
        frame(40);
        idle(16);
        xdet_enable = 1'b0;
        idle(4);
        frame(300);
        idle(20);
        xdet_enable = 1'b1;
        idle(8);
        frame(-200);
        expect_pending(1'b0);
        idle(16);

        // thresholds moved between frames do not move the state: below with x0 = 50, high
        // lowered to 40 and raised to 100 again before the next frame, which then rises
        restart("thresholds moved between frames");
        xdet_enable = 1'b1;
        frame(50);
        idle(16);
        set_thresh(40, -100);
        idle(10);
        set_thresh(100, -100);
        idle(6);
        frame(150);
        expect_pending(1'b1);
        take_both();
        idle(16);

        // a crossing not yet taken keeps its operands over frames without a crossing
        restart("crossing held over frames without a crossing");
        xdet_enable = 1'b1;
        frame(50);
        idle(16);
        frame(150);
        expect_pending(1'b1);
        take_both();
        idle(16);
        frame(-50);
        idle(16);
        frame(-150);
        expect_pending(1'b1);
        idle(16);
        frame(-90);
        expect_pending(1'b1);
        idle(16);
        frame(0);
        expect_pending(1'b1);
        idle(5);
        take_both();
        expect_pending(1'b0);
        idle(16);

        // a newer crossing replaces one not yet taken (interface specification, section 7)
        restart("newer crossing replaces a pending one");
        xdet_enable = 1'b1;
        frame(50);
        idle(16);
        frame(120);
        idle(16);
        frame(-120);
        expect_pending(1'b1);
        take_both();
        idle(16);

        // a newer crossing in the cycle in which the older one is taken is kept
        restart("newer crossing in the take cycle");
        xdet_enable = 1'b1;
        frame(50);
        idle(16);
        frame(130);
        idle(16);
        @(negedge clk);
        smp_data = 16'(-130);
        smp_valid = 1'b1;
        @(negedge clk);
        smp_valid = 1'b0;
        take = 2'b11;
        @(negedge clk);
        take = 2'b00;
        #1;
        if (pending !== 2'b11) begin
            if (report()) $display("ERROR %s: pending %b, expected 11", step, pending);
        end
        take_both();
        idle(16);

        // XDET_ENABLE low drops a pending crossing
        restart("XDET_ENABLE low with a crossing pending");
        xdet_enable = 1'b1;
        frame(50);
        idle(16);
        frame(140);
        expect_pending(1'b1);
        idle(3);
        xdet_enable = 1'b0;
        expect_pending(1'b0);
        idle(4);

        // random frames 16 to 24 cycles apart; take after 0 to 40 cycles, so that some
        // crossings stay pending over the next frame; thresholds moved between frames
        restart("random frames");
        xdet_enable = 1'b1;
        for (f = 0; f < RANDOM_FRAMES; f = f + 1) begin
            if (f % 10 == 9) begin
                high = int'($urandom % 2000) - 1000;
                low = high - int'($urandom % 500);
                set_thresh(high, low);
            end
            if (f % 97 == 50) begin
                xdet_enable = 1'b0;
                idle(3 + $urandom % 10);
                xdet_enable = 1'b1;
            end
            frame(int'($urandom % 4000) - 2000);
            gap = 16 + $urandom % 9;
            fork
                idle(gap);
                begin
                    idle($urandom % 41);
                    @(negedge clk);
                    take = 2'($urandom) | pending;
                    @(negedge clk);
                    take = 2'b00;
                end
            join_any
            disable fork;
            take = 2'b00;
        end
        idle(40);

        $display("chslice_tb: %0d crossings, %0d held over a frame without a crossing, %0d replaced",
                 crossings, held_across_frame, replaced);
        if (held_across_frame == 0 || replaced == 0) begin
            $display("ERROR coverage: no crossing held over a frame or none replaced");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("chslice_tb: PASS");
        end else begin
            $display("chslice_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
