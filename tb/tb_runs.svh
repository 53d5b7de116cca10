// Runs of the bench, selected by +test=NAME

// Reset pulse of 100 ns with all clocks running, then wait for the core
task automatic bench_reset();
    logic [31:0] status;
    bit error;
    int cycles;
    int polls;
    #1.7;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    polls = 0;
    do begin
        apb_access(1'b0, A_STATUS, 32'h0, status, error, cycles);
        polls++;
    end while ((error || status[0]) && polls < 100);
    if (error || status[0]) begin
        fail("the core did not leave reset and its accumulator clear");
        finish_run();
    end
endtask

task automatic load_kernel_apb();
    load_kernel_vectors();
    for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < 256; word++) begin
            apb_write(A_KERNEL + 13'(1024 * bank + 4 * word), kernel_mem[256 * bank + word]);
        end
    end
endtask

task automatic print_lanes();
    logic [31:0] info;
    apb_read(A_INFO, info);
    $display("FIGURE lanes %0d", info[3:0]);
endtask

// Run-specific actions called from the vectors
task automatic run_hook(input int id);
    fail($sformatf("hook %0d has no action in run %s", id, test_name));
endtask

// 1. Workload: saturated phase for the edge interval, paced phase of
// section 8 for head_to_write, output frames and loopback crossings
task automatic run_workload();
    bench_reset();
    print_lanes();
    load_kernel_apb();
    start_segment("workload_0");
    play_segment();
    finish_segment();
    if (edge_interval == 0.0) begin
        fail("the saturated phase did not measure the edge interval");
    end
    report_htw();
endtask

task automatic run_close();
    fail("run close not written");
endtask

task automatic run_window();
    fail("run window not written");
endtask

task automatic run_fullqueue();
    fail("run fullqueue not written");
endtask

task automatic run_crossing();
    fail("run crossing not written");
endtask

task automatic run_apb();
    fail("run apb not written");
endtask

task automatic run_corestop();
    fail("run corestop not written");
endtask

task automatic run_reset();
    fail("run reset not written");
endtask

task automatic run_saturation();
    fail("run saturation not written");
endtask
