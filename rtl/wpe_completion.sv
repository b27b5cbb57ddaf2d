// We keep a few flags for each of the 256 messages and decide completion for
// one candidate at a time. A coverage result that leaves a message full, or the
// accept of the predecessor it waits for, marks the message pending, and the
// candidate comes from that coverage result or from a search over the pending
// flags. The candidate reads its immediate from the completion SRAM and its
// queue pair and length from the context SRAM. It becomes a record if it is
// full, waits for no predecessor, and no chunk of it is held anywhere between
// the admission and coverage cycle 3.
module wpe_completion (
    input  logic                                    clk,
    input  logic                                    rst_n,
    input  logic                                    scan_en,

    // Context writes
    input  logic                                    ctxw_valid,
    input  logic [wpe_pkg::ID_WIDTH-1:0]            ctxw_id,
    input  logic                                    ctxw_epoch,
    input  logic [wpe_pkg::ID_WIDTH-1:0]            ctxw_pred_id,
    input  logic                                    ctxw_pred_valid,

    // Admitted chunks
    input  logic                                    adm_valid,
    input  logic [wpe_pkg::ID_WIDTH-1:0]            adm_id,
    input  logic                                    adm_imm_flag,
    input  logic [wpe_pkg::IMM_WIDTH-1:0]           adm_imm,

    // Message state, to the context and coverage units and the fence tracker
    output logic [wpe_pkg::MESSAGES-1:0]            msg_outstanding,
    output logic [wpe_pkg::MESSAGES-1:0]            msg_epoch,
    output logic [wpe_pkg::MESSAGES-1:0]            msg_full,

    // Coverage results, one per bank
    input  logic [3:0]                              cv_valid,
    input  logic [3:0][wpe_pkg::ID_WIDTH-1:0]       cv_id,
    input  logic [3:0]                              cv_full,
    input  logic [3:0]                              cv_error,

    // Chunks held by the ack trackers and by coverage cycles 2 and 3
    input  logic [wpe_pkg::PLANES-1:0][wpe_pkg::ACK_SLOTS-1:0]                        tracker_held_valid,
    input  logic [wpe_pkg::PLANES-1:0][wpe_pkg::ACK_SLOTS-1:0][wpe_pkg::ID_WIDTH-1:0] tracker_held_id,
    input  logic [wpe_pkg::PLANES-1:0][wpe_pkg::ACK_SLOTS-1:0]                        tracker_held_epoch,
    input  logic [7:0]                              coverage_held_valid,
    input  logic [7:0][wpe_pkg::ID_WIDTH-1:0]       coverage_held_id,
    input  logic [7:0]                              coverage_held_epoch,

    // Queue pair and length of a record, from the context SRAM
    output logic                                    rec_rd_valid,
    input  logic                                    rec_rd_ready,
    output logic [wpe_pkg::ID_WIDTH-1:0]            rec_rd_id,
    input  logic                                    rec_rd_data_valid,
    input  logic [wpe_pkg::QP_WIDTH-1:0]            rec_rd_qp,
    input  logic [wpe_pkg::LENGTH_WIDTH-1:0]        rec_rd_length,

    // Completion record port
    output logic                                    cmpl_valid,
    input  logic                                    cmpl_ready,
    output logic [wpe_pkg::CMPL_WIDTH-1:0]          cmpl_data,

    // Record accepted, one cycle after the port handshake
    output logic                                    acc_valid,
    output logic [wpe_pkg::ID_WIDTH-1:0]            acc_id,
    output logic                                    acc_epoch,

    output logic                                    ev_record
);

    localparam int MESSAGES = wpe_pkg::MESSAGES;
    localparam int ID_WIDTH = wpe_pkg::ID_WIDTH;
    localparam int PLANES = wpe_pkg::PLANES;
    localparam int SLOTS = wpe_pkg::ACK_SLOTS;
    localparam int GROUPS = 16;
    localparam int GROUP_SIZE = 16;
    localparam int SLICES = 4;
    localparam int SLICE_SIZE = MESSAGES / SLICES;
    localparam int LINK_COPIES = 8;
    localparam int LINK_SIZE = MESSAGES / LINK_COPIES;
    localparam int RECORD_WIDTH = 82;

    // Select sources: context write, accept, immediate admit, four banks
    localparam int SOURCES = 7;
    localparam int SOURCE_CONTEXT = 0;
    localparam int SOURCE_ACCEPT = 1;
    localparam int SOURCE_IMMEDIATE = 2;
    localparam int SOURCE_BANK = 3;

    // Per-message state
    logic [MESSAGES-1:0]                        outstanding;
    logic [MESSAGES-1:0]                        epoch;
    logic [MESSAGES-1:0]                        full;
    logic [MESSAGES-1:0]                        error;
    logic [MESSAGES-1:0]                        imm_flag;
    logic [MESSAGES-1:0]                        waiting;
    logic [MESSAGES-1:0]                        pending;
    logic [MESSAGES-1:0][ID_WIDTH-1:0]          predecessor;

    assign msg_outstanding = outstanding;
    assign msg_epoch = epoch;
    assign msg_full = full;

    logic                                       accept_valid;
    logic [ID_WIDTH-1:0]                        accept_id;
    logic                                       check_valid;
    logic [ID_WIDTH-1:0]                        check_id;
    logic [MESSAGES-1:0]                        check_onehot;
    logic                                       check_done;
    logic                                       check_conclude;
    logic                                       take;
    logic [SLICES-1:0]                          slice_take;
    logic [SLICES-1:0]                          slice_conclude;

    // One-hot message selects, predecoded from two nibbles
    logic [SOURCES-1:0]                         source_valid;
    logic [SOURCES-1:0][ID_WIDTH-1:0]           source_id;
    logic [SOURCES-1:0][15:0]                   source_high;
    logic [SOURCES-1:0][15:0]                   source_low;
    logic [SOURCES-1:0][MESSAGES-1:0]           select;

    assign source_valid[SOURCE_CONTEXT] = ctxw_valid;
    assign source_id[SOURCE_CONTEXT] = ctxw_id;
    assign source_valid[SOURCE_ACCEPT] = accept_valid;
    assign source_id[SOURCE_ACCEPT] = accept_id;
    assign source_valid[SOURCE_IMMEDIATE] = adm_valid && adm_imm_flag;
    assign source_id[SOURCE_IMMEDIATE] = adm_id;

    for (genvar b = 0; b < 4; b++) begin : bank_source
        assign source_valid[SOURCE_BANK + b] = cv_valid[b];
        assign source_id[SOURCE_BANK + b] = {cv_id[b][ID_WIDTH-1:2], 2'(b)};
    end

    for (genvar s = 0; s < SOURCES; s++) begin : source
        for (genvar i = 0; i < 16; i++) begin : nibble
            assign source_high[s][i] = source_valid[s] && source_id[s][7:4] == 4'(i);
            assign source_low[s][i] = source_id[s][3:0] == 4'(i);
        end
        for (genvar m = 0; m < MESSAGES; m++) begin : message
            assign select[s][m] = source_high[s][m / 16] && source_low[s][m % 16];
        end
    end

    logic [MESSAGES-1:0]                        context_select;
    logic [MESSAGES-1:0]                        accept_select;
    logic [MESSAGES-1:0]                        immediate_select;
    logic [MESSAGES-1:0]                        check_select;
    logic [MESSAGES-1:0]                        full_select;
    logic [MESSAGES-1:0]                        error_select;

    assign context_select = select[SOURCE_CONTEXT];
    assign accept_select = select[SOURCE_ACCEPT];
    assign immediate_select = select[SOURCE_IMMEDIATE];

    for (genvar m = 0; m < MESSAGES; m++) begin : check_message
        assign check_select[m] = check_onehot[m] && slice_conclude[m / SLICE_SIZE];
    end

    assign full_select = (select[SOURCE_BANK] & {MESSAGES{cv_full[0]}})
                       | (select[SOURCE_BANK + 1] & {MESSAGES{cv_full[1]}})
                       | (select[SOURCE_BANK + 2] & {MESSAGES{cv_full[2]}})
                       | (select[SOURCE_BANK + 3] & {MESSAGES{cv_full[3]}});
    assign error_select = (select[SOURCE_BANK] & {MESSAGES{cv_error[0]}})
                        | (select[SOURCE_BANK + 1] & {MESSAGES{cv_error[1]}})
                        | (select[SOURCE_BANK + 2] & {MESSAGES{cv_error[2]}})
                        | (select[SOURCE_BANK + 3] & {MESSAGES{cv_error[3]}});

    // Queue-pair links. A message that names an outstanding predecessor waits
    // for that predecessor's accept. No other accept of the ID can come first,
    // because the link is made only while the predecessor is outstanding.
    logic                                       link_wait;
    logic [MESSAGES-1:0]                        release_select;

    assign link_wait = ctxw_pred_valid && outstanding[ctxw_pred_id] && !(accept_valid && accept_id == ctxw_pred_id);

    // Each group of 32 messages compares its predecessor IDs with its own copy
    // of the accept (see the accepted records), so that no flop drives all 256
    // compares.
    logic [LINK_COPIES-1:0]                     release_valid;
    logic [LINK_COPIES-1:0][ID_WIDTH-1:0]       release_id;

    always_comb begin
        for (int m = 0; m < MESSAGES; m++) begin
            release_select[m] = release_valid[m / LINK_SIZE] && waiting[m] && predecessor[m] == release_id[m / LINK_SIZE];
        end
    end

    // Flags
    logic [MESSAGES-1:0]                        epoch_next;
    logic [MESSAGES-1:0]                        error_next;
    logic [MESSAGES-1:0]                        imm_flag_next;

    for (genvar m = 0; m < MESSAGES; m++) begin : flag_next
        assign epoch_next[m] = context_select[m] ? ctxw_epoch : epoch[m];
        assign error_next[m] = !context_select[m] && (error[m] || error_select[m]);
        assign imm_flag_next[m] = !context_select[m] && (imm_flag[m] || immediate_select[m]);
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < MESSAGES; m++) begin
            if (!rst_n) begin
                outstanding[m] <= 1'b0;
                pending[m] <= 1'b0;
            end else begin
                if (context_select[m]) begin
                    outstanding[m] <= 1'b1;
                end else if (accept_select[m]) begin
                    outstanding[m] <= 1'b0;
                end
                if (context_select[m] || (check_select[m] && slice_take[m / SLICE_SIZE])) begin
                    pending[m] <= 1'b0;
                end else if (full_select[m] || release_select[m]) begin
                    pending[m] <= 1'b1;
                end else if (check_select[m]) begin
                    pending[m] <= 1'b0;
                end
            end

            epoch[m] <= epoch_next[m];
            error[m] <= error_next[m];
            imm_flag[m] <= imm_flag_next[m];

            if (context_select[m]) begin
                full[m] <= 1'b0;
                waiting[m] <= link_wait;
            end else begin
                if (full_select[m]) begin
                    full[m] <= 1'b1;
                end
                if (release_select[m]) begin
                    waiting[m] <= 1'b0;
                end
            end
        end
    end

    // The predecessor ID is written once per message, so each message gets a
    // clock gate in place of a load mux on its eight flops.
    for (genvar m = 0; m < MESSAGES; m++) begin : message
        logic link_clk;

        wpe_clock_gate link_gate (
            .clk       (clk),
            .enable    (context_select[m]),
            .scan_en   (scan_en),
            .gated_clk (link_clk)
        );

        always_ff @(posedge link_clk) begin
            predecessor[m] <= ctxw_pred_id;
        end
    end

    // Search for a pending message that is full and waits for no predecessor
    logic [MESSAGES-1:0]                        eligible;

    assign eligible = pending & outstanding & full & ~waiting;

    logic [GROUPS-1:0]                          group_any;
    logic [GROUPS-1:0][3:0]                     group_first;
    logic [GROUPS-1:0]                          group_any_next;
    logic [GROUPS-1:0][3:0]                     group_first_next;
    logic                                       search_valid;
    logic [ID_WIDTH-1:0]                        search_id;
    logic                                       search_valid_next;
    logic [ID_WIDTH-1:0]                        search_id_next;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_any_next[g] = 1'b0;
            group_first_next[g] = '0;
            for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
                if (eligible[g * GROUP_SIZE + i]) begin
                    group_any_next[g] = 1'b1;
                    group_first_next[g] = 4'(i);
                end
            end
        end
    end

    always_comb begin
        search_valid_next = 1'b0;
        search_id_next = '0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
            if (group_any[g]) begin
                search_valid_next = 1'b1;
                search_id_next = {4'(g), group_first[g]};
            end
        end
    end

    always_ff @(posedge clk) begin
        group_any <= rst_n ? group_any_next : '0;
        group_first <= group_first_next;
        search_valid <= rst_n && search_valid_next;
        search_id <= search_id_next;
    end

    // Candidate, from a bank that just turned a message full or else from the search
    logic                                       candidate_valid;
    logic [ID_WIDTH-1:0]                        candidate_id;
    logic                                       fast_any;
    logic [1:0]                                 fast_bank;
    logic [ID_WIDTH-1:0]                        fast_id;
    logic                                       search_usable;
    logic                                       pick_valid;
    logic [ID_WIDTH-1:0]                        pick_id;
    logic                                       fetch;

    always_comb begin
        fast_any = 1'b0;
        fast_bank = '0;
        for (int b = 3; b >= 0; b--) begin
            if (cv_valid[b] && cv_full[b]) begin
                fast_any = 1'b1;
                fast_bank = 2'(b);
            end
        end
    end

    // The search runs two cycles behind the flags, so it leaves out the
    // messages concluded in those two cycles as well as the two in flight.
    logic [1:0]                                 concluded_valid;
    logic [1:0][ID_WIDTH-1:0]                   concluded_id;

    always_ff @(posedge clk) begin
        concluded_valid <= rst_n ? {concluded_valid[0], check_conclude} : 2'b00;
        concluded_id <= {concluded_id[0], check_id};
    end

    assign search_usable = search_valid
                        && !(candidate_valid && candidate_id == search_id)
                        && !(check_valid && check_id == search_id)
                        && !(concluded_valid[0] && concluded_id[0] == search_id)
                        && !(concluded_valid[1] && concluded_id[1] == search_id);
    assign pick_valid = fast_any || search_usable;
    assign fast_id = cv_id[fast_bank];
    assign pick_id = fast_any ? {fast_id[ID_WIDTH-1:2], fast_bank} : search_id;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else if (!candidate_valid || fetch) begin
            candidate_valid <= pick_valid;
        end
        if (!candidate_valid || fetch) begin
            candidate_id <= pick_id;
        end
    end

    // Both SRAM reads go out in the same cycle. The immediate write of an
    // admit takes the completion SRAM first, and the context write takes the
    // context SRAM first, so the candidate waits for a cycle free on both.
    logic                                       immediate_write;
    logic                                       skid_valid;
    logic                                       memory_enable;
    logic [ID_WIDTH-1:0]                        memory_address;
    logic [63:0]                                memory_read_data;
    logic [wpe_pkg::IMM_WIDTH-1:0]              memory_immediate;

    assign immediate_write = adm_valid && adm_imm_flag;
    assign rec_rd_valid = candidate_valid && !immediate_write && !skid_valid && (!check_valid || rec_rd_data_valid);
    assign rec_rd_id = candidate_id;
    assign fetch = rec_rd_valid && rec_rd_ready;
    assign memory_enable = immediate_write || fetch;
    assign memory_address = immediate_write ? adm_id : candidate_id;

    assign memory_immediate = memory_read_data[wpe_pkg::IMM_WIDTH-1:0];

    wpe_sram_256x64 record_memory (
        .clk   (clk),
        .ce    (memory_enable),
        .we    (immediate_write),
        .addr  (memory_address),
        .wdata ({32'd0, adm_imm}),
        .rdata (memory_read_data)
    );

    // Check, when the context fields arrive
    logic                                       admitted_valid;
    logic [ID_WIDTH-1:0]                        admitted_id;
    logic                                       check_epoch;
    logic                                       check_held;
    logic                                       check_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else if (fetch) begin
            check_valid <= 1'b1;
        end else if (rec_rd_data_valid) begin
            check_valid <= 1'b0;
        end
    end

    // We decode the next check ID a cycle ahead and read the message's flags
    // as they will stand in the check cycle, so the check itself starts from
    // flops. The flags are read for the candidate and for the message already
    // under check alike, from the flag flops, and the updates of the same
    // cycle (the context write, a bank's error, the admit's immediate) are
    // applied by comparing their IDs with that one message's ID, not through
    // the 256 next-state values. The fetch then picks between the two last:
    // it waits on the admit's immediate write, so it reaches the flag flops
    // through one multiplexer, not through the decode and the reduction.
    // check_onehot is always the decode of check_id, since both are loaded
    // from next_check_id in every cycle.
    logic [ID_WIDTH-1:0]                        next_check_id;
    logic [15:0]                                next_high;
    logic [15:0]                                next_low;
    logic [MESSAGES-1:0]                        next_onehot;
    logic [15:0]                                candidate_high;
    logic [15:0]                                candidate_low;
    logic [MESSAGES-1:0]                        candidate_onehot;
    logic [1:0]                                 flag_context;
    logic [1:0]                                 flag_error;
    logic [1:0][3:0]                            flag_bank_error;
    logic [1:0]                                 flag_immediate;
    logic [1:0]                                 flag_epoch_next;
    logic [1:0]                                 flag_error_next;
    logic [1:0]                                 flag_imm_flag_next;
    logic [1:0][ID_WIDTH-1:0]                   flag_id;
    logic [1:0][MESSAGES-1:0]                   flag_onehot;
    logic                                       next_epoch;
    logic                                       check_error;
    logic                                       check_imm_flag;

    assign next_check_id = fetch ? candidate_id : check_id;

    for (genvar i = 0; i < 16; i++) begin : next_nibble
        assign next_high[i] = next_check_id[7:4] == 4'(i);
        assign next_low[i] = next_check_id[3:0] == 4'(i);
    end

    for (genvar m = 0; m < MESSAGES; m++) begin : next_message
        assign next_onehot[m] = next_high[m / 16] && next_low[m % 16];
    end

    for (genvar i = 0; i < 16; i++) begin : candidate_nibble
        assign candidate_high[i] = candidate_id[7:4] == 4'(i);
        assign candidate_low[i] = candidate_id[3:0] == 4'(i);
    end

    for (genvar m = 0; m < MESSAGES; m++) begin : candidate_message
        assign candidate_onehot[m] = candidate_high[m / 16] && candidate_low[m % 16];
    end

    // 0: the candidate, 1: the message under check
    assign flag_id[0] = candidate_id;
    assign flag_id[1] = check_id;
    assign flag_onehot[0] = candidate_onehot;
    assign flag_onehot[1] = check_onehot;

    for (genvar f = 0; f < 2; f++) begin : flag_read
        // the same terms as context_select, error_select and immediate_select
        assign flag_context[f] = ctxw_valid && ctxw_id == flag_id[f];
        for (genvar b = 0; b < 4; b++) begin : bank
            assign flag_bank_error[f][b] = cv_valid[b] && cv_error[b] && flag_id[f][1:0] == 2'(b)
                                        && cv_id[b][ID_WIDTH-1:2] == flag_id[f][ID_WIDTH-1:2];
        end
        assign flag_error[f] = |flag_bank_error[f];
        assign flag_immediate[f] = adm_valid && adm_imm_flag && adm_id == flag_id[f];
        // the same as epoch_next, error_next and imm_flag_next at that message
        assign flag_epoch_next[f] = flag_context[f] ? ctxw_epoch : |(flag_onehot[f] & epoch);
        assign flag_error_next[f] = !flag_context[f] && (|(flag_onehot[f] & error) || flag_error[f]);
        assign flag_imm_flag_next[f] = !flag_context[f] && (|(flag_onehot[f] & imm_flag) || flag_immediate[f]);
    end

    assign next_epoch = fetch ? flag_epoch_next[0] : flag_epoch_next[1];

    // The reads must equal the next-state values of the message they read, in
    // every cycle whose read the check keeps: the candidate's at a fetch, and
    // that of the message under check while a check waits for its fields. The
    // bench reaches few of the same-cycle updates that the compares stand for
    // (with the context compare or the error compare left out, every bench
    // run still passed), so this ties them to the next-state values.
    always_ff @(posedge clk) begin
        if (rst_n && fetch) begin
            flag_read_candidate: assert (flag_epoch_next[0] == epoch_next[candidate_id]
                && flag_error_next[0] == error_next[candidate_id]
                && flag_imm_flag_next[0] == imm_flag_next[candidate_id]);
        end
        if (rst_n && !fetch && check_valid) begin
            flag_read_check: assert (flag_epoch_next[1] == epoch_next[check_id]
                && flag_error_next[1] == error_next[check_id]
                && flag_imm_flag_next[1] == imm_flag_next[check_id]);
        end
        // Of the updates of the check cycle itself, the record merges a bank
        // error (bit 81). A context write or an admit's immediate for the
        // message taken cannot come in that cycle: a context word is taken
        // only after the ID's record is accepted, and an admit comes at most
        // one cycle after the full bit, the check at least two.
        if (rst_n && take) begin
            take_no_late_update: assert (!flag_context[1] && !flag_immediate[1]);
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        check_id <= next_check_id;
        check_onehot <= next_onehot;
        check_epoch <= next_epoch;
        check_error <= fetch ? flag_error_next[0] : flag_error_next[1];
        check_imm_flag <= fetch ? flag_imm_flag_next[0] : flag_imm_flag_next[1];
    end

    // Copies of the check ID and epoch for the tracker compares, one per two
    // planes. Synthesis would merge equal flops, so the originals and all
    // copies carry the keep attribute.
    logic [1:0][ID_WIDTH-1:0]                   holder_check_id;
    logic [1:0]                                 holder_check_epoch;

    for (genvar h = 0; h < 2; h++) begin : holder_copy
        (* keep *)
        always_ff @(posedge clk) begin
            holder_check_id[h] <= next_check_id;
            holder_check_epoch[h] <= next_epoch;
        end
    end

    // An admit judged just before the full bit rose reaches us one cycle after
    // it, and the plane opens its slot one cycle later still. The check comes at
    // least two cycles after the full bit, so this copy of the admit covers the
    // gap and the admit itself never needs a look.
    always_ff @(posedge clk) begin
        admitted_valid <= rst_n && adm_valid;
        admitted_id <= adm_id;
    end

    logic [PLANES*SLOTS-1:0]                    tracker_match;
    logic [7:0]                                 coverage_match;

    for (genvar p = 0; p < PLANES; p++) begin : tracker
        for (genvar s = 0; s < SLOTS; s++) begin : slot
            assign tracker_match[p * SLOTS + s] = tracker_held_valid[p][s] && tracker_held_id[p][s] == holder_check_id[p / 2] && tracker_held_epoch[p][s] == holder_check_epoch[p / 2];
        end
    end

    for (genvar k = 0; k < 8; k++) begin : coverage_stage
        assign coverage_match[k] = coverage_held_valid[k] && coverage_held_id[k] == check_id && coverage_held_epoch[k] == check_epoch;
    end

    assign check_held = (admitted_valid && admitted_id == check_id) || |tracker_match || |coverage_match;

    // Take and conclude per quarter. Only the quarter holding the checked
    // message uses its copy, so each copy works from that quarter's share of
    // the eligible mux and drives 64 pending flags rather than 256.
    logic [SLICES-1:0]                          slice_eligible;
    logic [SLICES-1:0]                          slice_ready;

    for (genvar k = 0; k < SLICES; k++) begin : slice
        assign slice_eligible[k] = |(check_onehot[k * SLICE_SIZE +: SLICE_SIZE] & eligible[k * SLICE_SIZE +: SLICE_SIZE]);
        assign slice_ready[k] = slice_eligible[k] && !check_held;
        assign slice_take[k] = check_done && slice_ready[k] && !skid_valid;
        assign slice_conclude[k] = check_done && (slice_take[k] || !slice_ready[k]);
    end

    assign check_done = check_valid && rec_rd_data_valid;
    assign check_ready = |slice_eligible && !check_held;
    assign take = check_done && check_ready && !skid_valid;

    // A check that fails ends the candidacy, and a later coverage result or the
    // predecessor's accept marks the message again. A record that found the
    // output busy stays pending for the search. A taken record clears the flag
    // even against a coverage result of the same cycle, which can only be the
    // retirement of a duplicate that the check already left out.
    assign check_conclude = check_done && (take || !check_ready);

    logic [RECORD_WIDTH-1:0]                    record;

    always_comb begin
        record = '0;
        record[7:0] = check_id;
        record[8] = check_epoch;
        record[28:9] = rec_rd_qp;
        record[47:29] = rec_rd_length;
        record[79:48] = check_imm_flag ? memory_immediate : 32'd0;
        record[80] = check_imm_flag;
        // a bank result for the message in the check cycle itself is not in
        // check_error, which was read a cycle earlier
        record[81] = check_error || flag_error[1];
    end

    // Output register with a skid register behind it, so that cmpl_ready only
    // steers the output register
    logic [RECORD_WIDTH-1:0]                    output_record;
    logic [RECORD_WIDTH-1:0]                    skid_record;
    logic                                       output_free;

    assign output_free = !cmpl_valid || cmpl_ready;
    assign cmpl_data = {{(wpe_pkg::CMPL_WIDTH - RECORD_WIDTH){1'b0}}, output_record};

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmpl_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            cmpl_valid <= skid_valid || take;
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    // Three copies of skid_valid steer the output multiplexer, each for a
    // third of the record. The keep attribute stops synthesis from merging them.
    localparam int OUTPUT_COPIES = 3;
    localparam int OUTPUT_SHARE = (RECORD_WIDTH + OUTPUT_COPIES - 1) / OUTPUT_COPIES;

    logic [OUTPUT_COPIES-1:0]                   output_from_skid;

    for (genvar c = 0; c < OUTPUT_COPIES; c++) begin : skid_copy
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                output_from_skid[c] <= 1'b0;
            end else if (output_free) begin
                output_from_skid[c] <= 1'b0;
            end else if (take) begin
                output_from_skid[c] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < RECORD_WIDTH; i++) begin
            if (output_free) begin
                output_record[i] <= output_from_skid[i / OUTPUT_SHARE] ? skid_record[i] : record[i];
            end
        end
    end

    // The skid register follows the record while it is empty and holds from
    // the take that finds the output busy. A clock gate carries the enable.
    logic                                       skid_clk;

    wpe_clock_gate skid_gate (
        .clk       (clk),
        .enable    (!skid_valid),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_record <= record;
    end

    // Accepted records
    (* keep *)
    always_ff @(posedge clk) begin
        acc_valid <= rst_n && cmpl_valid && cmpl_ready;
        acc_id <= output_record[7:0];
        acc_epoch <= output_record[8];
    end

    // Copies of the accept for our own use, so that the ports drive only the
    // fence tracker. The keep attribute stops synthesis from merging them.
    (* keep *)
    always_ff @(posedge clk) begin
        accept_valid <= rst_n && cmpl_valid && cmpl_ready;
        accept_id <= output_record[7:0];
    end

    for (genvar k = 0; k < LINK_COPIES; k++) begin : accept_copy
        (* keep *)
        always_ff @(posedge clk) begin
            release_valid[k] <= rst_n && cmpl_valid && cmpl_ready;
            release_id[k] <= output_record[7:0];
        end
    end

    assign ev_record = acc_valid;

endmodule
