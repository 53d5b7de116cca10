// APB master tasks; one access at a time across all processes

localparam int APB_LIMIT = 400;

bit apb_busy = 1'b0;

task automatic apb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output int cycles);
    while (apb_busy) begin
        @(posedge clk_apb);
    end
    apb_busy = 1'b1;

    // Setup phase; the bench drives DRIVE_DELAY after the clock edge
    @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;

    // Access phase, counted from its first cycle; outputs sampled mid-cycle
    @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
        @(negedge clk_apb);
        cycles++;
        if (apb_pready !== 1'b0 || cycles >= APB_LIMIT) begin
            break;
        end
    end

    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
        fail($sformatf("APB %s 0x%03h: apb_pready is %b after %0d cycles",
                       write ? "write" : "read", addr, apb_pready, cycles));
        error = 1'b1;
    end else if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
        fail($sformatf("APB %s 0x%03h: apb_pslverr is %b", write ? "write" : "read", addr, apb_pslverr));
        error = 1'b1;
    end else if (!write && !error && $isunknown(rdata)) begin
        fail($sformatf("APB read 0x%03h: apb_prdata is %h", addr, rdata));
    end

    @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
endtask

task automatic apb_write(input logic [12:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int cycles;
    apb_access(1'b1, addr, data, unused, error, cycles);
    if (error) begin
        fail($sformatf("APB write 0x%03h = 0x%08h answered with apb_pslverr", addr, data));
    end
endtask

task automatic apb_read(input logic [12:0] addr, output logic [31:0] data);
    bit error;
    int cycles;
    apb_access(1'b0, addr, 32'h0, data, error, cycles);
    if (error) begin
        fail($sformatf("APB read 0x%03h answered with apb_pslverr", addr));
    end
endtask

task automatic apb_expect(input logic [12:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected) begin
        fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
endtask

// An access that must fail with apb_pslverr; a failed read returns 0
task automatic apb_expect_error(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                                input string what, output int cycles);
    logic [31:0] data;
    bit error;
    apb_access(write, addr, wdata, data, error, cycles);
    if (!error) begin
        fail($sformatf("%s: %s 0x%03h answered without apb_pslverr", what, write ? "write" : "read", addr));
    end else if (!write && data !== 32'h0) begin
        fail($sformatf("%s: failed read 0x%03h returned 0x%08h, not 0", what, addr, data));
    end
endtask
