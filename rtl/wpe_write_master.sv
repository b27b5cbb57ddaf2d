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

    // Each channel is a port register with one skid entry behind it. The
    // crossbar pushes only while room was high in the previous cycle, so room
    // looks at the next occupancy and follows awready and wready within the cycle.

    logic         aw_port_valid;
    logic         aw_skid_valid;
    logic [63:0]  aw_skid_addr;
    logic [2:0]   aw_skid_len;
    logic [4:0]   aw_skid_id;
    logic [2:0]   aw_port_len;
    logic         aw_port_free;
    logic         aw_port_load;
    logic         aw_skid_load;
    logic         aw_port_valid_next;
    logic         aw_skid_valid_next;

    logic         w_port_valid;
    logic         w_skid_valid;
    logic [255:0] w_skid_data;
    logic [31:0]  w_skid_strb;
    logic         w_skid_last;
    logic         w_port_free;
    logic         w_port_load;
    logic         w_skid_load;
    logic         w_port_valid_next;
    logic         w_skid_valid_next;
    logic         w_port_clk;
    logic         w_skid_clk;

    // AW channel
    assign aw_port_free = !aw_port_valid || awready;
    assign aw_port_load = aw_port_free && (aw_skid_valid || in_aw_valid);
    assign aw_skid_load = in_aw_valid && (!aw_port_free || aw_skid_valid);
    assign aw_port_valid_next = aw_port_free ? (aw_skid_valid || in_aw_valid) : 1'b1;
    assign aw_skid_valid_next = aw_skid_load || (aw_skid_valid && !aw_port_free);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_port_valid <= 1'b0;
            aw_skid_valid <= 1'b0;
        end else begin
            aw_port_valid <= aw_port_valid_next;
            aw_skid_valid <= aw_skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (aw_port_load) begin
            awaddr <= aw_skid_valid ? aw_skid_addr : in_aw_addr;
            aw_port_len <= aw_skid_valid ? aw_skid_len : in_aw_len[2:0];
            awid <= aw_skid_valid ? aw_skid_id : in_aw_id;
        end
        if (aw_skid_load) begin
            aw_skid_addr <= in_aw_addr;
            aw_skid_len <= in_aw_len[2:0];
            aw_skid_id <= in_aw_id;
        end
    end

    assign awvalid = aw_port_valid;
    assign awlen = {5'd0, aw_port_len};
    assign awsize = wpe_pkg::AXI_SIZE_32_BYTES;
    assign awburst = wpe_pkg::AXI_BURST_INCR;

    // W channel
    assign w_port_free = !w_port_valid || wready;
    assign w_port_load = w_port_free && (w_skid_valid || in_w_valid);
    assign w_skid_load = in_w_valid && (!w_port_free || w_skid_valid);
    assign w_port_valid_next = w_port_free ? (w_skid_valid || in_w_valid) : 1'b1;
    assign w_skid_valid_next = w_skid_load || (w_skid_valid && !w_port_free);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_port_valid <= 1'b0;
            w_skid_valid <= 1'b0;
        end else begin
            w_port_valid <= w_port_valid_next;
            w_skid_valid <= w_skid_valid_next;
        end
    end

    wpe_clock_gate w_port_gate (
        .clk       (clk),
        .enable    (w_port_load),
        .scan_en   (scan_en),
        .gated_clk (w_port_clk)
    );

    wpe_clock_gate w_skid_gate (
        .clk       (clk),
        .enable    (w_skid_load),
        .scan_en   (scan_en),
        .gated_clk (w_skid_clk)
    );

    always_ff @(posedge w_port_clk) begin
        wdata <= w_skid_valid ? w_skid_data : in_w_data;
        wstrb <= w_skid_valid ? w_skid_strb : in_w_strb;
        wlast <= w_skid_valid ? w_skid_last : in_w_last;
    end

    always_ff @(posedge w_skid_clk) begin
        w_skid_data <= in_w_data;
        w_skid_strb <= in_w_strb;
        w_skid_last <= in_w_last;
    end

    assign wvalid = w_port_valid;

    // Room for one more push in the next cycle
    assign room = !(aw_port_valid_next && aw_skid_valid_next) && !(w_port_valid_next && w_skid_valid_next);

    // B responses, always accepted outside reset
    always_ff @(posedge clk) begin
        bready <= rst_n;
        b_valid <= rst_n && bready && bvalid;
        b_id <= bid;
        b_resp <= bresp;
    end

endmodule
