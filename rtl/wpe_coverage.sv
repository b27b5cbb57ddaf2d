// The coverage bitmap holds one bit per chunk in a 64-bit word per message, in
// four banks chosen by message ID bits [1:0]. Each bank grants one plane update
// per cycle (cycle 1), registers the read data (cycle 2), and then merges,
// compares with the chunk mask and writes back (cycle 3). The words written by
// the two updates just ahead are not yet visible to the read, so cycle 3 uses
// the younger of them in place of the read data. A full word is written back
// as zero.
module wpe_coverage (
    input  logic                                                   clk,
    input  logic                                                   rst_n,

    // Updates from the four ack trackers
    input  logic [wpe_pkg::PLANES-1:0]                             cu_valid,
    output logic [wpe_pkg::PLANES-1:0]                             cu_ready,
    input  logic [wpe_pkg::PLANES-1:0][wpe_pkg::ID_WIDTH-1:0]      cu_id,
    input  logic [wpe_pkg::PLANES-1:0]                             cu_epoch,
    input  logic [wpe_pkg::PLANES-1:0][wpe_pkg::CHUNK_WIDTH-1:0]   cu_chunk,
    input  logic [wpe_pkg::PLANES-1:0]                             cu_set,
    input  logic [wpe_pkg::PLANES-1:0]                             cu_error,
    input  logic [wpe_pkg::PLANES-1:0][wpe_pkg::COUNT_WIDTH-1:0]   cu_count,

    // Message state, from the completion unit
    input  logic [wpe_pkg::MESSAGES-1:0]                           msg_outstanding,
    input  logic [wpe_pkg::MESSAGES-1:0]                           msg_epoch,
    input  logic [wpe_pkg::MESSAGES-1:0]                           msg_full,

    // Results, one per bank, to the completion unit
    output logic [3:0]                                             cv_valid,
    output logic [3:0][wpe_pkg::ID_WIDTH-1:0]                      cv_id,
    output logic [3:0]                                             cv_full,
    output logic [3:0]                                             cv_error,

    // Updates inside cycles 2 and 3, to the completion unit
    output logic [7:0]                                             held_valid,
    output logic [7:0][wpe_pkg::ID_WIDTH-1:0]                      held_id,
    output logic [7:0]                                             held_epoch,

    output logic                                                   cov_init_done
);

    localparam int PLANES = wpe_pkg::PLANES;
    localparam int BANKS = 4;
    localparam int ID_WIDTH = wpe_pkg::ID_WIDTH;

    // Bank clear after reset
    logic [5:0] clear_address;

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_address <= '0;
            cov_init_done <= 1'b0;
        end else if (!cov_init_done) begin
            clear_address <= clear_address + 6'd1;
            cov_init_done <= clear_address == 6'd63;
        end
    end

    // Cycle 1, arbitration
    logic [BANKS*PLANES-1:0]      request;
    logic [BANKS-1:0][1:0]        grant_plane;
    logic [BANKS-1:0]             grant_any;
    logic [BANKS-1:0][1:0]        next_plane;
    logic [BANKS-1:0][5:0]        read_address;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int p = 0; p < PLANES; p++) begin
                request[b * PLANES + p] = cov_init_done && cu_valid[p] && 2'(cu_id[p]) == 2'(b);
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            grant_plane[b] = '0;
            grant_any[b] = 1'b0;
            for (int k = 0; k < PLANES; k++) begin
                if (!grant_any[b] && request[b * PLANES + int'(2'(next_plane[b] + 2'(k)))]) begin
                    grant_any[b] = 1'b1;
                    grant_plane[b] = next_plane[b] + 2'(k);
                end
            end
            read_address[b] = 6'(cu_id[grant_plane[b]] >> 2);
        end
    end

    // cu_ready goes straight back to the trackers, so we form it apart from the
    // grant, from its own copies of the rotation and the init flag: a plane is
    // ready when no plane ahead of it in its bank's rotation asks for the same
    // bank. Shared with the grant, the request would pick up the fanout of the
    // stage registers and the read address. Synthesis merges equal flops, so
    // the copies and their originals carry the keep attribute.
    logic                                     ready_init_done;
    logic [BANKS-1:0][1:0]                    ready_next_plane;
    logic [BANKS*PLANES-1:0]                  ready_request;
    logic [BANKS*PLANES*PLANES-1:0]           ahead;
    logic [BANKS*PLANES-1:0]                  bank_ready;
    logic [1:0]                               place_p;
    logic [1:0]                               place_q;

    (* keep *)
    always_ff @(posedge clk) begin
        ready_init_done <= rst_n && (cov_init_done || clear_address == 6'd63);
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int p = 0; p < PLANES; p++) begin
                ready_request[b * PLANES + p] = ready_init_done && cu_valid[p] && 2'(cu_id[p]) == 2'(b);
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int p = 0; p < PLANES; p++) begin
                place_p = 2'(p) - ready_next_plane[b];
                for (int q = 0; q < PLANES; q++) begin
                    place_q = 2'(q) - ready_next_plane[b];
                    ahead[(b * PLANES + p) * PLANES + q] = place_q < place_p;
                end
                bank_ready[b * PLANES + p] = ready_request[b * PLANES + p] && !(|(ready_request[b * PLANES +: PLANES] & ahead[(b * PLANES + p) * PLANES +: PLANES]));
            end
        end
    end

    always_comb begin
        for (int p = 0; p < PLANES; p++) begin
            cu_ready[p] = 1'b0;
            for (int b = 0; b < BANKS; b++) begin
                cu_ready[p] = cu_ready[p] | bank_ready[b * PLANES + p];
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (!rst_n) begin
                next_plane[b] <= '0;
            end else if (grant_any[b]) begin
                next_plane[b] <= grant_plane[b] + 2'd1;
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (!rst_n) begin
                ready_next_plane[b] <= '0;
            end else if (grant_any[b]) begin
                ready_next_plane[b] <= grant_plane[b] + 2'd1;
            end
        end
    end

    logic [BANKS-1:0]                                first_valid;
    logic [BANKS-1:0][5:0]                           first_address;
    logic [BANKS-1:0]                                first_epoch;
    logic [BANKS-1:0][wpe_pkg::CHUNK_WIDTH-1:0]      first_chunk;
    logic [BANKS-1:0]                                first_set;
    logic [BANKS-1:0]                                first_error;
    logic [BANKS-1:0][wpe_pkg::COUNT_WIDTH-1:0]      first_count;

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            first_valid[b] <= rst_n && grant_any[b];
            if (grant_any[b]) begin
                first_address[b] <= read_address[b];
                first_epoch[b] <= cu_epoch[grant_plane[b]];
                first_chunk[b] <= cu_chunk[grant_plane[b]];
                first_set[b] <= cu_set[grant_plane[b]];
                first_error[b] <= cu_error[grant_plane[b]];
                first_count[b] <= cu_count[grant_plane[b]];
            end
        end
    end

    // Cycle 2, read data and message state registered
    logic [BANKS-1:0][63:0]                          read_data;
    logic [BANKS-1:0][ID_WIDTH-1:0]                  first_id;
    logic [BANKS-1:0]                                second_valid;
    logic [BANKS-1:0][5:0]                           second_address;
    logic [BANKS-1:0]                                second_epoch;
    logic [BANKS-1:0]                                second_stale;
    logic [BANKS-1:0]                                second_full;
    logic [BANKS-1:0][63:0]                          second_word;
    logic [BANKS-1:0][wpe_pkg::CHUNK_WIDTH-1:0]      second_chunk;
    logic [BANKS-1:0]                                second_set;
    logic [BANKS-1:0][wpe_pkg::COUNT_WIDTH-1:0]      second_count;
    logic [BANKS-1:0]                                second_error;
    logic [BANKS-1:0]                                forward_near;
    logic [BANKS-1:0]                                forward_far;
    logic [BANKS-1:0]                                near_hit;
    logic [BANKS-1:0]                                far_hit;

    // Words written in the last two cycles, for forwarding
    logic [BANKS-1:0]                                near_valid;
    logic [BANKS-1:0][5:0]                           near_address;
    logic [BANKS-1:0][63:0]                          near_word;
    logic [BANKS-1:0]                                near_full;
    logic [BANKS-1:0][63:0]                          far_word;
    logic [BANKS-1:0]                                far_full;

    logic [BANKS-1:0]                                write_valid;
    logic [BANKS-1:0][63:0]                          new_word;
    logic [BANKS-1:0]                                new_full;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            first_id[b] = {first_address[b], 2'(b)};
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            held_valid[b] = first_valid[b];
            held_id[b] = first_id[b];
            held_epoch[b] = first_epoch[b];
            held_valid[BANKS + b] = second_valid[b];
            held_id[BANKS + b] = {second_address[b], 2'(b)};
            held_epoch[BANKS + b] = second_epoch[b];
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            near_hit[b] = write_valid[b] && second_address[b] == first_address[b];
            far_hit[b] = near_valid[b] && near_address[b] == first_address[b];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            second_valid[b] <= rst_n && first_valid[b];
            second_address[b] <= first_address[b];
            second_epoch[b] <= first_epoch[b];
            second_stale[b] <= !msg_outstanding[first_id[b]] || msg_epoch[first_id[b]] != first_epoch[b];
            second_full[b] <= msg_full[first_id[b]];
            second_word[b] <= read_data[b];
            second_error[b] <= first_error[b];
            second_chunk[b] <= first_chunk[b];
            second_set[b] <= first_set[b];
            second_count[b] <= first_count[b];
            forward_near[b] <= near_hit[b];
            forward_far[b] <= far_hit[b];
        end
    end

    // Copies of the forwarding selects, one per quarter of the word, so that
    // no select flop drives all 64 bits. The keep attribute (here and on the
    // originals) stops synthesis from merging them.
    localparam int QUARTERS = 4;

    logic [BANKS*QUARTERS-1:0]                       near_select;
    logic [BANKS*QUARTERS-1:0]                       far_select;

    for (genvar b = 0; b < BANKS; b++) begin : select_bank
        for (genvar q = 0; q < QUARTERS; q++) begin : select_copy
            (* keep *)
            always_ff @(posedge clk) begin
                near_select[b * QUARTERS + q] <= near_hit[b];
                far_select[b * QUARTERS + q] <= far_hit[b];
            end
        end
    end

    // Cycle 3, merge, compare and write
    logic [BANKS-1:0][63:0]                          base_word;
    logic [BANKS-1:0]                                base_full;
    logic [BANKS-1:0][63:0]                          merged_word;
    logic [BANKS*64-1:0]                             chunk_bit;
    logic [BANKS*64-1:0]                             chunk_mask;
    logic [BANKS-1:0]                                write_enable;
    logic [BANKS-1:0][5:0]                           write_address;
    logic [BANKS-1:0][63:0]                          write_data;
    logic [BANKS*64-1:0]                             near_mask;
    logic [BANKS*64-1:0]                             far_mask;

    // The chunk bit and the mask of the chunk count decode from flops in
    // parallel with the forwarding select, so they cost cycle 3 no depth.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < 64; i++) begin
                chunk_bit[b * 64 + i] = second_set[b] && second_chunk[b] == 6'(i);
                chunk_mask[b * 64 + i] = second_count[b] > 7'(i);
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            write_valid[b] = second_valid[b] && !second_stale[b];
            if (forward_near[b]) begin
                base_full[b] = near_full[b];
            end else if (forward_far[b]) begin
                base_full[b] = far_full[b];
            end else begin
                base_full[b] = second_full[b];
            end
            for (int i = 0; i < 64; i++) begin
                near_mask[b * 64 + i] = near_select[b * QUARTERS + i / 16];
                far_mask[b * 64 + i] = far_select[b * QUARTERS + i / 16];
            end
            base_word[b] = (near_word[b] & near_mask[b * 64 +: 64]) | (far_word[b] & far_mask[b * 64 +: 64] & ~near_mask[b * 64 +: 64])
                         | (second_word[b] & ~near_mask[b * 64 +: 64] & ~far_mask[b * 64 +: 64]);
            merged_word[b] = base_word[b] | chunk_bit[b * 64 +: 64];
            new_full[b] = base_full[b] || merged_word[b] == chunk_mask[b * 64 +: 64];
            new_word[b] = new_full[b] ? 64'd0 : merged_word[b];
            write_enable[b] = write_valid[b] || !cov_init_done;
            write_address[b] = cov_init_done ? second_address[b] : clear_address;
            write_data[b] = cov_init_done ? new_word[b] : 64'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            near_valid[b] <= rst_n && write_valid[b];
            near_address[b] <= second_address[b];
            near_word[b] <= new_word[b];
            near_full[b] <= new_full[b];
            far_word[b] <= near_word[b];
            far_full[b] <= near_full[b];
        end
    end

    // Results to the completion unit
    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            cv_valid[b] <= rst_n && write_valid[b];
            cv_id[b] <= {second_address[b], 2'(b)};
            cv_full[b] <= new_full[b];
            cv_error[b] <= second_error[b];
        end
    end

    // Banks
    for (genvar b = 0; b < BANKS; b++) begin : bank
        wpe_rf_64x64 bank_memory (
            .clk   (clk),
            .ren   (grant_any[b]),
            .raddr (read_address[b]),
            .rdata (read_data[b]),
            .wen   (write_enable[b]),
            .waddr (write_address[b]),
            .wdata (write_data[b]),
            .wmask ({64{1'b1}})
        );
    end

endmodule
