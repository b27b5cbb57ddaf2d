// Shared sizes, field positions and codes of the write placement engine
package wpe_pkg;

    // Sizes
    localparam int FENCE_ENTRIES = 32;
    localparam int PLANES = 4;
    localparam int MASTERS = 4;
    localparam int MESSAGES = 256;
    localparam int ACK_SLOTS = 8;
    localparam int DATA_WIDTH = 256;
    localparam int STRB_WIDTH = 32;
    localparam int ADDR_WIDTH = 64;
    localparam int PT_WIDTH = 576;
    localparam int SCAN_CHAINS = 8;

    // Register ring
    localparam int REG_WRITE_WIDTH = 4;

    // Fixed latencies between units, in clk_core cycles. A fence must not be judged before its
    // message's context write has reached the completion unit, so FENCE_JUDGE_DELAY stays at or
    // above CTX_WRITE_LATENCY.
    localparam int CTX_WRITE_LATENCY = 4;
    localparam int FENCE_JUDGE_DELAY = 4;

    // Field widths
    localparam int ID_WIDTH = 8;
    localparam int CHUNK_WIDTH = 6;
    localparam int OFFSET_WIDTH = 18;
    localparam int IMM_WIDTH = 32;
    localparam int QP_WIDTH = 20;
    localparam int LENGTH_WIDTH = 19;
    localparam int COUNT_WIDTH = 7;
    localparam int TAG_WIDTH = 24;
    localparam int AXI_ID_WIDTH = 5;
    localparam int BEATS_WIDTH = 8;

    // Port widths
    localparam int TUSER_WIDTH = 67;
    localparam int CTX_WIDTH = 128;
    localparam int CMPL_WIDTH = 128;
    localparam int FENCE_REQ_WIDTH = 53;
    localparam int FENCE_REL_WIDTH = 44;

    // tuser, sampled with the first beat of a chunk
    localparam int TUSER_ID_LSB = 0;
    localparam int TUSER_CHUNK_LSB = 8;
    localparam int TUSER_OFFSET_LSB = 14;
    localparam int TUSER_LAST_BIT = 32;
    localparam int TUSER_IMM_FLAG_BIT = 33;
    localparam int TUSER_IMM_LSB = 34;
    localparam int TUSER_EPOCH_BIT = 66;

    // ctx_data
    localparam int CTX_ID_LSB = 0;
    localparam int CTX_EPOCH_BIT = 8;
    localparam int CTX_BASE_LSB = 9;
    localparam int CTX_LENGTH_LSB = 73;
    localparam int CTX_COUNT_LSB = 92;
    localparam int CTX_QP_LSB = 99;
    localparam int CTX_PRED_ID_LSB = 119;
    localparam int CTX_PRED_VALID_BIT = 127;

    // cmpl_data, bits 127:82 are zero
    localparam int CMPL_ID_LSB = 0;
    localparam int CMPL_EPOCH_BIT = 8;
    localparam int CMPL_QP_LSB = 9;
    localparam int CMPL_LENGTH_LSB = 29;
    localparam int CMPL_IMM_LSB = 48;
    localparam int CMPL_IMM_FLAG_BIT = 80;
    localparam int CMPL_ERROR_BIT = 81;

    // fence_req_data and fence_rel_data
    localparam int FENCE_TAG_LSB = 0;
    localparam int FENCE_QP_LSB = 24;
    localparam int FENCE_ID_LSB = 44;
    localparam int FENCE_EPOCH_BIT = 52;

    // Drop causes at lookup, as carried on lr_cause and indexing ev_drop
    localparam int DROP_CAUSES = 7;
    localparam logic [2:0] CAUSE_ADMIT = 3'd0;
    localparam logic [2:0] CAUSE_NO_CONTEXT = 3'd1;
    localparam logic [2:0] CAUSE_EPOCH = 3'd2;
    localparam logic [2:0] CAUSE_CHUNK_INDEX = 3'd3;
    localparam logic [2:0] CAUSE_OFFSET = 3'd4;
    localparam logic [2:0] CAUSE_FINAL_FLAGS = 3'd5;
    localparam logic [2:0] CAUSE_FULL = 3'd6;

    // AXI constants
    localparam logic [2:0] AXI_SIZE_32_BYTES = 3'd5;
    localparam logic [1:0] AXI_BURST_INCR = 2'd1;
    localparam logic [1:0] AXI_RESP_OKAY = 2'd0;

endpackage
