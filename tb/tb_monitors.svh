// Port monitors: output frames, input frame drive, link handshakes

// Output frames of the current segment
bit frames_expected = 1'b0;
bit loopback_on = 1'b0;
int loopback_limit = 0;
int frame_count = 0;
longint frame_origin = 0;
longint last_frame_cycle = 0;
logic [255:0] got_frames [0:MAX_FRAMES-1];

// Input frame requested by the player
bit xin_pending = 1'b0;
int xin_index = 0;
int xin_sent = 0;

// Outputs are sampled mid-cycle at the falling edge, so that the bench never
// races the gated clocks inside the block
bit loop_pending = 1'b0;
logic [255:0] loop_data = '0;

always @(negedge clk_core) begin
    if (rst_n === 1'b1 && smp_o_valid !== 1'b0) begin
        if (smp_o_valid !== 1'b1) begin
            fail($sformatf("smp_o_valid is %b", smp_o_valid));
        end else if (!frames_expected) begin
            fail("smp_o_valid high while the block is disabled or not yet enabled");
        end else begin
            if (frame_count == 0) begin
                // Frame 0 appears in period 1 at f = 8, section 5
                frame_origin = core_cycle - 40;
            end else if (core_cycle - last_frame_cycle != 32) begin
                fail($sformatf("frame %0d came %0d cycles after the previous one, not 32",
                               frame_count, core_cycle - last_frame_cycle));
            end
            if (frame_count < MAX_FRAMES) begin
                got_frames[frame_count] = smp_o_data;
            end
            if (loopback_on && frame_count < loopback_limit) begin
                loop_pending = 1'b1;
                loop_data = smp_o_data;
            end
            frame_count++;
            last_frame_cycle = core_cycle;
        end
    end
end

// Input frames: one cycle of smp_i_valid, driven after the clock edge
always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    smp_i_valid = 1'b0;
    if (loop_pending) begin
        smp_i_data = loop_data;
        smp_i_valid = 1'b1;
        loop_pending = 1'b0;
        xin_sent++;
    end else if (xin_pending) begin
        smp_i_data = xin_mem[xin_index];
        smp_i_valid = 1'b1;
        xin_pending = 1'b0;
        xin_sent++;
    end
end

// Period and cycle of the frame counter, from the bench's frame origin
function automatic longint now_rel();
    return core_cycle - frame_origin;
endfunction

// Inbound handshakes
longint accept_count = 0;
longint accept_last_cycle = 0;

always @(negedge clk_link) begin
    if (lnk_i_valid === 1'b1 && lnk_i_ready === 1'b1) begin
        accept_count++;
        accept_last_cycle = core_cycle;
    end
    if (rst_n === 1'b1 && lnk_i_ready !== 1'b0 && lnk_i_ready !== 1'b1) begin
        fail($sformatf("lnk_i_ready is %b", lnk_i_ready));
    end
end

// Outbound events, with the hold rule of section 1
int xout_count = 0;
logic [31:0] xout_got [0:MAX_XOUT-1];
bit out_stalled = 1'b0;
logic [31:0] out_held = '0;

always @(negedge clk_link) begin
    if (rst_n !== 1'b1) begin
        out_stalled = 1'b0;
    end else begin
        if (lnk_o_valid !== 1'b0 && lnk_o_valid !== 1'b1) begin
            fail($sformatf("lnk_o_valid is %b", lnk_o_valid));
        end
        if (out_stalled && (lnk_o_valid !== 1'b1 || lnk_o_data !== out_held)) begin
            fail("lnk_o_valid or lnk_o_data changed before the event was accepted");
        end
        if (lnk_o_valid === 1'b1 && lnk_o_ready) begin
            if (xout_count < MAX_XOUT) begin
                xout_got[xout_count] = lnk_o_data;
            end
            xout_count++;
        end
        out_stalled = lnk_o_valid === 1'b1 && !lnk_o_ready;
        out_held = lnk_o_data;
    end
end
