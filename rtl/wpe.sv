// Top of the write placement engine. Chunks enter on the four planes and wait in staging while the
// context unit looks them up, then leave through the frame crossbar and the four write masters. The
// ack trackers, coverage and completion units turn the B responses into records in queue-pair order.
// The pins are gathered here into packed [plane] and [master] arrays for the units.
module wpe
    import wpe_pkg::*;
(
    input  logic                       clk_core,
    input  logic                       clk_ring,
    input  logic                       rst_core_n,
    input  logic                       rst_ring_n,
    input  logic                       scan_en,
    input  logic                       test_mode,
    // The scan inputs are stitched to the chains by scan insertion after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCAN_CHAINS-1:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS-1:0]     scan_out,

    input  logic                       pl0_tvalid,
    output logic                       pl0_tready,
    input  logic [DATA_WIDTH-1:0]      pl0_tdata,
    input  logic                       pl0_tlast,
    input  logic [TUSER_WIDTH-1:0]     pl0_tuser,

    input  logic                       pl1_tvalid,
    output logic                       pl1_tready,
    input  logic [DATA_WIDTH-1:0]      pl1_tdata,
    input  logic                       pl1_tlast,
    input  logic [TUSER_WIDTH-1:0]     pl1_tuser,

    input  logic                       pl2_tvalid,
    output logic                       pl2_tready,
    input  logic [DATA_WIDTH-1:0]      pl2_tdata,
    input  logic                       pl2_tlast,
    input  logic [TUSER_WIDTH-1:0]     pl2_tuser,

    input  logic                       pl3_tvalid,
    output logic                       pl3_tready,
    input  logic [DATA_WIDTH-1:0]      pl3_tdata,
    input  logic                       pl3_tlast,
    input  logic [TUSER_WIDTH-1:0]     pl3_tuser,

    input  logic                       ctx_valid,
    output logic                       ctx_ready,
    input  logic [CTX_WIDTH-1:0]       ctx_data,

    input  logic                       ring_in_valid,
    input  logic [31:0]                ring_in_data,
    output logic                       ring_out_valid,
    output logic [31:0]                ring_out_data,

    output logic                       wm0_awvalid,
    input  logic                       wm0_awready,
    output logic [ADDR_WIDTH-1:0]      wm0_awaddr,
    output logic [7:0]                 wm0_awlen,
    output logic [2:0]                 wm0_awsize,
    output logic [1:0]                 wm0_awburst,
    output logic [AXI_ID_WIDTH-1:0]    wm0_awid,
    output logic                       wm0_wvalid,
    input  logic                       wm0_wready,
    output logic [DATA_WIDTH-1:0]      wm0_wdata,
    output logic [STRB_WIDTH-1:0]      wm0_wstrb,
    output logic                       wm0_wlast,
    input  logic                       wm0_bvalid,
    output logic                       wm0_bready,
    input  logic [AXI_ID_WIDTH-1:0]    wm0_bid,
    input  logic [1:0]                 wm0_bresp,

    output logic                       wm1_awvalid,
    input  logic                       wm1_awready,
    output logic [ADDR_WIDTH-1:0]      wm1_awaddr,
    output logic [7:0]                 wm1_awlen,
    output logic [2:0]                 wm1_awsize,
    output logic [1:0]                 wm1_awburst,
    output logic [AXI_ID_WIDTH-1:0]    wm1_awid,
    output logic                       wm1_wvalid,
    input  logic                       wm1_wready,
    output logic [DATA_WIDTH-1:0]      wm1_wdata,
    output logic [STRB_WIDTH-1:0]      wm1_wstrb,
    output logic                       wm1_wlast,
    input  logic                       wm1_bvalid,
    output logic                       wm1_bready,
    input  logic [AXI_ID_WIDTH-1:0]    wm1_bid,
    input  logic [1:0]                 wm1_bresp,

    output logic                       wm2_awvalid,
    input  logic                       wm2_awready,
    output logic [ADDR_WIDTH-1:0]      wm2_awaddr,
    output logic [7:0]                 wm2_awlen,
    output logic [2:0]                 wm2_awsize,
    output logic [1:0]                 wm2_awburst,
    output logic [AXI_ID_WIDTH-1:0]    wm2_awid,
    output logic                       wm2_wvalid,
    input  logic                       wm2_wready,
    output logic [DATA_WIDTH-1:0]      wm2_wdata,
    output logic [STRB_WIDTH-1:0]      wm2_wstrb,
    output logic                       wm2_wlast,
    input  logic                       wm2_bvalid,
    output logic                       wm2_bready,
    input  logic [AXI_ID_WIDTH-1:0]    wm2_bid,
    input  logic [1:0]                 wm2_bresp,

    output logic                       wm3_awvalid,
    input  logic                       wm3_awready,
    output logic [ADDR_WIDTH-1:0]      wm3_awaddr,
    output logic [7:0]                 wm3_awlen,
    output logic [2:0]                 wm3_awsize,
    output logic [1:0]                 wm3_awburst,
    output logic [AXI_ID_WIDTH-1:0]    wm3_awid,
    output logic                       wm3_wvalid,
    input  logic                       wm3_wready,
    output logic [DATA_WIDTH-1:0]      wm3_wdata,
    output logic [STRB_WIDTH-1:0]      wm3_wstrb,
    output logic                       wm3_wlast,
    input  logic                       wm3_bvalid,
    output logic                       wm3_bready,
    input  logic [AXI_ID_WIDTH-1:0]    wm3_bid,
    input  logic [1:0]                 wm3_bresp,

    output logic                       cmpl_valid,
    input  logic                       cmpl_ready,
    output logic [CMPL_WIDTH-1:0]      cmpl_data,

    input  logic                       fence_req_valid,
    output logic                       fence_req_ready,
    input  logic [FENCE_REQ_WIDTH-1:0] fence_req_data,
    output logic                       fence_rel_valid,
    input  logic                       fence_rel_ready,
    output logic [FENCE_REL_WIDTH-1:0] fence_rel_data,

    input  logic [PT_WIDTH-1:0]        pt_in,
    output logic [PT_WIDTH-1:0]        pt_out
);

    // Synchronized resets
    logic                                   core_rst_n;
    logic                                   ring_rst_n;
    logic                                   core_rst_in_ring_n;
    logic                                   ring_rst_in_core_n;

    // Plane pins
    logic [PLANES-1:0]                      plane_tvalid;
    logic [PLANES-1:0]                      plane_tready;
    logic [PLANES-1:0][DATA_WIDTH-1:0]      plane_tdata;
    logic [PLANES-1:0]                      plane_tlast;
    logic [PLANES-1:0][TUSER_WIDTH-1:0]     plane_tuser;

    // Write master pins
    logic [MASTERS-1:0]                     wm_awvalid;
    logic [MASTERS-1:0]                     wm_awready;
    logic [MASTERS-1:0][ADDR_WIDTH-1:0]     wm_awaddr;
    logic [MASTERS-1:0][7:0]                wm_awlen;
    logic [MASTERS-1:0][2:0]                wm_awsize;
    logic [MASTERS-1:0][1:0]                wm_awburst;
    logic [MASTERS-1:0][AXI_ID_WIDTH-1:0]   wm_awid;
    logic [MASTERS-1:0]                     wm_wvalid;
    logic [MASTERS-1:0]                     wm_wready;
    logic [MASTERS-1:0][DATA_WIDTH-1:0]     wm_wdata;
    logic [MASTERS-1:0][STRB_WIDTH-1:0]     wm_wstrb;
    logic [MASTERS-1:0]                     wm_wlast;
    logic [MASTERS-1:0]                     wm_bvalid;
    logic [MASTERS-1:0]                     wm_bready;
    logic [MASTERS-1:0][AXI_ID_WIDTH-1:0]   wm_bid;
    logic [MASTERS-1:0][1:0]                wm_bresp;

    // Lookup requests and responses
    logic [PLANES-1:0]                      lk_valid;
    logic [PLANES-1:0]                      lk_ready;
    logic [PLANES-1:0][ID_WIDTH-1:0]        lk_id;
    logic [PLANES-1:0]                      lk_epoch;
    logic [PLANES-1:0][CHUNK_WIDTH-1:0]     lk_chunk;
    logic [PLANES-1:0][OFFSET_WIDTH-1:0]    lk_offset;
    logic [PLANES-1:0]                      lk_last;
    logic [PLANES-1:0]                      lk_imm_flag;
    logic [PLANES-1:0][IMM_WIDTH-1:0]       lk_imm;
    logic [PLANES-1:0]                      lr_valid;
    logic                                   lr_admit;
    logic [ADDR_WIDTH-1:0]                  lr_base;
    logic [BEATS_WIDTH-1:0]                 lr_beats;
    logic [STRB_WIDTH-1:0]                  lr_strb_last;
    logic [COUNT_WIDTH-1:0]                 lr_count;

    // Ack tracker slots
    logic [PLANES-1:0]                      at_open;
    logic [PLANES-1:0][2:0]                 at_open_slot;
    logic [PLANES-1:0][ID_WIDTH-1:0]        at_open_id;
    logic [PLANES-1:0]                      at_open_epoch;
    logic [PLANES-1:0][CHUNK_WIDTH-1:0]     at_open_chunk;
    logic [PLANES-1:0][COUNT_WIDTH-1:0]     at_open_count;
    logic [PLANES-1:0]                      at_burst;
    logic [PLANES-1:0][2:0]                 at_burst_slot;
    logic [PLANES-1:0]                      at_close;
    logic [PLANES-1:0][2:0]                 at_close_slot;
    logic [PLANES-1:0]                      at_close_bad;
    logic [PLANES-1:0][ACK_SLOTS-1:0]       at_free;

    // Crossbar frames and egress
    logic [1:0]                             frame_index;
    logic [2:0]                             frame_beat;
    logic                                   frame_run;
    logic [PLANES-1:0]                      eg_aw_valid;
    logic [PLANES-1:0][ADDR_WIDTH-1:0]      eg_aw_addr;
    logic [PLANES-1:0][7:0]                 eg_aw_len;
    logic [PLANES-1:0][AXI_ID_WIDTH-1:0]    eg_aw_id;
    logic [PLANES-1:0]                      eg_w_valid;
    logic [PLANES-1:0][DATA_WIDTH-1:0]      eg_w_data;
    logic [PLANES-1:0][STRB_WIDTH-1:0]      eg_w_strb;
    logic [PLANES-1:0]                      eg_w_last;
    logic [MASTERS-1:0]                     wm_room;
    logic [MASTERS-1:0]                     xm_aw_valid;
    logic [MASTERS-1:0][ADDR_WIDTH-1:0]     xm_aw_addr;
    logic [MASTERS-1:0][7:0]                xm_aw_len;
    logic [MASTERS-1:0][AXI_ID_WIDTH-1:0]   xm_aw_id;
    logic [MASTERS-1:0]                     xm_w_valid;
    logic [MASTERS-1:0][DATA_WIDTH-1:0]     xm_w_data;
    logic [MASTERS-1:0][STRB_WIDTH-1:0]     xm_w_strb;
    logic [MASTERS-1:0]                     xm_w_last;

    // Accepted B responses
    logic [MASTERS-1:0]                     b_valid;
    logic [MASTERS-1:0][AXI_ID_WIDTH-1:0]   b_id;
    logic [MASTERS-1:0][1:0]                b_resp;

    // Coverage updates and results
    logic [PLANES-1:0]                      cu_valid;
    logic [PLANES-1:0]                      cu_ready;
    logic [PLANES-1:0][ID_WIDTH-1:0]        cu_id;
    logic [PLANES-1:0]                      cu_epoch;
    logic [PLANES-1:0][CHUNK_WIDTH-1:0]     cu_chunk;
    logic [PLANES-1:0]                      cu_set;
    logic [PLANES-1:0]                      cu_error;
    logic [PLANES-1:0][COUNT_WIDTH-1:0]     cu_count;
    logic [3:0]                             cv_valid;
    logic [3:0][ID_WIDTH-1:0]               cv_id;
    logic [3:0]                             cv_full;
    logic [3:0]                             cv_error;
    logic [PLANES-1:0][ACK_SLOTS-1:0]       tracker_held_valid;
    logic [PLANES-1:0][ACK_SLOTS-1:0][ID_WIDTH-1:0] tracker_held_id;
    logic [PLANES-1:0][ACK_SLOTS-1:0]       tracker_held_epoch;
    logic [7:0]                             coverage_held_valid;
    logic [7:0][ID_WIDTH-1:0]               coverage_held_id;
    logic [7:0]                             coverage_held_epoch;
    logic                                   cov_init_done;

    // Message state and context events
    logic [MESSAGES-1:0]                    msg_outstanding;
    logic [MESSAGES-1:0]                    msg_epoch;
    logic [MESSAGES-1:0]                    msg_full;
    logic                                   ctxw_valid;
    logic [ID_WIDTH-1:0]                    ctxw_id;
    logic                                   ctxw_epoch;
    logic [ID_WIDTH-1:0]                    ctxw_pred_id;
    logic                                   ctxw_pred_valid;
    logic                                   adm_valid;
    logic [ID_WIDTH-1:0]                    adm_id;
    logic                                   adm_imm_flag;
    logic [IMM_WIDTH-1:0]                   adm_imm;
    logic                                   rec_rd_valid;
    logic                                   rec_rd_ready;
    logic [ID_WIDTH-1:0]                    rec_rd_id;
    logic                                   rec_rd_data_valid;
    logic [QP_WIDTH-1:0]                    rec_rd_qp;
    logic [LENGTH_WIDTH-1:0]                rec_rd_length;
    logic                                   acc_valid;
    logic [ID_WIDTH-1:0]                    acc_id;
    logic                                   acc_epoch;

    // Configuration and status
    logic [PLANES-1:0]                      cfg_plane_enable;
    logic [PLANES-1:0]                      ev_beats_in;
    logic [PLANES-1:0]                      ev_beat_error;
    logic [PLANES-1:0]                      ev_bresp_error;
    logic [PLANES-1:0][DROP_CAUSES-1:1]     ev_drop;
    logic                                   ev_ctx_reject;
    logic                                   ev_record;
    logic                                   ev_fence_release;

    // Register access across the clocks
    logic                                   ring_access_request;
    logic                                   ring_access_write;
    logic [15:0]                            ring_access_addr;
    logic [REG_WRITE_WIDTH-1:0]             ring_access_wdata;
    logic                                   ring_access_done;
    logic [1:0]                             ring_access_status;
    logic [31:0]                            ring_access_rdata;
    logic                                   reg_access_valid;
    logic                                   reg_access_write;
    logic [15:0]                            reg_access_addr;
    logic [REG_WRITE_WIDTH-1:0]             reg_access_wdata;
    logic                                   reg_access_done;
    logic [1:0]                             reg_access_status;
    logic [31:0]                            reg_access_rdata;

    // Scan chains are stitched after synthesis, so the RTL only ties their outputs.
    assign scan_out = '0;

    // Reset synchronizers, each reset into both domains
    wpe_reset_sync core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    wpe_reset_sync ring_reset_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_n)
    );

    wpe_reset_sync core_reset_ring_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_in_ring_n)
    );

    wpe_reset_sync ring_reset_core_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_in_core_n)
    );

    // Plane pins
    assign plane_tvalid = {pl3_tvalid, pl2_tvalid, pl1_tvalid, pl0_tvalid};
    assign plane_tdata = {pl3_tdata, pl2_tdata, pl1_tdata, pl0_tdata};
    assign plane_tlast = {pl3_tlast, pl2_tlast, pl1_tlast, pl0_tlast};
    assign plane_tuser = {pl3_tuser, pl2_tuser, pl1_tuser, pl0_tuser};
    assign pl0_tready = plane_tready[0];
    assign pl1_tready = plane_tready[1];
    assign pl2_tready = plane_tready[2];
    assign pl3_tready = plane_tready[3];

    // Write master pins
    assign wm_awready = {wm3_awready, wm2_awready, wm1_awready, wm0_awready};
    assign wm_wready = {wm3_wready, wm2_wready, wm1_wready, wm0_wready};
    assign wm_bvalid = {wm3_bvalid, wm2_bvalid, wm1_bvalid, wm0_bvalid};
    assign wm_bid = {wm3_bid, wm2_bid, wm1_bid, wm0_bid};
    assign wm_bresp = {wm3_bresp, wm2_bresp, wm1_bresp, wm0_bresp};
    assign wm0_awvalid = wm_awvalid[0];
    assign wm0_awaddr = wm_awaddr[0];
    assign wm0_awlen = wm_awlen[0];
    assign wm0_awsize = wm_awsize[0];
    assign wm0_awburst = wm_awburst[0];
    assign wm0_awid = wm_awid[0];
    assign wm0_wvalid = wm_wvalid[0];
    assign wm0_wdata = wm_wdata[0];
    assign wm0_wstrb = wm_wstrb[0];
    assign wm0_wlast = wm_wlast[0];
    assign wm0_bready = wm_bready[0];

    assign wm1_awvalid = wm_awvalid[1];
    assign wm1_awaddr = wm_awaddr[1];
    assign wm1_awlen = wm_awlen[1];
    assign wm1_awsize = wm_awsize[1];
    assign wm1_awburst = wm_awburst[1];
    assign wm1_awid = wm_awid[1];
    assign wm1_wvalid = wm_wvalid[1];
    assign wm1_wdata = wm_wdata[1];
    assign wm1_wstrb = wm_wstrb[1];
    assign wm1_wlast = wm_wlast[1];
    assign wm1_bready = wm_bready[1];

    assign wm2_awvalid = wm_awvalid[2];
    assign wm2_awaddr = wm_awaddr[2];
    assign wm2_awlen = wm_awlen[2];
    assign wm2_awsize = wm_awsize[2];
    assign wm2_awburst = wm_awburst[2];
    assign wm2_awid = wm_awid[2];
    assign wm2_wvalid = wm_wvalid[2];
    assign wm2_wdata = wm_wdata[2];
    assign wm2_wstrb = wm_wstrb[2];
    assign wm2_wlast = wm_wlast[2];
    assign wm2_bready = wm_bready[2];

    assign wm3_awvalid = wm_awvalid[3];
    assign wm3_awaddr = wm_awaddr[3];
    assign wm3_awlen = wm_awlen[3];
    assign wm3_awsize = wm_awsize[3];
    assign wm3_awburst = wm_awburst[3];
    assign wm3_awid = wm_awid[3];
    assign wm3_wvalid = wm_wvalid[3];
    assign wm3_wdata = wm_wdata[3];
    assign wm3_wstrb = wm_wstrb[3];
    assign wm3_wlast = wm_wlast[3];
    assign wm3_bready = wm_bready[3];

    // Plane ingress
    for (genvar p = 0; p < PLANES; p++) begin : plane
        wpe_plane_ingress #(.PLANE(p)) ingress (
            .clk            (clk_core),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .cfg_enable     (cfg_plane_enable[p]),
            .cov_init_done  (cov_init_done),
            .s_tvalid       (plane_tvalid[p]),
            .s_tready       (plane_tready[p]),
            .s_tdata        (plane_tdata[p]),
            .s_tlast        (plane_tlast[p]),
            .s_tuser        (plane_tuser[p]),
            .lk_valid       (lk_valid[p]),
            .lk_ready       (lk_ready[p]),
            .lk_id          (lk_id[p]),
            .lk_epoch       (lk_epoch[p]),
            .lk_chunk       (lk_chunk[p]),
            .lk_offset      (lk_offset[p]),
            .lk_last        (lk_last[p]),
            .lk_imm_flag    (lk_imm_flag[p]),
            .lk_imm         (lk_imm[p]),
            .lr_valid       (lr_valid[p]),
            .lr_admit       (lr_admit),
            .lr_base        (lr_base),
            .lr_beats       (lr_beats),
            .lr_strb_last   (lr_strb_last),
            .lr_count       (lr_count),
            .at_open        (at_open[p]),
            .at_open_slot   (at_open_slot[p]),
            .at_open_id     (at_open_id[p]),
            .at_open_epoch  (at_open_epoch[p]),
            .at_open_chunk  (at_open_chunk[p]),
            .at_open_count  (at_open_count[p]),
            .at_burst       (at_burst[p]),
            .at_burst_slot  (at_burst_slot[p]),
            .at_close       (at_close[p]),
            .at_close_slot  (at_close_slot[p]),
            .at_close_bad   (at_close_bad[p]),
            .at_free        (at_free[p]),
            .frame_index    (frame_index),
            .frame_beat     (frame_beat),
            .frame_run      (frame_run),
            .eg_aw_valid    (eg_aw_valid[p]),
            .eg_aw_addr     (eg_aw_addr[p]),
            .eg_aw_len      (eg_aw_len[p]),
            .eg_aw_id       (eg_aw_id[p]),
            .eg_w_valid     (eg_w_valid[p]),
            .eg_w_data      (eg_w_data[p]),
            .eg_w_strb      (eg_w_strb[p]),
            .eg_w_last      (eg_w_last[p]),
            .ev_beats_in    (ev_beats_in[p]),
            .ev_beat_error  (ev_beat_error[p])
        );

        wpe_ack_tracker #(.PLANE(p)) ack_tracker (
            .clk            (clk_core),
            .rst_n          (core_rst_n),
            .at_open        (at_open[p]),
            .at_open_slot   (at_open_slot[p]),
            .at_open_id     (at_open_id[p]),
            .at_open_epoch  (at_open_epoch[p]),
            .at_open_chunk  (at_open_chunk[p]),
            .at_open_count  (at_open_count[p]),
            .at_burst       (at_burst[p]),
            .at_burst_slot  (at_burst_slot[p]),
            .at_close       (at_close[p]),
            .at_close_slot  (at_close_slot[p]),
            .at_close_bad   (at_close_bad[p]),
            .at_free        (at_free[p]),
            .b_valid        (b_valid),
            .b_id           (b_id),
            .b_resp         (b_resp),
            .cu_valid       (cu_valid[p]),
            .cu_ready       (cu_ready[p]),
            .cu_id          (cu_id[p]),
            .cu_epoch       (cu_epoch[p]),
            .cu_chunk       (cu_chunk[p]),
            .cu_set         (cu_set[p]),
            .cu_error       (cu_error[p]),
            .cu_count       (cu_count[p]),
            .held_valid     (tracker_held_valid[p]),
            .held_id        (tracker_held_id[p]),
            .held_epoch     (tracker_held_epoch[p]),
            .ev_bresp_error (ev_bresp_error[p])
        );
    end

    // Context lookup
    wpe_context context_lookup (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .cov_init_done     (cov_init_done),
        .ctx_valid         (ctx_valid),
        .ctx_ready         (ctx_ready),
        .ctx_data          (ctx_data),
        .lk_valid          (lk_valid),
        .lk_ready          (lk_ready),
        .lk_id             (lk_id),
        .lk_epoch          (lk_epoch),
        .lk_chunk          (lk_chunk),
        .lk_offset         (lk_offset),
        .lk_last           (lk_last),
        .lk_imm_flag       (lk_imm_flag),
        .lk_imm            (lk_imm),
        .lr_valid          (lr_valid),
        .lr_admit          (lr_admit),
        .lr_base           (lr_base),
        .lr_beats          (lr_beats),
        .lr_strb_last      (lr_strb_last),
        .lr_count          (lr_count),
        .ctxw_valid        (ctxw_valid),
        .ctxw_id           (ctxw_id),
        .ctxw_epoch        (ctxw_epoch),
        .ctxw_pred_id      (ctxw_pred_id),
        .ctxw_pred_valid   (ctxw_pred_valid),
        .adm_valid         (adm_valid),
        .adm_id            (adm_id),
        .adm_imm_flag      (adm_imm_flag),
        .adm_imm           (adm_imm),
        .msg_outstanding   (msg_outstanding),
        .msg_epoch         (msg_epoch),
        .msg_full          (msg_full),
        .rec_rd_valid      (rec_rd_valid),
        .rec_rd_ready      (rec_rd_ready),
        .rec_rd_id         (rec_rd_id),
        .rec_rd_data_valid (rec_rd_data_valid),
        .rec_rd_qp         (rec_rd_qp),
        .rec_rd_length     (rec_rd_length),
        .ev_drop           (ev_drop),
        .ev_ctx_reject     (ev_ctx_reject)
    );

    // Crossbar and write masters
    wpe_crossbar crossbar (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .frame_index (frame_index),
        .frame_beat  (frame_beat),
        .frame_run   (frame_run),
        .eg_aw_valid (eg_aw_valid),
        .eg_aw_addr  (eg_aw_addr),
        .eg_aw_len   (eg_aw_len),
        .eg_aw_id    (eg_aw_id),
        .eg_w_valid  (eg_w_valid),
        .eg_w_data   (eg_w_data),
        .eg_w_strb   (eg_w_strb),
        .eg_w_last   (eg_w_last),
        .wm_room     (wm_room),
        .xm_aw_valid (xm_aw_valid),
        .xm_aw_addr  (xm_aw_addr),
        .xm_aw_len   (xm_aw_len),
        .xm_aw_id    (xm_aw_id),
        .xm_w_valid  (xm_w_valid),
        .xm_w_data   (xm_w_data),
        .xm_w_strb   (xm_w_strb),
        .xm_w_last   (xm_w_last)
    );

    for (genvar m = 0; m < MASTERS; m++) begin : master
        wpe_write_master write_master (
            .clk         (clk_core),
            .rst_n       (core_rst_n),
            .scan_en     (scan_en),
            .in_aw_valid (xm_aw_valid[m]),
            .in_aw_addr  (xm_aw_addr[m]),
            .in_aw_len   (xm_aw_len[m]),
            .in_aw_id    (xm_aw_id[m]),
            .in_w_valid  (xm_w_valid[m]),
            .in_w_data   (xm_w_data[m]),
            .in_w_strb   (xm_w_strb[m]),
            .in_w_last   (xm_w_last[m]),
            .room        (wm_room[m]),
            .awvalid     (wm_awvalid[m]),
            .awready     (wm_awready[m]),
            .awaddr      (wm_awaddr[m]),
            .awlen       (wm_awlen[m]),
            .awsize      (wm_awsize[m]),
            .awburst     (wm_awburst[m]),
            .awid        (wm_awid[m]),
            .wvalid      (wm_wvalid[m]),
            .wready      (wm_wready[m]),
            .wdata       (wm_wdata[m]),
            .wstrb       (wm_wstrb[m]),
            .wlast       (wm_wlast[m]),
            .bvalid      (wm_bvalid[m]),
            .bready      (wm_bready[m]),
            .bid         (wm_bid[m]),
            .bresp       (wm_bresp[m]),
            .b_valid     (b_valid[m]),
            .b_id        (b_id[m]),
            .b_resp      (b_resp[m])
        );
    end

    // Coverage
    wpe_coverage coverage (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .cu_valid        (cu_valid),
        .cu_ready        (cu_ready),
        .cu_id           (cu_id),
        .cu_epoch        (cu_epoch),
        .cu_chunk        (cu_chunk),
        .cu_set          (cu_set),
        .cu_error        (cu_error),
        .cu_count        (cu_count),
        .msg_outstanding (msg_outstanding),
        .msg_epoch       (msg_epoch),
        .msg_full        (msg_full),
        .cv_valid        (cv_valid),
        .cv_id           (cv_id),
        .cv_full         (cv_full),
        .cv_error        (cv_error),
        .held_valid      (coverage_held_valid),
        .held_id         (coverage_held_id),
        .held_epoch      (coverage_held_epoch),
        .cov_init_done   (cov_init_done)
    );

    // Completion records
    wpe_completion completion (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .ctxw_valid        (ctxw_valid),
        .ctxw_id           (ctxw_id),
        .ctxw_epoch        (ctxw_epoch),
        .ctxw_pred_id      (ctxw_pred_id),
        .ctxw_pred_valid   (ctxw_pred_valid),
        .adm_valid         (adm_valid),
        .adm_id            (adm_id),
        .adm_imm_flag      (adm_imm_flag),
        .adm_imm           (adm_imm),
        .msg_outstanding   (msg_outstanding),
        .msg_epoch         (msg_epoch),
        .msg_full          (msg_full),
        .cv_valid          (cv_valid),
        .cv_id             (cv_id),
        .cv_full           (cv_full),
        .cv_error          (cv_error),
        .tracker_held_valid  (tracker_held_valid),
        .tracker_held_id     (tracker_held_id),
        .tracker_held_epoch  (tracker_held_epoch),
        .coverage_held_valid (coverage_held_valid),
        .coverage_held_id    (coverage_held_id),
        .coverage_held_epoch (coverage_held_epoch),
        .rec_rd_valid      (rec_rd_valid),
        .rec_rd_ready      (rec_rd_ready),
        .rec_rd_id         (rec_rd_id),
        .rec_rd_data_valid (rec_rd_data_valid),
        .rec_rd_qp         (rec_rd_qp),
        .rec_rd_length     (rec_rd_length),
        .cmpl_valid        (cmpl_valid),
        .cmpl_ready        (cmpl_ready),
        .cmpl_data         (cmpl_data),
        .acc_valid         (acc_valid),
        .acc_id            (acc_id),
        .acc_epoch         (acc_epoch),
        .ev_record         (ev_record)
    );

    // Fence tracker
    wpe_fence #(.ENTRIES(FENCE_ENTRIES)) fence (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .fence_req_valid  (fence_req_valid),
        .fence_req_ready  (fence_req_ready),
        .fence_req_data   (fence_req_data),
        .fence_rel_valid  (fence_rel_valid),
        .fence_rel_ready  (fence_rel_ready),
        .fence_rel_data   (fence_rel_data),
        .acc_valid        (acc_valid),
        .acc_id           (acc_id),
        .acc_epoch        (acc_epoch),
        .msg_outstanding  (msg_outstanding),
        .msg_epoch        (msg_epoch),
        .ev_fence_release (ev_fence_release)
    );

    // Register ring
    wpe_ring_node ring_node (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .access_request (ring_access_request),
        .access_write   (ring_access_write),
        .access_addr    (ring_access_addr),
        .access_wdata   (ring_access_wdata),
        .access_done    (ring_access_done),
        .access_status  (ring_access_status),
        .access_rdata   (ring_access_rdata)
    );

    wpe_cdc_handshake register_crossing (
        .ring_clk           (clk_ring),
        .ring_rst_n         (ring_rst_n),
        .core_rst_in_ring_n (core_rst_in_ring_n),
        .ring_request       (ring_access_request),
        .ring_write         (ring_access_write),
        .ring_addr          (ring_access_addr),
        .ring_wdata         (ring_access_wdata),
        .ring_done          (ring_access_done),
        .ring_status        (ring_access_status),
        .ring_rdata         (ring_access_rdata),
        .core_clk           (clk_core),
        .core_rst_n         (core_rst_n),
        .ring_rst_in_core_n (ring_rst_in_core_n),
        .core_access_valid  (reg_access_valid),
        .core_access_write  (reg_access_write),
        .core_access_addr   (reg_access_addr),
        .core_access_wdata  (reg_access_wdata),
        .core_access_done   (reg_access_done),
        .core_access_status (reg_access_status),
        .core_access_rdata  (reg_access_rdata)
    );

    wpe_regs registers (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .access_valid     (reg_access_valid),
        .access_write     (reg_access_write),
        .access_addr      (reg_access_addr),
        .access_wdata     (reg_access_wdata),
        .access_done      (reg_access_done),
        .access_status    (reg_access_status),
        .access_rdata     (reg_access_rdata),
        .cfg_plane_enable (cfg_plane_enable),
        .ev_beats_in      (ev_beats_in),
        .ev_beat_error    (ev_beat_error),
        .ev_bresp_error   (ev_bresp_error),
        .ev_drop          (ev_drop),
        .ev_ctx_reject    (ev_ctx_reject),
        .ev_record        (ev_record),
        .ev_fence_release (ev_fence_release)
    );

    // Pass-through bus
    wpe_passthrough #(.WIDTH(PT_WIDTH)) passthrough (
        .clk    (clk_core),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

endmodule
