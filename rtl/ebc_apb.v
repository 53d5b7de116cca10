// APB slave and the APB side of the request/acknowledge crossing to ebc_regs.
// An access holds address, data and direction in registers and raises the
// request level once request and acknowledge are both low; it ends when the
// synchronized acknowledge rises. An access fails at once while the core is
// in reset or a timed-out request is outstanding, and fails after 64 cycles
// without an answer; a timed-out request stays up until its late acknowledge,
// which is discarded.
module ebc_apb (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,      // core reset state, synchronized to clk

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [12:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         req,
    output reg  [12:0] req_addr,
    output reg  [31:0] req_wdata,
    output reg         req_write,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_err
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam DONE = 2'd2;

    reg  [1:0] state;
    reg  [5:0] timer;
    reg        orphan;
    wire       ack_sync;
    wire       access;
    wire       fail_now;

    ebc_sync u_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(ack),
        .q(ack_sync)
    );

    assign access = apb_psel & apb_penable;
    assign fail_now = ~core_rst_n | orphan;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            timer <= 6'd0;
            orphan <= 1'b0;
            req <= 1'b0;
            req_addr <= 13'd0;
            req_wdata <= 32'd0;
            req_write <= 1'b0;
            apb_prdata <= 32'd0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            case (state)
                // first cycle of the access phase
                IDLE: begin
                    apb_prdata <= 32'd0;
                    if (access && fail_now) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= DONE;
                    end else if (access) begin
                        req_addr <= apb_paddr;
                        req_wdata <= apb_pwdata;
                        req_write <= apb_pwrite;
                        timer <= 6'd1;
                        state <= WAIT;
                    end
                    if (orphan && ack_sync) begin
                        req <= 1'b0;
                        orphan <= 1'b0;
                    end
                end

                // request up once both levels are low, answer on the acknowledge
                WAIT: begin
                    timer <= timer + 6'd1;
                    if (req && ack_sync) begin
                        req <= 1'b0;
                        apb_prdata <= ack_err ? 32'd0 : ack_rdata;
                        apb_pready <= 1'b1;
                        apb_pslverr <= ack_err;
                        state <= DONE;
                    end else if (!core_rst_n || timer == 6'd63) begin
                        orphan <= req;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= DONE;
                    end else if (!req && !ack_sync) begin
                        req <= 1'b1;
                    end
                end

                // pready high for one cycle
                default: begin
                    apb_prdata <= 32'd0;
                    apb_pready <= 1'b0;
                    apb_pslverr <= 1'b0;
                    state <= IDLE;
                    if (orphan && ack_sync) begin
                        req <= 1'b0;
                        orphan <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
