// Each entry holds the one fenced operation of a queue pair and waits for
// the record of one message and epoch to be accepted. The request at the
// port is watched from the first cycle it is offered, even while it is held
// back, and judged on the outstanding state FENCE_JUDGE_DELAY cycles later so
// that its context write has reached the completion unit. Finished entries
// leave one per cycle through a pipelined search.
module wpe_fence #(
    parameter int ENTRIES = wpe_pkg::FENCE_ENTRIES
) (
    input  logic                                    clk,
    input  logic                                    rst_n,
    input  logic                                    scan_en,

    // Fence port
    input  logic                                    fence_req_valid,
    output logic                                    fence_req_ready,
    input  logic [wpe_pkg::FENCE_REQ_WIDTH-1:0]     fence_req_data,
    output logic                                    fence_rel_valid,
    input  logic                                    fence_rel_ready,
    output logic [wpe_pkg::FENCE_REL_WIDTH-1:0]     fence_rel_data,

    // Record accepts and message state, from the completion unit
    input  logic                                    acc_valid,
    input  logic [wpe_pkg::ID_WIDTH-1:0]            acc_id,
    input  logic                                    acc_epoch,
    input  logic [wpe_pkg::MESSAGES-1:0]            msg_outstanding,
    input  logic [wpe_pkg::MESSAGES-1:0]            msg_epoch,

    output logic                                    ev_fence_release
);

    localparam int GROUP_SIZE = 16;
    localparam int GROUPS = ENTRIES / GROUP_SIZE;
    localparam int INDEX_WIDTH = ENTRIES > 64 ? 7 : (ENTRIES > 32 ? 6 : 5);
    localparam int GROUP_WIDTH = INDEX_WIDTH - 4;
    localparam int JUDGE_DELAY = wpe_pkg::FENCE_JUDGE_DELAY;
    localparam int AGE_WIDTH = 4;
    localparam int TAG_WIDTH = wpe_pkg::TAG_WIDTH;
    localparam int QP_WIDTH = wpe_pkg::QP_WIDTH;
    localparam int ID_WIDTH = wpe_pkg::ID_WIDTH;

    // Request as sampled at the port
    logic                       request_valid;
    logic                       request_accepted;
    logic [wpe_pkg::FENCE_REQ_WIDTH-1:0] request_data;
    logic [TAG_WIDTH-1:0]       request_tag;
    logic [QP_WIDTH-1:0]        request_qp;
    logic [ID_WIDTH-1:0]        request_id;
    logic                       request_epoch;

    always_ff @(posedge clk) begin
        request_valid <= rst_n && fence_req_valid;
        request_accepted <= rst_n && fence_req_valid && fence_req_ready;
        request_data <= fence_req_data;
    end

    assign request_tag = request_data[wpe_pkg::FENCE_TAG_LSB +: TAG_WIDTH];
    assign request_qp = request_data[wpe_pkg::FENCE_QP_LSB +: QP_WIDTH];
    assign request_id = request_data[wpe_pkg::FENCE_ID_LSB +: ID_WIDTH];
    assign request_epoch = request_data[wpe_pkg::FENCE_EPOCH_BIT];

    // Judgement of the offered request
    logic [AGE_WIDTH-1:0]       request_age;
    logic                       request_outstanding;
    logic                       request_judged;
    logic                       request_wait;
    logic                       request_seen;
    logic                       accept_match;

    assign accept_match = acc_valid && acc_id == request_id && acc_epoch == request_epoch;

    always_ff @(posedge clk) begin
        request_outstanding <= msg_outstanding[request_id] && msg_epoch[request_id] == request_epoch;
        if (!rst_n || !request_valid || request_accepted) begin
            request_age <= '0;
            request_judged <= 1'b0;
            request_wait <= 1'b0;
            request_seen <= 1'b0;
        end else begin
            if (request_age != AGE_WIDTH'(JUDGE_DELAY)) begin
                request_age <= request_age + 1'b1;
            end else if (!request_judged) begin
                request_judged <= 1'b1;
                request_wait <= request_outstanding;
            end
            request_seen <= request_seen || accept_match;
        end
    end

    // Entries
    logic [ENTRIES-1:0]                         entry_valid;
    logic [ENTRIES-1:0]                         entry_claimed;
    logic [ENTRIES-1:0]                         entry_done;
    logic [ENTRIES-1:0][TAG_WIDTH-1:0]          entry_tag;
    logic [ENTRIES-1:0][QP_WIDTH-1:0]           entry_qp;
    logic [ENTRIES-1:0][ID_WIDTH-1:0]           entry_id;
    logic [ENTRIES-1:0]                         entry_epoch;

    logic                                       free_valid;
    logic [INDEX_WIDTH-1:0]                     free_index;
    logic                                       pick_take;
    logic [INDEX_WIDTH-1:0]                     pick_index;
    logic                                       hold_valid;
    logic [INDEX_WIDTH-1:0]                     hold_index;
    logic                                       hold_move;

    logic [ENTRIES-1:0]                         entry_load;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            entry_load[i] = request_accepted && free_index == INDEX_WIDTH'(i);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (!rst_n) begin
                entry_valid[i] <= 1'b0;
                entry_claimed[i] <= 1'b0;
            end else if (entry_load[i]) begin
                entry_valid[i] <= 1'b1;
                entry_claimed[i] <= 1'b0;
            end else if (hold_move && hold_index == INDEX_WIDTH'(i)) begin
                entry_valid[i] <= 1'b0;
                entry_claimed[i] <= 1'b0;
            end else if (pick_take && pick_index == INDEX_WIDTH'(i)) begin
                entry_claimed[i] <= 1'b1;
            end

            if (entry_load[i]) begin
                entry_done[i] <= request_seen || accept_match || !request_wait;
            end else if (acc_valid && acc_id == entry_id[i] && acc_epoch == entry_epoch[i]) begin
                entry_done[i] <= 1'b1;
            end
        end
    end

    // Each entry's fields are written once per fence, so a clock gate per entry
    // takes the place of a load mux on every bit.
    for (genvar i = 0; i < ENTRIES; i++) begin : entry
        logic entry_clk;

        wpe_clock_gate entry_gate (
            .clk       (clk),
            .enable    (entry_load[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_tag[i] <= request_tag;
            entry_qp[i] <= request_qp;
            entry_id[i] <= request_id;
            entry_epoch[i] <= request_epoch;
        end
    end

    // Queue pair already tracked, by an entry or by a release on its way out
    logic                                       qp_tracked;
    logic                                       skid_valid;
    logic [wpe_pkg::FENCE_REL_WIDTH-1:0]        skid_data;

    logic [ENTRIES-1:0]                         entry_qp_hit;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            entry_qp_hit[i] = entry_valid[i] && entry_qp[i] == request_qp;
        end
    end

    // The check takes two register stages, so it sees the entries as they were
    // two cycles ago. Allocations are further apart than that (see below).
    logic [GROUPS-1:0]                          qp_group_hit;
    logic                                       qp_port_hit;

    always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            qp_group_hit[g] <= |entry_qp_hit[g * GROUP_SIZE +: GROUP_SIZE];
        end
        qp_port_hit <= (fence_rel_valid && fence_rel_data[wpe_pkg::FENCE_QP_LSB +: QP_WIDTH] == request_qp)
            || (skid_valid && skid_data[wpe_pkg::FENCE_QP_LSB +: QP_WIDTH] == request_qp);
        qp_tracked <= |qp_group_hit || qp_port_hit;
    end

    // Free entry search
    logic [GROUPS-1:0]                          free_group_any;
    logic [GROUPS-1:0][3:0]                     free_group_first;
    logic [GROUPS-1:0]                          free_group_any_next;
    logic [GROUPS-1:0][3:0]                     free_group_first_next;
    logic                                       free_valid_next;
    logic [INDEX_WIDTH-1:0]                     free_index_next;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            free_group_any_next[g] = 1'b0;
            free_group_first_next[g] = '0;
            for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
                if (!entry_valid[g * GROUP_SIZE + i]) begin
                    free_group_any_next[g] = 1'b1;
                    free_group_first_next[g] = 4'(i);
                end
            end
        end
    end

    always_comb begin
        free_valid_next = 1'b0;
        free_index_next = '0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
            if (free_group_any[g]) begin
                free_valid_next = 1'b1;
                free_index_next = {GROUP_WIDTH'(g), free_group_first[g]};
            end
        end
    end

    always_ff @(posedge clk) begin
        free_group_any <= rst_n ? free_group_any_next : '0;
        free_group_first <= free_group_first_next;
        free_valid <= rst_n && free_valid_next;
        free_index <= free_index_next;
    end

    // The free entry and the tracked check are up to four cycles old when the
    // request is taken. That is safe because two requests are taken at least
    // FENCE_JUDGE_DELAY + 3 cycles apart, and FENCE_JUDGE_DELAY must be two or
    // more.
    always_ff @(posedge clk) begin
        fence_req_ready <= rst_n && request_valid && !request_accepted && !fence_req_ready && request_judged && !qp_tracked && free_valid;
    end

    // Release search, one pick per cycle. The entry picked in this cycle is
    // masked from the search at once so the next pick cannot repeat it.
    logic [ENTRIES-1:0]                         release_candidate;
    logic [GROUPS-1:0]                          release_group_any;
    logic [GROUPS-1:0][3:0]                     release_group_first;
    logic                                       pick_any;

    always_comb begin
        pick_any = 1'b0;
        pick_index = '0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
            if (release_group_any[g]) begin
                pick_any = 1'b1;
                pick_index = {GROUP_WIDTH'(g), release_group_first[g]};
            end
        end
    end

    assign pick_take = pick_any && (!hold_valid || hold_move);

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            release_candidate[i] = entry_valid[i] && entry_done[i] && !entry_claimed[i] && !(pick_take && pick_index == INDEX_WIDTH'(i));
        end
    end

    logic [GROUPS-1:0]                          release_group_any_next;
    logic [GROUPS-1:0][3:0]                     release_group_first_next;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            release_group_any_next[g] = 1'b0;
            release_group_first_next[g] = '0;
            for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
                if (release_candidate[g * GROUP_SIZE + i]) begin
                    release_group_any_next[g] = 1'b1;
                    release_group_first_next[g] = 4'(i);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        release_group_any <= rst_n ? release_group_any_next : '0;
        release_group_first <= release_group_first_next;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (pick_take) begin
            hold_valid <= 1'b1;
        end else if (hold_move) begin
            hold_valid <= 1'b0;
        end
        if (pick_take) begin
            hold_index <= pick_index;
        end
    end

    // Release port, output register with a skid register behind it
    logic [wpe_pkg::FENCE_REL_WIDTH-1:0]        release_data;
    logic                                       output_free;

    assign hold_move = hold_valid && !skid_valid;
    assign release_data = {entry_qp[hold_index], entry_tag[hold_index]};
    assign output_free = !fence_rel_valid || fence_rel_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fence_rel_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            fence_rel_valid <= skid_valid || hold_move;
            skid_valid <= 1'b0;
        end else if (hold_move) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            fence_rel_data <= skid_valid ? skid_data : release_data;
        end
        if (!output_free && hold_move) begin
            skid_data <= release_data;
        end
    end

    always_ff @(posedge clk) begin
        ev_fence_release <= rst_n && fence_rel_valid && fence_rel_ready;
    end

endmodule
