// Unit bench for ebc_accbank against a sequential reference memory
`timescale 1ns / 1ps

module accbank_tb;

    localparam int CYCLES = 6000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear_start = 1'b0;
    logic        op_valid = 1'b0;
    logic [7:0]  op_addr = 8'd0;
    logic        op_drain = 1'b0;
    logic [23:0] op_addend = 24'd0;
    wire         clear_busy;
    wire  [23:0] sum_out;
    wire         sum_valid;

    ebc_accbank u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .tst_scan_en(1'b0),
        .clear_start(clear_start),
        .clear_busy(clear_busy),
        .op_valid(op_valid),
        .op_addr(op_addr),
        .op_drain(op_drain),
        .op_addend(op_addend),
        .sum_out(sum_out),
        .sum_valid(sum_valid)
    );

    always #3.5 clk = ~clk;

    // operation plan, indexed by the cycle R in which the op is presented
    logic        plan_valid [0:CYCLES-1];
    logic [7:0]  plan_addr [0:CYCLES-1];
    logic        plan_drain [0:CYCLES-1];
    logic [23:0] plan_addend [0:CYCLES-1];
    logic [23:0] plan_expect [0:CYCLES-1];
    logic [23:0] model [0:255];
    int          plan_end;

    int checks = 0;
    int errors = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors <= 20)
                $display("accbank_tb: FAIL at %0t: %s", $time, what);
        end
    endtask

    // one planned op; the reference applies ops in issue order
    task automatic plan_op(input int cycle, input logic [7:0] addr, input logic drain, input logic [23:0] addend);
        plan_valid[cycle] = 1'b1;
        plan_addr[cycle] = addr;
        plan_drain[cycle] = drain;
        plan_addend[cycle] = addend;
        plan_expect[cycle] = model[addr];
        if (drain)
            model[addr] = 24'd0;
        else
            model[addr] = model[addr] + addend;
        if (cycle + 4 > plan_end)
            plan_end = cycle + 4;
    endtask

    task automatic plan_clear();
        for (int c = 0; c < CYCLES; c++) begin
            plan_valid[c] = 1'b0;
            plan_addr[c] = 8'd0;
            plan_drain[c] = 1'b0;
            plan_addend[c] = 24'd0;
            plan_expect[c] = 24'd0;
        end
        plan_end = 0;
    endtask

    // run the plan: drive at the falling edge, check sums three cycles after each drain
    task automatic run_plan(input string name);
        for (int t = 0; t <= plan_end; t++) begin
            @(negedge clk);
            op_valid = plan_valid[t];
            op_addr = plan_addr[t];
            op_drain = plan_drain[t];
            op_addend = (t >= 2) ? plan_addend[t - 2] : 24'd0;
            if (t >= 3) begin
                check(sum_valid == (plan_valid[t - 3] & plan_drain[t - 3]),
                      $sformatf("%s: sum_valid at op cycle %0d", name, t - 3));
                if (plan_valid[t - 3] && plan_drain[t - 3])
                    check(sum_out == plan_expect[t - 3],
                          $sformatf("%s: drain of word %0d at op cycle %0d: got %06h, expected %06h",
                                    name, plan_addr[t - 3], t - 3, sum_out, plan_expect[t - 3]));
            end
        end
        @(negedge clk);
        op_valid = 1'b0;
        op_drain = 1'b0;
        op_addend = 24'd0;
    endtask

    // every word must read back as in the model, through drains
    task automatic drain_all(input string name);
        plan_clear();
        for (int a = 0; a < 256; a++)
            plan_op(a, a[7:0], 1'b1, 24'd0);
        run_plan(name);
    endtask

    task automatic check_high_bytes(input string name);
        for (int a = 0; a < 256; a++)
            check(u_dut.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a][31:24] == 8'd0,
                  $sformatf("%s: bits [31:24] of word %0d not 0", name, a));
    endtask

    task automatic wait_clear(input string name);
        int busy_cycles;
        busy_cycles = 0;
        while (clear_busy) begin
            busy_cycles++;
            @(negedge clk);
        end
        check(busy_cycles == 256, $sformatf("%s: clear_busy high for %0d cycles, expected 256", name, busy_cycles));
    endtask

    initial begin
        int t;
        logic [7:0] base_addr;

        // garbage in the array before reset, so the clear is seen
        for (int a = 0; a < 256; a++) begin
            u_dut.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 32'hffffffff - a;
            model[a] = 24'd0;
        end

        // reset clear
        repeat (3) @(negedge clk);
        check(clear_busy == 1'b1, "clear_busy high in reset");
        rst_n = 1'b1;
        wait_clear("reset clear");
        drain_all("after reset clear");
        check_high_bytes("after reset clear");

        // bypass distances 1, 2, 3 on one word, then a chain at distance 1 and 2 together
        plan_clear();
        plan_op(0, 8'h21, 1'b0, 24'h000100);
        plan_op(1, 8'h21, 1'b0, 24'h000020);
        plan_op(3, 8'h21, 1'b0, 24'h000003);
        plan_op(6, 8'h21, 1'b0, 24'h400000);
        plan_op(10, 8'h21, 1'b1, 24'd0);
        plan_op(20, 8'h22, 1'b0, 24'h000001);
        plan_op(21, 8'h22, 1'b0, 24'h000002);
        plan_op(22, 8'h22, 1'b0, 24'h000004);
        plan_op(23, 8'h22, 1'b0, 24'h000008);
        plan_op(24, 8'h22, 1'b0, 24'h000010);
        plan_op(30, 8'h22, 1'b1, 24'd0);
        run_plan("bypass distances");

        // drain after a tap at distance 1 and 2; a tap after the drain starts from 0
        plan_clear();
        plan_op(0, 8'h40, 1'b0, 24'hfff000);
        plan_op(1, 8'h40, 1'b1, 24'd0);
        plan_op(2, 8'h40, 1'b0, 24'h000005);
        plan_op(6, 8'h40, 1'b1, 24'd0);
        plan_op(10, 8'h41, 1'b0, 24'h123456);
        plan_op(12, 8'h41, 1'b1, 24'd0);
        plan_op(14, 8'h41, 1'b0, 24'h000011);
        plan_op(18, 8'h41, 1'b1, 24'd0);
        plan_op(20, 8'h42, 1'b0, 24'h7fffff);
        plan_op(21, 8'h42, 1'b0, 24'h000001);
        plan_op(23, 8'h42, 1'b1, 24'd0);
        run_plan("drain after tap");

        // two words interleaved: a match on the other word must not forward
        plan_clear();
        plan_op(0, 8'h50, 1'b0, 24'h000100);
        plan_op(1, 8'h51, 1'b0, 24'h000200);
        plan_op(2, 8'h50, 1'b0, 24'h000400);
        plan_op(3, 8'h51, 1'b0, 24'h000800);
        plan_op(4, 8'h50, 1'b1, 24'd0);
        plan_op(5, 8'h51, 1'b1, 24'd0);
        run_plan("interleaved words");

        // random ops on a few words, so that every bypass distance occurs
        plan_clear();
        base_addr = 8'h80;
        for (t = 0; t < CYCLES - 8; t++) begin
            if ($urandom_range(9) < 8)
                plan_op(t, base_addr + 8'($urandom_range(4)), ($urandom_range(4) == 0), 24'($urandom));
        end
        run_plan("random ops");
        drain_all("after random ops");
        check_high_bytes("after random ops");

        // clear_start in use: words written, then cleared
        plan_clear();
        for (int a = 0; a < 256; a++)
            plan_op(a, a[7:0], 1'b0, 24'($urandom) | 24'h1);
        run_plan("fill before clear");
        @(negedge clk);
        clear_start = 1'b1;
        @(negedge clk);
        clear_start = 1'b0;
        check(clear_busy == 1'b1, "clear_busy after clear_start");
        for (int a = 0; a < 256; a++)
            model[a] = 24'd0;
        wait_clear("clear_start");
        drain_all("after clear_start");
        check_high_bytes("after clear_start");

        // reset after a finished clear: the clear runs again from its start, whatever the
        // state before the reset
        plan_clear();
        for (int a = 0; a < 256; a++)
            plan_op(a, a[7:0], 1'b0, 24'($urandom) | 24'h1);
        run_plan("fill before reset");
        repeat (5) @(negedge clk);
        check(clear_busy == 1'b0, "clear_busy low before the second reset");
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        check(clear_busy == 1'b1, "clear_busy high in the second reset");
        for (int a = 0; a < 256; a++)
            model[a] = 24'd0;
        rst_n = 1'b1;
        wait_clear("second reset clear");
        drain_all("after second reset clear");
        check_high_bytes("after second reset clear");

        $display("accbank_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("accbank_tb: PASS");
        else
            $display("accbank_tb: FAIL");
        $finish;
    end

endmodule
