// Each slot follows one chunk from its admission to its coverage update, and
// the completion unit watches the busy slots to see which messages still have
// a chunk in flight. The plane counts bursts in (at_burst) and the four masters
// count them back (bid plane field equal to PLANE), up to four in one cycle.
// The count is only trusted once the plane has closed the chunk, because a
// pause in the input can bring it to zero half way through a chunk.
module wpe_ack_tracker #(
    parameter int PLANE = 0
) (
    input  logic                                       clk,
    input  logic                                       rst_n,

    // Chunk slots, from the plane
    input  logic                                       at_open,
    input  logic [2:0]                                 at_open_slot,
    input  logic [wpe_pkg::ID_WIDTH-1:0]               at_open_id,
    input  logic                                       at_open_epoch,
    input  logic [wpe_pkg::CHUNK_WIDTH-1:0]            at_open_chunk,
    input  logic [wpe_pkg::COUNT_WIDTH-1:0]            at_open_count,
    input  logic                                       at_burst,
    input  logic [2:0]                                 at_burst_slot,
    input  logic                                       at_close,
    input  logic [2:0]                                 at_close_slot,
    input  logic                                       at_close_bad,
    output logic [wpe_pkg::ACK_SLOTS-1:0]              at_free,

    // B responses of all four write masters
    input  logic [wpe_pkg::MASTERS-1:0]                b_valid,
    input  logic [wpe_pkg::MASTERS-1:0][wpe_pkg::AXI_ID_WIDTH-1:0] b_id,
    input  logic [wpe_pkg::MASTERS-1:0][1:0]           b_resp,

    // Coverage update
    output logic                                       cu_valid,
    input  logic                                       cu_ready,
    output logic [wpe_pkg::ID_WIDTH-1:0]               cu_id,
    output logic                                       cu_epoch,
    output logic [wpe_pkg::CHUNK_WIDTH-1:0]            cu_chunk,
    output logic                                       cu_set,
    output logic                                       cu_error,
    output logic [wpe_pkg::COUNT_WIDTH-1:0]            cu_count,

    // Chunks held, to the completion unit
    output logic [wpe_pkg::ACK_SLOTS-1:0]              held_valid,
    output logic [wpe_pkg::ACK_SLOTS-1:0][wpe_pkg::ID_WIDTH-1:0] held_id,
    output logic [wpe_pkg::ACK_SLOTS-1:0]              held_epoch,

    output logic                                       ev_bresp_error
);

    localparam int SLOTS = wpe_pkg::ACK_SLOTS;
    localparam int MASTERS = wpe_pkg::MASTERS;
    localparam int BURSTS_WIDTH = 8;

    logic [SLOTS-1:0]                               slot_busy;
    logic [SLOTS-1:0]                               slot_closed;
    logic [SLOTS-1:0]                               slot_bad;
    logic [SLOTS-1:0]                               slot_error;
    logic [SLOTS-1:0]                               slot_sending;
    logic [SLOTS-1:0][BURSTS_WIDTH-1:0]             slot_unanswered;
    logic [SLOTS-1:0][wpe_pkg::ID_WIDTH-1:0]        slot_id;
    logic [SLOTS-1:0]                               slot_epoch;
    logic [SLOTS-1:0][wpe_pkg::CHUNK_WIDTH-1:0]     slot_chunk;
    logic [SLOTS-1:0][wpe_pkg::COUNT_WIDTH-1:0]     slot_count;

    logic [MASTERS-1:0]                             response_valid;
    logic [MASTERS-1:0][2:0]                        response_slot;
    logic [MASTERS-1:0]                             response_error;
    logic [SLOTS-1:0][2:0]                          answer_count;
    logic [SLOTS-1:0]                               answer_error;

    logic [SLOTS-1:0]                               slot_ready;
    logic                                           pick_valid;
    logic [2:0]                                     pick_slot;
    logic                                           update_load;
    logic                                           update_taken;
    logic [2:0]                                     update_slot;

    assign at_free = ~slot_busy;
    assign held_valid = slot_busy;
    assign held_id = slot_id;
    assign held_epoch = slot_epoch;

    // B responses of this plane
    always_ff @(posedge clk) begin
        for (int m = 0; m < MASTERS; m++) begin
            response_valid[m] <= rst_n && b_valid[m] && (b_id[m] >> 3) == 5'(PLANE);
            response_slot[m] <= 3'(b_id[m]);
            response_error[m] <= b_resp[m] != wpe_pkg::AXI_RESP_OKAY;
        end
    end

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            answer_count[s] = '0;
            answer_error[s] = 1'b0;
            for (int m = 0; m < MASTERS; m++) begin
                if (response_valid[m] && response_slot[m] == 3'(s)) begin
                    answer_count[s] = answer_count[s] + 3'd1;
                    answer_error[s] = answer_error[s] | response_error[m];
                end
            end
        end
    end

    // Up to four error responses can arrive in one cycle, and the status counter
    // takes one pulse per cycle, so the surplus is kept and paid out later.
    logic [2:0] error_count;
    logic [3:0] error_backlog;
    logic [4:0] error_total;

    always_comb begin
        error_count = '0;
        for (int m = 0; m < MASTERS; m++) begin
            error_count = error_count + 3'(response_valid[m] && response_error[m]);
        end
        error_total = 5'(error_backlog) + 5'(error_count);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_bresp_error <= 1'b0;
            error_backlog <= '0;
        end else begin
            ev_bresp_error <= error_total != '0;
            if (error_total > 5'd16) begin
                error_backlog <= 4'd15;
            end else if (error_total != '0) begin
                error_backlog <= 4'(error_total - 5'd1);
            end
        end
    end

    // Slot bookkeeping
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (at_open && at_open_slot == 3'(s)) begin
                slot_closed[s] <= at_close && at_close_slot == 3'(s);
                slot_bad[s] <= at_close && at_close_slot == 3'(s) && at_close_bad;
                slot_error[s] <= 1'b0;
                slot_unanswered[s] <= BURSTS_WIDTH'(at_burst && at_burst_slot == 3'(s));
                slot_id[s] <= at_open_id;
                slot_epoch[s] <= at_open_epoch;
                slot_chunk[s] <= at_open_chunk;
                slot_count[s] <= at_open_count;
            end else begin
                if (at_close && at_close_slot == 3'(s)) begin
                    slot_closed[s] <= 1'b1;
                    slot_bad[s] <= at_close_bad;
                end
                slot_unanswered[s] <= slot_unanswered[s] + BURSTS_WIDTH'(at_burst && at_burst_slot == 3'(s)) - BURSTS_WIDTH'(answer_count[s]);
                slot_error[s] <= slot_error[s] | answer_error[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (!rst_n) begin
                slot_busy[s] <= 1'b0;
                slot_sending[s] <= 1'b0;
            end else if (at_open && at_open_slot == 3'(s)) begin
                slot_busy[s] <= 1'b1;
                slot_sending[s] <= 1'b0;
            end else if (update_taken && update_slot == 3'(s)) begin
                slot_busy[s] <= 1'b0;
                slot_sending[s] <= 1'b0;
            end else if (update_load && pick_slot == 3'(s)) begin
                slot_sending[s] <= 1'b1;
            end
        end
    end

    // Next finished chunk
    always_comb begin
        pick_valid = 1'b0;
        pick_slot = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            slot_ready[s] = slot_busy[s] && slot_closed[s] && !slot_sending[s] && slot_unanswered[s] == '0;
            if (slot_ready[s]) begin
                pick_valid = 1'b1;
                pick_slot = 3'(s);
            end
        end
    end

    // Coverage update register
    assign update_taken = cu_valid && cu_ready;
    assign update_load = pick_valid && (!cu_valid || cu_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cu_valid <= 1'b0;
        end else if (update_load) begin
            cu_valid <= 1'b1;
        end else if (cu_ready) begin
            cu_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (update_load) begin
            update_slot <= pick_slot;
            cu_id <= slot_id[pick_slot];
            cu_epoch <= slot_epoch[pick_slot];
            cu_chunk <= slot_chunk[pick_slot];
            cu_set <= !slot_bad[pick_slot];
            cu_error <= slot_error[pick_slot];
            cu_count <= slot_count[pick_slot];
        end
    end

endmodule
