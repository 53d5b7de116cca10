// Asynchronous FIFO of 256 words on a two-port SRAM.
// Binary and Gray pointers of 9 bits; each Gray pointer crosses through a
// two-flop synchronizer. The read side reads ahead into a four-entry buffer
// whose first entry is the head register, so one word leaves per cycle
// although SRAM data is registered at the macro. The pointer that crosses to
// the write side counts the words that have entered the head register, so the
// write-side count includes the words read ahead but not the head, as the
// specification, section 6.6, counts them; room is reported while that count
// is below THRESHOLD.
// With STAMP_DEPTH above 0 the read side also keeps an arrival stamp of each word:
// the value of rd_stamp in the cycle in which the word's write pointer arrives
// through the synchronizer. The stamp travels with the word through the
// read-ahead buffer and stands in head_stamp while the word is in the head
// register. STAMP_DEPTH must be at least the number of words that can be
// written and not yet read from the SRAM, which the room rule bounds by THRESHOLD.
module ebc_queue #(
    parameter THRESHOLD = 256,
    parameter STAMP_WIDTH = 8,
    parameter STAMP_DEPTH = 0
) (
    input  wire        tst_scan_en,

    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_en,
    input  wire [31:0] wr_data,
    input  wire [1:0]  wr_reserved,   // words accepted upstream, not yet written
    output reg         wr_room,       // wr_count + wr_reserved < THRESHOLD

    input  wire        rd_clk,
    input  wire        rd_rst_n,
    output wire        head_valid,
    output wire [31:0] head_data,
    input  wire        head_pop,
    input  wire [STAMP_WIDTH-1:0] rd_stamp,
    output wire [STAMP_WIDTH-1:0] head_stamp
);

    localparam BUFFER_DEPTH = 4;

    // Gray to binary
    function [8:0] gray_to_binary;
        input [8:0] gray;
        integer i;
        begin
            gray_to_binary[8] = gray[8];
            for (i = 7; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    reg  [8:0]  wr_binary;
    reg  [8:0]  wr_gray;
    wire [8:0]  wr_binary_next;
    wire [8:0]  head_gray_at_wr;
    wire [8:0]  head_binary_at_wr;
    wire [8:0]  wr_count;
    wire [31:0] wr_count_wide;

    reg  [8:0]  rd_binary;
    reg  [8:0]  rd_gray;
    wire [8:0]  rd_binary_next;
    reg  [8:0]  head_binary;
    reg  [8:0]  head_gray;
    wire [8:0]  head_binary_next;
    wire        head_enter;
    wire [8:0]  wr_gray_at_rd;
    wire        sram_not_empty;
    wire        read_enable;
    wire [31:0] sram_rd_data;

    reg         read_issued;
    reg  [31:0] capture_data;
    reg         capture_valid;

    reg  [32*BUFFER_DEPTH-1:0] buffer_data;
    reg  [BUFFER_DEPTH-1:0] buffer_valid;
    wire [BUFFER_DEPTH-1:0] valid_after_pop;
    wire        pop;
    wire [2:0]  occupancy;

    // write pointer
    assign wr_binary_next = wr_binary + 9'd1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= 9'd0;
            wr_gray <= 9'd0;
        end else if (wr_en) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // write-side count and room
    ebc_sync #(
        .WIDTH(9)
    ) u_head_gray_sync (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .d(head_gray),
        .q(head_gray_at_wr)
    );

    assign head_binary_at_wr = gray_to_binary(head_gray_at_wr);
    assign wr_count = wr_binary - head_binary_at_wr;
    assign wr_count_wide = {23'd0, wr_count};

    // one comparison per reserved value keeps the upstream handshake off the adder
    always @(*) begin
        case (wr_reserved)
            2'd0: wr_room = (wr_count_wide < THRESHOLD);
            2'd1: wr_room = (wr_count_wide < THRESHOLD - 1);
            2'd2: wr_room = (wr_count_wide < THRESHOLD - 2);
            default: wr_room = (wr_count_wide < THRESHOLD - 3);
        endcase
    end

    // memory
    ebc_sram2p u_ram (
        .rd_clk(rd_clk),
        .rd_en(read_enable),
        .rd_addr(rd_binary[7:0]),
        .rd_data(sram_rd_data),
        .wr_clk(wr_clk),
        .wr_en(wr_en),
        .wr_addr(wr_binary[7:0]),
        .wr_data(wr_data),
        .tst_scan_en(tst_scan_en)
    );

    // read pointer of the SRAM
    ebc_sync #(
        .WIDTH(9)
    ) u_wr_gray_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(wr_gray),
        .q(wr_gray_at_rd)
    );

    assign sram_not_empty = (rd_gray != wr_gray_at_rd);

    // Reads are issued on registered state only, so the consumer's pop does
    // not reach the SRAM inputs; the buffer covers the words in flight.
    assign occupancy = {2'd0, buffer_valid[0]} + {2'd0, buffer_valid[1]}
                     + {2'd0, buffer_valid[2]} + {2'd0, buffer_valid[3]}
                     + {2'd0, capture_valid} + {2'd0, read_issued};
    assign read_enable = sram_not_empty & (occupancy < BUFFER_DEPTH);
    assign rd_binary_next = rd_binary + 9'd1;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= 9'd0;
            rd_gray <= 9'd0;
        end else if (read_enable) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // capture at the macro pins
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_issued <= 1'b0;
            capture_valid <= 1'b0;
            capture_data <= 32'd0;
        end else begin
            read_issued <= read_enable;
            capture_valid <= read_issued;
            capture_data <= sram_rd_data;
        end
    end

    // head register and read-ahead buffer
    assign pop = head_pop & buffer_valid[0];
    assign valid_after_pop = pop ? (buffer_valid >> 1) : buffer_valid;

    // a word enters the head from entry 1 on a pop, or from the capture register
    assign head_enter = (pop & buffer_valid[1]) | (capture_valid & ~valid_after_pop[0]);
    assign head_binary_next = head_binary + 9'd1;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            head_binary <= 9'd0;
            head_gray <= 9'd0;
        end else if (head_enter) begin
            head_binary <= head_binary_next;
            head_gray <= head_binary_next ^ (head_binary_next >> 1);
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            buffer_valid <= {BUFFER_DEPTH{1'b0}};
        end else if (capture_valid) begin
            buffer_valid <= {valid_after_pop[BUFFER_DEPTH-2:0], 1'b1};
        end else begin
            buffer_valid <= valid_after_pop;
        end
    end

    genvar e;
    generate
        for (e = 0; e < BUFFER_DEPTH; e = e + 1) begin : gen_entry
            wire load_capture;
            wire [31:0] shifted_data;

            if (e == 0) begin : gen_first
                assign load_capture = capture_valid & ~valid_after_pop[0];
            end else begin : gen_next
                assign load_capture = capture_valid & ~valid_after_pop[e] & valid_after_pop[e - 1];
            end

            if (e == BUFFER_DEPTH - 1) begin : gen_last
                assign shifted_data = 32'd0;
            end else begin : gen_inner
                assign shifted_data = buffer_data[32*(e+1) +: 32];
            end

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n) begin
                    buffer_data[32*e +: 32] <= 32'd0;
                end else if (load_capture) begin
                    buffer_data[32*e +: 32] <= capture_data;
                end else if (pop) begin
                    buffer_data[32*e +: 32] <= shifted_data;
                end
            end
        end
    endgenerate

    assign head_valid = buffer_valid[0];
    assign head_data = buffer_data[31:0];

    // arrival stamps
    generate
        if (STAMP_DEPTH > 0) begin : gen_stamp
            localparam INDEX_BITS = $clog2(STAMP_DEPTH);
            localparam integer LAST_WORD = STAMP_DEPTH - 1;
            localparam [INDEX_BITS-1:0] LAST_INDEX = LAST_WORD[INDEX_BITS-1:0];

            // The arrival pointer follows the synchronized write pointer one word a
            // cycle, so it is never behind the SRAM read pointer: a word's stamp is
            // written no later than the cycle in which its SRAM read is issued, and
            // read from the store in the cycle after.
            reg  [8:0] arrival_binary;
            reg  [8:0] arrival_gray;
            wire [8:0] arrival_binary_next;
            wire       arrival;
            reg  [INDEX_BITS-1:0] store_wr_index;
            reg  [INDEX_BITS-1:0] store_rd_index;
            reg  [INDEX_BITS-1:0] issued_index;
            wire       store_clk;

            reg  [STAMP_WIDTH-1:0] store [0:STAMP_DEPTH-1];
            reg  [STAMP_WIDTH-1:0] capture_stamp;
            reg  [STAMP_WIDTH*BUFFER_DEPTH-1:0] buffer_stamp;

            assign arrival = (arrival_gray != wr_gray_at_rd);
            assign arrival_binary_next = arrival_binary + 9'd1;

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n) begin
                    arrival_binary <= 9'd0;
                    arrival_gray <= 9'd0;
                    store_wr_index <= {INDEX_BITS{1'b0}};
                end else if (arrival) begin
                    arrival_binary <= arrival_binary_next;
                    arrival_gray <= arrival_binary_next ^ (arrival_binary_next >> 1);
                    if (store_wr_index == LAST_INDEX)
                        store_wr_index <= {INDEX_BITS{1'b0}};
                    else
                        store_wr_index <= store_wr_index + 1'b1;
                end
            end

            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n) begin
                    store_rd_index <= {INDEX_BITS{1'b0}};
                    issued_index <= {INDEX_BITS{1'b0}};
                end else if (read_enable) begin
                    issued_index <= store_rd_index;
                    if (store_rd_index == LAST_INDEX)
                        store_rd_index <= {INDEX_BITS{1'b0}};
                    else
                        store_rd_index <= store_rd_index + 1'b1;
                end
            end

            // The store is clocked only in a cycle in which a word arrives.
            ebc_clkgate_scan u_store_gate (
                .clk(rd_clk),
                .enable(arrival),
                .clk_gated(store_clk)
            );

            genvar w;
            for (w = 0; w < STAMP_DEPTH; w = w + 1) begin : gen_store
                localparam [INDEX_BITS-1:0] WORD = w;

                always @(posedge store_clk or negedge rd_rst_n) begin
                    if (!rd_rst_n) begin
                        store[w] <= {STAMP_WIDTH{1'b0}};
                    end else if (store_wr_index == WORD) begin
                        store[w] <= rd_stamp;
                    end
                end
            end

            // the stamp of the word that read_issued marks, beside capture_data
            always @(posedge rd_clk or negedge rd_rst_n) begin
                if (!rd_rst_n) begin
                    capture_stamp <= {STAMP_WIDTH{1'b0}};
                end else begin
                    capture_stamp <= store[issued_index];
                end
            end

            for (e = 0; e < BUFFER_DEPTH; e = e + 1) begin : gen_entry_stamp
                wire load_capture;
                wire [STAMP_WIDTH-1:0] shifted_stamp;

                if (e == 0) begin : gen_first
                    assign load_capture = capture_valid & ~valid_after_pop[0];
                end else begin : gen_next
                    assign load_capture = capture_valid & ~valid_after_pop[e] & valid_after_pop[e - 1];
                end

                if (e == BUFFER_DEPTH - 1) begin : gen_last
                    assign shifted_stamp = {STAMP_WIDTH{1'b0}};
                end else begin : gen_inner
                    assign shifted_stamp = buffer_stamp[STAMP_WIDTH*(e+1) +: STAMP_WIDTH];
                end

                always @(posedge rd_clk or negedge rd_rst_n) begin
                    if (!rd_rst_n) begin
                        buffer_stamp[STAMP_WIDTH*e +: STAMP_WIDTH] <= {STAMP_WIDTH{1'b0}};
                    end else if (load_capture) begin
                        buffer_stamp[STAMP_WIDTH*e +: STAMP_WIDTH] <= capture_stamp;
                    end else if (pop) begin
                        buffer_stamp[STAMP_WIDTH*e +: STAMP_WIDTH] <= shifted_stamp;
                    end
                end
            end

            assign head_stamp = buffer_stamp[STAMP_WIDTH-1:0];
        end else begin : gen_no_stamp
            assign head_stamp = {STAMP_WIDTH{1'b0}};
        end
    endgenerate

endmodule
