// Frame crossbar between the plane egress registers and the write masters.
// Time is cut into 8-cycle frames, and in frame f plane p is joined to master
// (p + f) mod 4, so no arbitration is needed and every master sees exactly one
// plane per frame. A master short of room raises the stall, which every plane
// and the crossbar register once more before their frame counts stop, so the
// masters keep two skid entries.
module wpe_crossbar (
    input  logic                 clk,
    input  logic                 rst_n,

    // Frame timing to the planes
    output logic [1:0]           frame_index,
    output logic [2:0]           frame_beat,
    output logic                 frame_run,

    // Plane egress registers
    input  logic [3:0]           eg_aw_valid,
    input  logic [3:0][63:0]     eg_aw_addr,
    input  logic [3:0][7:0]      eg_aw_len,
    input  logic [3:0][4:0]      eg_aw_id,
    input  logic [3:0]           eg_w_valid,
    input  logic [3:0][255:0]    eg_w_data,
    input  logic [3:0][31:0]     eg_w_strb,
    input  logic [3:0]           eg_w_last,

    // Write masters
    input  logic [3:0]           wm_room,
    output logic [3:0]           xm_aw_valid,
    output logic [3:0][63:0]     xm_aw_addr,
    output logic [3:0][7:0]      xm_aw_len,
    output logic [3:0][4:0]      xm_aw_id,
    output logic [3:0]           xm_w_valid,
    output logic [3:0][255:0]    xm_w_data,
    output logic [3:0][31:0]     xm_w_strb,
    output logic [3:0]           xm_w_last
);

    logic [1:0] egress_frame;
    logic       run;

    // Frame count and global stall. Each plane registers frame_run and keeps
    // its own count in step with this one, so the planes no longer read the
    // frame_index and frame_beat ports. Like theirs, the count leaves reset at
    // beat 1 to make up for the cycle that run lags frame_run.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_run <= 1'b0;
            run <= 1'b0;
            frame_index <= 2'd0;
            frame_beat <= 3'd1;
            egress_frame <= 2'd0;
        end else begin
            frame_run <= &wm_room;
            run <= frame_run;
            if (run) begin
                frame_beat <= frame_beat + 3'd1;
                egress_frame <= frame_index;
                if (frame_beat == 3'd7) begin
                    frame_index <= frame_index + 2'd1;
                end
            end
        end
    end

    // Steering, one cycle behind the frame that filled the egress registers
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            logic [1:0] plane;
            plane = 2'(m) - egress_frame;
            xm_aw_valid[m] = run && eg_aw_valid[plane];
            xm_aw_addr[m] = eg_aw_addr[plane];
            xm_aw_len[m] = eg_aw_len[plane];
            xm_aw_id[m] = eg_aw_id[plane];
            xm_w_valid[m] = run && eg_w_valid[plane];
            xm_w_data[m] = eg_w_data[plane];
            xm_w_strb[m] = eg_w_strb[plane];
            xm_w_last[m] = eg_w_last[plane];
        end
    end

endmodule
