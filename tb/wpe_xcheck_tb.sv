// Four-state check: no control output of wpe is unknown once both resets have acted
`timescale 1ns/1ps
module wpe_xcheck_tb;

    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ring_n = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    logic [3:0] tvalid = '0;
    wire [3:0] tready;
    logic ctx_valid = 1'b0;
    wire ctx_ready;
    logic ring_in_valid = 1'b0;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [3:0] awvalid;
    wire [3:0] wvalid;
    wire [3:0] wlast;
    wire [3:0] bready;
    logic [3:0] awready = '1;
    logic [3:0] wready = '1;
    logic [3:0] bvalid = '0;
    wire cmpl_valid;
    logic cmpl_ready = 1'b1;
    logic fence_req_valid = 1'b0;
    wire fence_req_ready;
    wire fence_rel_valid;
    logic fence_rel_ready = 1'b1;

    // clocks
    always #0.4715 clk_core = !clk_core;
    always #2.0 clk_ring = !clk_ring;

    wpe dut (
        .clk_core (clk_core), .clk_ring (clk_ring), .rst_core_n (rst_core_n), .rst_ring_n (rst_ring_n),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out),
        .pl0_tvalid (tvalid[0]), .pl0_tready (tready[0]), .pl0_tdata ('0), .pl0_tlast (1'b0), .pl0_tuser ('0),
        .pl1_tvalid (tvalid[1]), .pl1_tready (tready[1]), .pl1_tdata ('0), .pl1_tlast (1'b0), .pl1_tuser ('0),
        .pl2_tvalid (tvalid[2]), .pl2_tready (tready[2]), .pl2_tdata ('0), .pl2_tlast (1'b0), .pl2_tuser ('0),
        .pl3_tvalid (tvalid[3]), .pl3_tready (tready[3]), .pl3_tdata ('0), .pl3_tlast (1'b0), .pl3_tuser ('0),
        .ctx_valid (ctx_valid), .ctx_ready (ctx_ready), .ctx_data ('0),
        .ring_in_valid (ring_in_valid), .ring_in_data ('0), .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
        .wm0_awvalid (awvalid[0]), .wm0_awready (awready[0]), .wm0_awaddr (), .wm0_awlen (), .wm0_awsize (), .wm0_awburst (), .wm0_awid (),
        .wm0_wvalid (wvalid[0]), .wm0_wready (wready[0]), .wm0_wdata (), .wm0_wstrb (), .wm0_wlast (wlast[0]),
        .wm0_bvalid (bvalid[0]), .wm0_bready (bready[0]), .wm0_bid ('0), .wm0_bresp ('0),
        .wm1_awvalid (awvalid[1]), .wm1_awready (awready[1]), .wm1_awaddr (), .wm1_awlen (), .wm1_awsize (), .wm1_awburst (), .wm1_awid (),
        .wm1_wvalid (wvalid[1]), .wm1_wready (wready[1]), .wm1_wdata (), .wm1_wstrb (), .wm1_wlast (wlast[1]),
        .wm1_bvalid (bvalid[1]), .wm1_bready (bready[1]), .wm1_bid ('0), .wm1_bresp ('0),
        .wm2_awvalid (awvalid[2]), .wm2_awready (awready[2]), .wm2_awaddr (), .wm2_awlen (), .wm2_awsize (), .wm2_awburst (), .wm2_awid (),
        .wm2_wvalid (wvalid[2]), .wm2_wready (wready[2]), .wm2_wdata (), .wm2_wstrb (), .wm2_wlast (wlast[2]),
        .wm2_bvalid (bvalid[2]), .wm2_bready (bready[2]), .wm2_bid ('0), .wm2_bresp ('0),
        .wm3_awvalid (awvalid[3]), .wm3_awready (awready[3]), .wm3_awaddr (), .wm3_awlen (), .wm3_awsize (), .wm3_awburst (), .wm3_awid (),
        .wm3_wvalid (wvalid[3]), .wm3_wready (wready[3]), .wm3_wdata (), .wm3_wstrb (), .wm3_wlast (wlast[3]),
        .wm3_bvalid (bvalid[3]), .wm3_bready (bready[3]), .wm3_bid ('0), .wm3_bresp ('0),
        .cmpl_valid (cmpl_valid), .cmpl_ready (cmpl_ready), .cmpl_data (),
        .fence_req_valid (fence_req_valid), .fence_req_ready (fence_req_ready), .fence_req_data ('0),
        .fence_rel_valid (fence_rel_valid), .fence_rel_ready (fence_rel_ready), .fence_rel_data (),
        .pt_in ('0), .pt_out ()
    );

    // control outputs, one bit each; wlast is payload, qualified by wvalid
    wire [25:0] controls = {tready, ctx_ready, ring_out_valid, awvalid, wvalid, bready, cmpl_valid,
                            fence_req_ready, fence_rel_valid, scan_out};

    int unknown_cycles = 0;

    // Both resets are held for the specification's 64 ns minimum. A plusarg leaves the core reset
    // out, which must make the check fail.
    initial begin
        if (!$test$plusargs("no_core_reset")) begin
            #64;
        end
        rst_core_n = 1'b1;
        if ($test$plusargs("no_core_reset")) begin
            #64;
        end
        rst_ring_n = 1'b1;
        #200;
        repeat (200) begin
            @(posedge clk_core);
            if ($isunknown(controls)) begin
                unknown_cycles++;
                if (unknown_cycles <= 5) begin
                    $display("unknown control output at %0t: %b", $time, controls);
                end
            end
        end
        if (unknown_cycles != 0) begin
            $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
            $fatal(1);
        end
        $display("XCHECK PASS: no control output unknown in 200 cycles after reset");
        $finish;
    end

endmodule
