// AXI4 write master at the east edge: AW, W and B port registers
module wpe_write_master (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // From the crossbar
    input  logic         in_aw_valid,
    input  logic [63:0]  in_aw_addr,
    input  logic [7:0]   in_aw_len,
    input  logic [4:0]   in_aw_id,
    input  logic         in_w_valid,
    input  logic [255:0] in_w_data,
    input  logic [31:0]  in_w_strb,
    input  logic         in_w_last,
    output logic         room,

    // AXI4 write channels
    output logic         awvalid,
    input  logic         awready,
    output logic [63:0]  awaddr,
    output logic [7:0]   awlen,
    output logic [2:0]   awsize,
    output logic [1:0]   awburst,
    output logic [4:0]   awid,
    output logic         wvalid,
    input  logic         wready,
    output logic [255:0] wdata,
    output logic [31:0]  wstrb,
    output logic         wlast,
    input  logic         bvalid,
    output logic         bready,
    input  logic [4:0]   bid,
    input  logic [1:0]   bresp,

    // To the ack trackers
    output logic         b_valid,
    output logic [4:0]   b_id,
    output logic [1:0]   b_resp
);

    // Each channel is a port register with two skid entries behind it, the
    // hold entry that feeds the port and a spare one behind it. The crossbar
    // pushes two cycles after it saw room, so a beat may already be on its way
    // when room falls.

    logic         aw_port_valid;
    logic [1:0]   aw_skid_count;
    logic [1:0]   aw_skid_count_next;
    logic [63:0]  aw_hold_addr;
    logic [2:0]   aw_hold_len;
    logic [4:0]   aw_hold_id;
    logic [63:0]  aw_spare_addr;
    logic [2:0]   aw_spare_len;
    logic [4:0]   aw_spare_id;
    logic [2:0]   aw_port_len;
    logic         aw_port_free;
    logic         aw_port_load;
    logic         aw_skid_pop;
    logic         aw_skid_push;
    logic [1:0]   aw_skid_fill;
    logic         aw_port_valid_next;
    logic         aw_room_ready;
    logic         aw_room_stall;
    logic         aw_slack_ready;
    logic         aw_slack_stall;
    logic         aw_room;
    logic         room_given;

    logic         w_port_valid;
    logic [1:0]   w_skid_count;
    logic [1:0]   w_skid_count_next;
    logic [255:0] w_hold_data;
    logic [31:0]  w_hold_strb;
    logic         w_hold_last;
    logic [255:0] w_spare_data;
    logic [31:0]  w_spare_strb;
    logic         w_spare_last;
    logic         w_port_free;
    logic         w_port_load;
    logic         w_skid_pop;
    logic         w_skid_push;
    logic [1:0]   w_skid_fill;
    logic         w_port_valid_next;
    logic         w_room_ready;
    logic         w_room_stall;
    logic         w_slack_ready;
    logic         w_slack_stall;
    logic         w_room;
    logic         w_port_clk;
    logic         w_hold_load;
    logic         w_spare_load;
    logic         w_hold_clk;
    logic         w_spare_clk;

    // AW channel
    assign aw_port_free = !aw_port_valid || awready;
    assign aw_port_load = aw_port_free && (aw_skid_count != 2'd0 || in_aw_valid);
    assign aw_skid_pop = aw_port_free && aw_skid_count != 2'd0;
    assign aw_skid_push = in_aw_valid && (!aw_port_free || aw_skid_count != 2'd0);
    assign aw_skid_fill = aw_skid_count - 2'(aw_skid_pop);
    assign aw_skid_count_next = aw_skid_fill + 2'(aw_skid_push);
    assign aw_port_valid_next = aw_port_free ? (aw_skid_count != 2'd0 || in_aw_valid) : 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_port_valid <= 1'b0;
            aw_skid_count <= 2'd0;
        end else begin
            aw_port_valid <= aw_port_valid_next;
            aw_skid_count <= aw_skid_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (aw_port_load) begin
            awaddr <= aw_skid_count != 2'd0 ? aw_hold_addr : in_aw_addr;
            aw_port_len <= aw_skid_count != 2'd0 ? aw_hold_len : in_aw_len[2:0];
            awid <= aw_skid_count != 2'd0 ? aw_hold_id : in_aw_id;
        end
        if (aw_skid_pop && aw_skid_count == 2'd2) begin
            aw_hold_addr <= aw_spare_addr;
            aw_hold_len <= aw_spare_len;
            aw_hold_id <= aw_spare_id;
        end
        if (aw_skid_push && aw_skid_fill == 2'd0) begin
            aw_hold_addr <= in_aw_addr;
            aw_hold_len <= in_aw_len[2:0];
            aw_hold_id <= in_aw_id;
        end
        if (aw_skid_push && aw_skid_fill == 2'd1) begin
            aw_spare_addr <= in_aw_addr;
            aw_spare_len <= in_aw_len[2:0];
            aw_spare_id <= in_aw_id;
        end
    end

    assign awvalid = aw_port_valid;
    assign awlen = {5'd0, aw_port_len};
    assign awsize = wpe_pkg::AXI_SIZE_32_BYTES;
    assign awburst = wpe_pkg::AXI_BURST_INCR;

    // W channel
    assign w_port_free = !w_port_valid || wready;
    assign w_port_load = w_port_free && (w_skid_count != 2'd0 || in_w_valid);
    assign w_skid_pop = w_port_free && w_skid_count != 2'd0;
    assign w_skid_push = in_w_valid && (!w_port_free || w_skid_count != 2'd0);
    assign w_skid_fill = w_skid_count - 2'(w_skid_pop);
    assign w_skid_count_next = w_skid_fill + 2'(w_skid_push);
    assign w_port_valid_next = w_port_free ? (w_skid_count != 2'd0 || in_w_valid) : 1'b1;
    assign w_hold_load = (w_skid_pop && w_skid_count == 2'd2) || (w_skid_push && w_skid_fill == 2'd0);
    assign w_spare_load = w_skid_push && w_skid_fill == 2'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_port_valid <= 1'b0;
            w_skid_count <= 2'd0;
        end else begin
            w_port_valid <= w_port_valid_next;
            w_skid_count <= w_skid_count_next;
        end
    end

    wpe_clock_gate w_port_gate (
        .clk       (clk),
        .enable    (w_port_load),
        .scan_en   (scan_en),
        .gated_clk (w_port_clk)
    );

    wpe_clock_gate w_hold_gate (
        .clk       (clk),
        .enable    (w_hold_load),
        .scan_en   (scan_en),
        .gated_clk (w_hold_clk)
    );

    wpe_clock_gate w_spare_gate (
        .clk       (clk),
        .enable    (w_spare_load),
        .scan_en   (scan_en),
        .gated_clk (w_spare_clk)
    );

    always_ff @(posedge w_port_clk) begin
        wdata <= w_skid_count != 2'd0 ? w_hold_data : in_w_data;
        wstrb <= w_skid_count != 2'd0 ? w_hold_strb : in_w_strb;
        wlast <= w_skid_count != 2'd0 ? w_hold_last : in_w_last;
    end

    // The hold entry takes the spare one's beat when it moves up, and the
    // input beat otherwise
    always_ff @(posedge w_hold_clk) begin
        w_hold_data <= w_skid_count == 2'd2 ? w_spare_data : in_w_data;
        w_hold_strb <= w_skid_count == 2'd2 ? w_spare_strb : in_w_strb;
        w_hold_last <= w_skid_count == 2'd2 ? w_spare_last : in_w_last;
    end

    always_ff @(posedge w_spare_clk) begin
        w_spare_data <= in_w_data;
        w_spare_strb <= in_w_strb;
        w_spare_last <= in_w_last;
    end

    assign wvalid = w_port_valid;

    // Room for a push two cycles on: both skid entries free in the next cycle,
    // or one of them if we withheld room in this cycle, since then no push can
    // arrive in the next. awready and wready come late from the pins, so they
    // select between precomputed cases as the last step.
    assign aw_room_ready = aw_skid_count == 2'd0 || (aw_skid_count == 2'd1 && !in_aw_valid);
    assign aw_room_stall = (aw_skid_count == 2'd0 && !(aw_port_valid && in_aw_valid))
                        || (aw_skid_count == 2'd1 && !aw_port_valid && !in_aw_valid);
    assign aw_slack_ready = aw_skid_count == 2'd0 || aw_skid_count == 2'd1 || (aw_skid_count == 2'd2 && !in_aw_valid);
    assign aw_slack_stall = aw_skid_count == 2'd0
                         || (aw_skid_count == 2'd1 && !(aw_port_valid && in_aw_valid))
                         || (aw_skid_count == 2'd2 && !aw_port_valid && !in_aw_valid);
    assign w_room_ready = w_skid_count == 2'd0 || (w_skid_count == 2'd1 && !in_w_valid);
    assign w_room_stall = (w_skid_count == 2'd0 && !(w_port_valid && in_w_valid))
                       || (w_skid_count == 2'd1 && !w_port_valid && !in_w_valid);
    assign w_slack_ready = w_skid_count == 2'd0 || w_skid_count == 2'd1 || (w_skid_count == 2'd2 && !in_w_valid);
    assign w_slack_stall = w_skid_count == 2'd0
                        || (w_skid_count == 2'd1 && !(w_port_valid && in_w_valid))
                        || (w_skid_count == 2'd2 && !w_port_valid && !in_w_valid);
    assign aw_room = awready ? (aw_room_ready || (!room_given && aw_slack_ready))
                             : (aw_room_stall || (!room_given && aw_slack_stall));
    assign w_room = wready ? (w_room_ready || (!room_given && w_slack_ready))
                           : (w_room_stall || (!room_given && w_slack_stall));
    assign room = aw_room && w_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            room_given <= 1'b1;
        end else begin
            room_given <= room;
        end
    end

    // B responses, always accepted outside reset
    always_ff @(posedge clk) begin
        bready <= rst_n;
        b_valid <= rst_n && bready && bvalid;
        b_id <= bid;
        b_resp <= bresp;
    end

endmodule
