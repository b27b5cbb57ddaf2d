// Context unit: owns the context SRAM, takes context writes from the ctx port
// and answers the four planes' lookups. A context write has the SRAM first, so
// it reaches the completion unit exactly CTX_WRITE_LATENCY cycles after its
// handshake. A lookup reads the SRAM and the completion unit's per-message
// state, checks the chunk descriptor, and returns the message base address,
// the chunk's beat count and final strobe, or the cause of the drop.
module wpe_context (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  cov_init_done,

    // Context write port
    input  logic                  ctx_valid,
    output logic                  ctx_ready,
    input  logic [127:0]          ctx_data,

    // Lookup requests, one per plane
    input  logic [3:0]            lk_valid,
    output logic [3:0]            lk_ready,
    input  logic [3:0][7:0]       lk_id,
    input  logic [3:0]            lk_epoch,
    input  logic [3:0][5:0]       lk_chunk,
    input  logic [3:0][17:0]      lk_offset,
    input  logic [3:0]            lk_last,
    input  logic [3:0]            lk_imm_flag,
    input  logic [3:0][31:0]      lk_imm,

    // Lookup responses, fields shared by the planes
    output logic [3:0]            lr_valid,
    output logic                  lr_admit,
    output logic [63:0]           lr_base,
    output logic [7:0]            lr_beats,
    output logic [31:0]           lr_strb_last,
    output logic [6:0]            lr_count,

    // Context write and admission to the completion unit
    output logic                  ctxw_valid,
    output logic [7:0]            ctxw_id,
    output logic                  ctxw_epoch,
    output logic [7:0]            ctxw_pred_id,
    output logic                  ctxw_pred_valid,
    output logic                  adm_valid,
    output logic [7:0]            adm_id,
    output logic                  adm_imm_flag,
    output logic [31:0]           adm_imm,

    // Per-message state from the completion unit
    input  logic [255:0]          msg_outstanding,
    input  logic [255:0]          msg_epoch,
    input  logic [255:0]          msg_full,

    // Record field read for the completion unit
    input  logic                  rec_rd_valid,
    output logic                  rec_rd_ready,
    input  logic [7:0]            rec_rd_id,
    output logic                  rec_rd_data_valid,
    output logic [19:0]           rec_rd_qp,
    output logic [18:0]           rec_rd_length,

    // Events
    output logic [3:0][6:1]       ev_drop,
    output logic                  ev_ctx_reject
);

    localparam int WRITE_STAGES = wpe_pkg::CTX_WRITE_LATENCY;

    // Context word fields
    typedef struct packed {
        logic        pred_valid;
        logic [7:0]  pred_id;
        logic [19:0] qp;
        logic [6:0]  count;
        logic [18:0] length;
        logic [63:0] base;
        logic        epoch;
        logic [7:0]  id;
    } context_word_t;

    context_word_t                   write_word;
    logic                            write_valid;
    logic                            write_busy;
    logic                            write_malformed;
    logic [7:0]                      write_chunks;
    logic [WRITE_STAGES:2]           stage_valid;
    context_word_t [WRITE_STAGES:2]  stage_word;

    logic                            sram_ce;
    logic                            sram_we;
    logic [7:0]                      sram_addr;
    context_word_t                   sram_rdata;

    logic [1:0]                      round_robin;
    logic [1:0]                      grant_plane;
    logic                            grant_valid;
    logic                            record_grant;

    logic                            lookup_valid;
    logic [1:0]                      lookup_plane;
    logic [7:0]                      lookup_id;
    logic                            lookup_epoch;
    logic [5:0]                      lookup_chunk;
    logic [17:0]                     lookup_offset;
    logic                            lookup_last;
    logic                            lookup_imm_flag;
    logic [31:0]                     lookup_imm;

    logic                            is_final;
    logic [7:0]                      final_beats;
    logic [2:0]                      cause;
    logic [3:0][6:1]                 drop_events;

    // Port register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctx_ready <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            ctx_ready <= cov_init_done;
            write_valid <= ctx_valid && ctx_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (ctx_valid && ctx_ready) begin
            write_word <= ctx_data;
        end
    end

    // Write checks
    assign write_chunks = {1'b0, write_word.length[18:12]} + {7'd0, |write_word.length[11:0]};
    assign write_malformed = write_word.length == 19'd0
                          || (write_word.length[18] && |write_word.length[17:0])
                          || write_chunks != {1'b0, write_word.count}
                          || |write_word.base[4:0];

    always_comb begin
        write_busy = msg_outstanding[write_word.id];
        for (int k = 2; k <= WRITE_STAGES; k++) begin
            if (stage_valid[k] && stage_word[k].id == write_word.id) begin
                write_busy = 1'b1;
            end
        end
    end

    // Accepted writes, stage 2 writes the SRAM and the last stage drives ctxw
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
            ev_ctx_reject <= 1'b0;
        end else begin
            stage_valid[2] <= write_valid && !write_busy && !write_malformed;
            for (int k = 3; k <= WRITE_STAGES; k++) begin
                stage_valid[k] <= stage_valid[k - 1];
            end
            ev_ctx_reject <= write_valid && (write_busy || write_malformed);
        end
    end

    always_ff @(posedge clk) begin
        stage_word[2] <= write_word;
        for (int k = 3; k <= WRITE_STAGES; k++) begin
            stage_word[k] <= stage_word[k - 1];
        end
    end

    assign ctxw_valid = stage_valid[WRITE_STAGES];
    assign ctxw_id = stage_word[WRITE_STAGES].id;
    assign ctxw_epoch = stage_word[WRITE_STAGES].epoch;
    assign ctxw_pred_id = stage_word[WRITE_STAGES].pred_id;
    assign ctxw_pred_valid = stage_word[WRITE_STAGES].pred_valid;

    // SRAM port: context write, then record read, then lookups
    assign rec_rd_ready = !stage_valid[2];
    assign record_grant = rec_rd_valid && !stage_valid[2];

    always_comb begin
        grant_valid = 1'b0;
        grant_plane = round_robin;
        for (int i = 3; i >= 0; i--) begin
            if (lk_valid[2'(round_robin + 2'(i))]) begin
                grant_valid = 1'b1;
                grant_plane = 2'(round_robin + 2'(i));
            end
        end
        grant_valid = grant_valid && !stage_valid[2] && !rec_rd_valid;
    end

    always_comb begin
        lk_ready = '0;
        lk_ready[grant_plane] = grant_valid;
    end

    assign sram_ce = stage_valid[2] || record_grant || grant_valid;
    assign sram_we = stage_valid[2];
    assign sram_addr = stage_valid[2] ? stage_word[2].id : (rec_rd_valid ? rec_rd_id : lk_id[grant_plane]);

    wpe_sram_256x128 context_memory (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (stage_word[2]),
        .rdata (sram_rdata)
    );

    // Lookup request register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            round_robin <= 2'd0;
            lookup_valid <= 1'b0;
            rec_rd_data_valid <= 1'b0;
        end else begin
            lookup_valid <= grant_valid;
            rec_rd_data_valid <= record_grant;
            if (grant_valid) begin
                round_robin <= grant_plane + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        lookup_plane <= grant_plane;
        lookup_id <= lk_id[grant_plane];
        lookup_epoch <= lk_epoch[grant_plane];
        lookup_chunk <= lk_chunk[grant_plane];
        lookup_offset <= lk_offset[grant_plane];
        lookup_last <= lk_last[grant_plane];
        lookup_imm_flag <= lk_imm_flag[grant_plane];
        lookup_imm <= lk_imm[grant_plane];
    end

    assign rec_rd_qp = sram_rdata.qp;
    assign rec_rd_length = sram_rdata.length;

    // Descriptor checks, in the order of the cause codes
    assign is_final = {1'b0, lookup_chunk} == sram_rdata.count - 7'd1;

    always_comb begin
        if (!msg_outstanding[lookup_id]) begin
            cause = wpe_pkg::CAUSE_NO_CONTEXT;
        end else if (lookup_epoch != msg_epoch[lookup_id]) begin
            cause = wpe_pkg::CAUSE_EPOCH;
        end else if ({1'b0, lookup_chunk} >= sram_rdata.count) begin
            cause = wpe_pkg::CAUSE_CHUNK_INDEX;
        end else if (lookup_offset != {lookup_chunk, 12'd0}) begin
            cause = wpe_pkg::CAUSE_OFFSET;
        end else if (lookup_last != is_final || (lookup_imm_flag && !is_final)) begin
            cause = wpe_pkg::CAUSE_FINAL_FLAGS;
        end else if (msg_full[lookup_id]) begin
            cause = wpe_pkg::CAUSE_FULL;
        end else begin
            cause = wpe_pkg::CAUSE_ADMIT;
        end
    end

    // Final beats. An admitted chunk has offset = index x 4096 and the final
    // index is count - 1, so only the low 12 bits of the length matter.
    assign final_beats = {1'b0, sram_rdata.length[11:5]} + 8'(|sram_rdata.length[4:0]);

    // Response and admission
    for (genvar p = 0; p < 4; p++) begin : drop_plane
        for (genvar c = 1; c < 7; c++) begin : drop_cause
            assign drop_events[p][c] = lookup_valid && lookup_plane == 2'(p) && cause == 3'(c);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lr_valid <= '0;
            adm_valid <= 1'b0;
            ev_drop <= '0;
        end else begin
            lr_valid <= lookup_valid ? 4'(1) << lookup_plane : 4'd0;
            ev_drop <= drop_events;
            adm_valid <= lookup_valid && cause == wpe_pkg::CAUSE_ADMIT;
        end
    end

    always_ff @(posedge clk) begin
        lr_admit <= cause == wpe_pkg::CAUSE_ADMIT;
        lr_base <= sram_rdata.base;
        lr_beats <= is_final && |sram_rdata.length[11:0] ? final_beats : 8'd128;
        for (int i = 0; i < 32; i++) begin
            lr_strb_last[i] <= !is_final || sram_rdata.length[4:0] == 5'd0 || 5'(i) < sram_rdata.length[4:0];
        end
        lr_count <= sram_rdata.count;
        adm_id <= lookup_id;
        adm_imm_flag <= lookup_imm_flag;
        adm_imm <= lookup_imm;
    end

endmodule
