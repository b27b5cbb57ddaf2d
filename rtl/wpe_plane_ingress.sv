// Plane ingress: takes one chunk per packet from its AXI4-Stream port, stages
// the beats in two single-port SRAMs (even and odd beats of the running beat
// index) while the context unit looks the chunk up, and sends them to the
// write masters in the crossbar frames. In each frame we plan, for the master
// of the next frame, up to 8 staged beats from the oldest chunks, in bursts
// that never cross a 256-byte granule. One walker per SRAM reads the planned
// beats ahead of the sender into a small buffer, and every read frees its word.
module wpe_plane_ingress #(
    parameter int PLANE = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         cfg_enable,
    input  logic         cov_init_done,

    // AXI4-Stream slave port
    input  logic         s_tvalid,
    output logic         s_tready,
    input  logic [255:0] s_tdata,
    input  logic         s_tlast,
    input  logic [66:0]  s_tuser,

    // Lookup request to the context unit
    output logic         lk_valid,
    input  logic         lk_ready,
    output logic [7:0]   lk_id,
    output logic         lk_epoch,
    output logic [5:0]   lk_chunk,
    output logic [17:0]  lk_offset,
    output logic         lk_last,
    output logic         lk_imm_flag,
    output logic [31:0]  lk_imm,

    // Lookup response
    input  logic         lr_valid,
    input  logic         lr_admit,
    input  logic [63:0]  lr_base,
    input  logic [7:0]   lr_beats,
    input  logic [31:0]  lr_strb_last,
    input  logic [6:0]   lr_count,

    // Ack tracker
    output logic         at_open,
    output logic [2:0]   at_open_slot,
    output logic [7:0]   at_open_id,
    output logic         at_open_epoch,
    output logic [5:0]   at_open_chunk,
    output logic [6:0]   at_open_count,
    output logic         at_burst,
    output logic [2:0]   at_burst_slot,
    output logic         at_close,
    output logic [2:0]   at_close_slot,
    output logic         at_close_bad,
    input  logic [7:0]   at_free,

    // Frame timing from the crossbar. Only frame_run is used: we register it
    // and keep our own copy of the frame count, in step with the crossbar's,
    // so the count never has to cross the die.
    input  logic [1:0]   frame_index,
    input  logic [2:0]   frame_beat,
    input  logic         frame_run,

    // Egress register to the crossbar
    output logic         eg_aw_valid,
    output logic [63:0]  eg_aw_addr,
    output logic [7:0]   eg_aw_len,
    output logic [4:0]   eg_aw_id,
    output logic         eg_w_valid,
    output logic [255:0] eg_w_data,
    output logic [31:0]  eg_w_strb,
    output logic         eg_w_last,

    // Events
    output logic         ev_beats_in,
    output logic         ev_beat_error
);

    localparam int CHUNKS = 4;
    localparam int CHUNK_BITS = 2;

    localparam logic [1:0] STATE_PENDING = 2'd0;
    localparam logic [1:0] STATE_ADMITTED = 2'd1;
    localparam logic [1:0] STATE_DROPPED = 2'd2;

    // Input registers, one per staging SRAM
    logic                    in_ready;
    logic                    in_accept;
    logic                    in_packet;
    logic                    in_select;
    logic                    out_select;
    logic [1:0]              port_valid;
    logic [1:0]              port_valid_next;
    logic [1:0]              port_load;
    logic [1:0]              port_clk;
    logic [1:0]              port_first;
    logic [1:0]              port_last;
    logic [66:0]             port_user [2];
    logic [255:0]            port_data [2];
    logic                    head_valid;
    logic                    head_first;
    logic                    head_last;
    logic [66:0]             head_user;
    logic                    head_take;

    // Chunk queue
    logic [CHUNKS-1:0]       chunk_used;
    logic [1:0]              chunk_state     [CHUNKS];
    logic [6:0]              chunk_start     [CHUNKS];
    logic [7:0]              chunk_written   [CHUNKS];
    logic [CHUNKS-1:0]       chunk_in_done;
    logic [CHUNKS-1:0]       chunk_overflow;
    logic [7:0]              chunk_expected  [CHUNKS];
    logic [63:5]             chunk_addr      [CHUNKS];
    logic [4:0]              chunk_last_byte [CHUNKS];
    logic [2:0]              chunk_slot      [CHUNKS];
    logic [3:0][7:0]         chunk_next      [CHUNKS];
    logic [7:0]              chunk_sendable  [CHUNKS];
    logic [7:0]              chunk_sent      [CHUNKS];
    logic [CHUNKS-1:0]       chunk_closed;
    logic [CHUNK_BITS-1:0]   chunk_head;
    logic [CHUNK_BITS-1:0]   chunk_tail;
    logic [CHUNK_BITS-1:0]   chunk_input;
    logic [CHUNK_BITS-1:0]   chunk_lookup;

    // Staging
    logic [127:0]            staging_valid;
    logic [6:0]              write_index;
    logic                    write_new;
    logic                    write_discard;
    logic                    write_enable;
    logic                    write_blocked;
    logic [7:0]              input_limit;

    // Descriptors waiting for lookup
    logic [1:0]              desc_count;
    logic [66:0]             desc_user       [2];
    logic                    desc_push;
    logic                    desc_pop;
    logic                    lookup_wait;
    logic [7:0]              slot_open;
    logic [2:0]              slot_pick;
    logic                    opened_recent;
    logic [4:0]              strobe_top;
    logic                    response_valid;
    logic                    response_admit;
    logic [7:0]              response_beats;
    logic [63:5]             response_base;
    logic [6:0]              response_low;
    logic                    answer_valid;
    logic [CHUNK_BITS-1:0]   answer_chunk;
    logic                    answer_carry;
    logic [51:0]             answer_base;
    logic [6:0]              answer_ones;
    logic [51:0]             answer_high;
    logic                    answer_stage_clk;
    logic [4:0]              response_last_byte;
    logic [2:0]              response_slot;
    logic [7:0]              response_written;
    logic [7:0]              response_sendable;
    logic                    response_input;
    logic                    response_clk;

    // Release of dropped and excess beats
    logic                    release_active;
    logic [6:0]              release_index;
    logic [7:0]              release_count;
    logic [CHUNK_BITS-1:0]   release_chunk;
    logic                    release_load;
    logic [6:0]              release_from;
    logic [7:0]              release_beats;

    // Frame plans, one being sent and one being filled
    logic [6:0]              plan_index  [2][8];
    logic [CHUNK_BITS-1:0]   plan_chunk  [2][8];
    logic [6:0]              plan_offset [2][8];
    logic [2:0]              plan_length [2][8];
    logic                    plan_first  [2][8];
    logic                    plan_last   [2][8];
    logic [3:0]              fill_level;
    logic [3:0]              fill_sum;
    logic [3:0]              send_level;
    logic [3:0]              send_level_next;
    logic                    send_plan;
    logic                    fill_plan;
    logic                    frame_end;
    logic [1:0]              plan_master;

    // Local frame count
    logic                    run;
    logic [1:0]              frame;
    logic [2:0]              beat;
    logic [1:0]              frame_next;
    logic [2:0]              beat_next;

    // Planner
    logic                    select_valid;
    logic [CHUNK_BITS-1:0]   select_chunk;
    logic [7:0]              select_start;
    logic [3:0]              select_available;
    logic                    select_parity;
    logic [7:0]              candidate_room;
    logic [7:0]              entry_start [CHUNKS];
    logic [7:0]              entry_room [CHUNKS];
    logic [CHUNKS-1:0]       entry_ready;
    logic [2:0]              entry_position [CHUNKS];
    logic [6:0]              entry_index [CHUNKS];
    logic [CHUNKS-1:0]       candidate_pick;
    logic [2:0]              candidate_position;
    logic [6:0]              candidate_index;
    logic                    candidate_parity;
    logic [3:0]              candidate_granule;
    logic [3:0]              fill_room;
    logic [7:0]              candidate_start;
    logic [3:0]              run_available;
    logic [3:0]              select_granule;
    logic [3:0]              select_limit;
    logic [6:0]              select_index;
    logic                    candidate_found;
    logic [CHUNK_BITS-1:0]   candidate_chunk;
    logic [3:0]              run_length;
    logic [7:0]              run_next;

    // Read walkers and the read buffer, one per SRAM
    logic [15:0]             walk_pending [2];
    logic [15:0]             walk_pending_next [2];
    logic [15:0]             walk_first [2];
    logic [1:0]              walk_found;
    logic [6:0]              walk_index [2];
    logic [1:0]              walk_must;
    logic [1:0]              walk_room;
    logic [1:0]              walk_read;
    logic [1:0]              sram_write;
    logic [4:0]              send_next;
    logic [1:0]              buffer_valid;
    logic [1:0]              buffer_full;
    logic [1:0]              rdata_valid;
    logic [1:0]              buffer_count [2];
    logic [1:0]              buffer_head;
    logic [255:0]            buffer_data  [2][2];
    logic [255:0]            sram_rdata [2];
    logic [1:0]              buffer_load;

    // Sender
    logic                    send_valid;
    logic                    send_ready;
    logic                    send_parity;
    logic [CHUNK_BITS-1:0]   send_chunk;
    logic [2:0]              send_length;
    logic                    send_first;
    logic                    send_last;
    logic [CHUNK_BITS-1:0]   next_chunk;
    logic [6:0]              next_offset;
    logic                    send_final;
    logic [4:0]              send_last_byte;
    logic [51:0]             send_upper;
    logic [6:0]              send_upper_ones;
    logic                    send_from_buffer;
    logic [1:0]              send_rdata;
    logic [1:0]              send_buffer;
    logic [31:0]             send_strobe;
    logic [31:1]             eg_w_strb_upper;
    logic [2:0]              eg_aw_slot;
    logic [7:0]              send_address_low;
    logic                    egress_load;
    logic                    egress_clk;

    // Closer
    logic                    close_found;
    logic [CHUNK_BITS-1:0]   close_chunk;
    logic                    close_valid;
    logic [CHUNK_BITS-1:0]   close_entry;
    logic                    retire;

    // Increments of the upper address bits. The all-ones flags of the 8-bit
    // groups are registered a cycle ahead, so the carry chain stays short.
    function automatic logic [6:0] group_all_ones(logic [51:0] value);
        logic [6:0] ones;
        for (int g = 0; g < 6; g++) begin
            ones[g] = &value[8 * g +: 8];
        end
        ones[6] = &value[51:48];
        return ones;
    endfunction

    function automatic logic [51:0] increment_grouped(logic [51:0] value, logic [6:0] group_ones, logic carry);
        logic [51:0] result;
        logic        group_carry;
        logic        inner;
        for (int i = 0; i < 52; i++) begin
            group_carry = carry;
            for (int g = 0; g < i / 8; g++) begin
                group_carry = group_carry & group_ones[g];
            end
            inner = 1'b1;
            for (int j = (i / 8) * 8; j < i; j++) begin
                inner = inner & value[j];
            end
            result[i] = value[i] ^ (group_carry & inner);
        end
        return result;
    endfunction

    // Port registers. A beat of even staging index waits in port register 0
    // and an odd one in register 1, so each SRAM is written from its own
    // register without a data mux. Beats alternate between the two, and every
    // beat taken from them uses up one staging index, written or not.
    assign s_tready = in_ready && cfg_enable;
    assign in_accept = s_tvalid && s_tready;

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            port_load[q] = in_accept && in_select == q[0];
            port_valid_next[q] = port_load[q] || (port_valid[q] && !(head_take && out_select == q[0]));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
            in_packet <= 1'b0;
            in_select <= 1'b0;
            out_select <= 1'b0;
            port_valid <= '0;
            ev_beats_in <= 1'b0;
        end else begin
            in_ready <= cov_init_done && !port_valid_next[in_select ^ in_accept];
            port_valid <= port_valid_next;
            ev_beats_in <= in_accept;
            if (in_accept) begin
                in_packet <= !s_tlast;
                in_select <= !in_select;
            end
            if (head_take) begin
                out_select <= !out_select;
            end
        end
    end

    for (genvar q = 0; q < 2; q++) begin : port_register
        logic [255:0] data;
        logic         first;
        logic         last;
        logic [66:0]  user;

        wpe_clock_gate port_gate (
            .clk       (clk),
            .enable    (port_load[q]),
            .scan_en   (scan_en),
            .gated_clk (port_clk[q])
        );

        always_ff @(posedge port_clk[q]) begin
            data <= s_tdata;
            first <= !in_packet;
            last <= s_tlast;
            user <= s_tuser;
        end

        assign port_data[q] = data;
        assign port_first[q] = first;
        assign port_last[q] = last;
        assign port_user[q] = user;
    end

    assign head_valid = port_valid[out_select];
    assign head_first = port_first[out_select];
    assign head_last = port_last[out_select];
    assign head_user = port_user[out_select];

    // Staging write. A first beat opens a chunk entry and queues its
    // descriptor. Beats of a dropped chunk, and beats past the expected count
    // (or past 128 before the lookup answers), are taken without a write.
    assign write_new = head_first;

    // The lookup answer takes effect on the input chunk one cycle after it
    // arrives, while the chunk entry is updated.
    assign response_input = response_valid && chunk_input == chunk_lookup;

    always_comb begin
        if (response_input) begin
            input_limit = response_admit ? response_beats : 8'd0;
        end else if (chunk_state[chunk_input] == STATE_ADMITTED) begin
            input_limit = chunk_expected[chunk_input];
        end else if (chunk_state[chunk_input] == STATE_DROPPED) begin
            input_limit = 8'd0;
        end else begin
            input_limit = 8'd128;
        end
    end

    assign write_discard = !write_new && chunk_written[chunk_input] >= input_limit;
    assign write_blocked = staging_valid[write_index] || walk_must[write_index[0]];
    assign head_take = head_valid
                    && (!write_new || (!chunk_used[chunk_tail] && desc_count != 2'd2))
                    && (write_discard || !write_blocked);
    assign write_enable = head_take && !write_discard;
    assign desc_push = head_take && write_new;

    always_comb begin
        sram_write = '0;
        sram_write[write_index[0]] = write_enable;
    end

    // Lookup request and response
    assign desc_pop = lr_valid;
    assign slot_open = at_free & ~(opened_recent ? 8'(1) << at_open_slot : 8'd0);

    always_comb begin
        slot_pick = 3'd0;
        for (int s = 7; s >= 0; s--) begin
            if (slot_open[s]) begin
                slot_pick = 3'(s);
            end
        end
    end

    always_comb begin
        strobe_top = 5'd0;
        for (int i = 0; i < 32; i++) begin
            if (lr_strb_last[i]) begin
                strobe_top = 5'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= lr_valid;
        end
    end

    wpe_clock_gate response_gate (
        .clk       (clk),
        .enable    (lr_valid),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_admit <= lr_admit;
        response_beats <= lr_beats;
        response_base <= lr_base[63:5];
        response_low <= {1'b0, lr_base[17:12]} + {1'b0, lk_chunk};
        response_last_byte <= strobe_top;
        response_slot <= slot_pick;
        at_open_slot <= slot_pick;
        at_open_id <= lk_id;
        at_open_epoch <= lk_epoch;
        at_open_chunk <= lk_chunk;
        at_open_count <= lr_count;
    end

    // Chunk address, base + index x 4096 for an admitted chunk. The low sum is
    // taken as the answer arrives. The carry into bit 18 is added a cycle later
    // from registered group flags, so the upper bits reach the chunk entry a
    // cycle after the rest. Only the sender reads them, at least two cycles on.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
        end else begin
            answer_valid <= response_valid;
        end
    end

    wpe_clock_gate answer_stage_gate (
        .clk       (clk),
        .enable    (response_valid),
        .scan_en   (scan_en),
        .gated_clk (answer_stage_clk)
    );

    always_ff @(posedge answer_stage_clk) begin
        answer_chunk <= chunk_lookup;
        answer_carry <= response_low[6];
        answer_base <= {6'd0, response_base[63:18]};
        answer_ones <= group_all_ones({6'd0, response_base[63:18]});
    end

    assign answer_high = increment_grouped(answer_base, answer_ones, answer_carry);

    assign response_written = chunk_written[chunk_lookup];
    assign response_sendable = response_written < response_beats ? response_written : response_beats;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_count <= 2'd0;
            lk_valid <= 1'b0;
            lookup_wait <= 1'b0;
            opened_recent <= 1'b0;
            at_open <= 1'b0;
        end else begin
            desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
            if (lk_valid && lk_ready) begin
                lk_valid <= 1'b0;
                lookup_wait <= 1'b1;
            end else if (!lk_valid && !lookup_wait && desc_count != 2'd0 && |slot_open && !response_valid
                         && !release_active) begin
                lk_valid <= 1'b1;
            end
            if (lr_valid) begin
                lookup_wait <= 1'b0;
            end
            at_open <= lr_valid && lr_admit;
            opened_recent <= lr_valid && lr_admit;
        end
    end

    always_ff @(posedge clk) begin
        if (desc_pop) begin
            desc_user[0] <= desc_user[1];
        end
        if (desc_push) begin
            if (desc_count == 2'd0 || (desc_count == 2'd1 && desc_pop)) begin
                desc_user[0] <= head_user;
            end else begin
                desc_user[1] <= head_user;
            end
        end
    end

    assign lk_id = desc_user[0][7:0];
    assign lk_chunk = desc_user[0][13:8];
    assign lk_offset = desc_user[0][31:14];
    assign lk_last = desc_user[0][32];
    assign lk_imm_flag = desc_user[0][33];
    assign lk_imm = desc_user[0][65:34];
    assign lk_epoch = desc_user[0][66];

    // Release range of a chunk at its lookup response
    always_comb begin
        release_load = 1'b0;
        release_from = chunk_start[chunk_lookup];
        release_beats = response_written;
        if (response_valid && !response_admit) begin
            release_load = response_written != 8'd0;
        end else if (response_valid && response_written > response_beats) begin
            release_load = 1'b1;
            release_from = chunk_start[chunk_lookup] + response_beats[6:0];
            release_beats = response_written - response_beats;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_active <= 1'b0;
        end else if (release_load) begin
            release_active <= 1'b1;
        end else if (release_active && release_count == 8'd1) begin
            release_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (release_load) begin
            release_index <= release_from;
            release_count <= release_beats;
            release_chunk <= chunk_lookup;
        end else if (release_active) begin
            release_index <= release_index + 7'd1;
            release_count <= release_count - 8'd1;
        end
    end

    // Staging occupancy, one bit per beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staging_valid <= '0;
            write_index <= 7'd0;
        end else begin
            if (write_enable) begin
                staging_valid[write_index] <= 1'b1;
            end
            if (head_take) begin
                write_index <= write_index + 7'd1;
            end
            for (int q = 0; q < 2; q++) begin
                if (walk_read[q]) begin
                    staging_valid[walk_index[q]] <= 1'b0;
                end
            end
            if (release_active) begin
                staging_valid[release_index] <= 1'b0;
            end
        end
    end

    // Planner. A chunk is chosen in one cycle and its run is placed in the
    // next, so a frame holds at most four runs. No choice is made in the last
    // beat of a frame, so a run always lands in the plan it was chosen for.
    // Late runs must start far enough into the next frame that each of their
    // beats is visible to its walker for two cycles before the sender needs
    // it. One of those two cycles is then free of a write to that SRAM, so a
    // forced read never stalls the input.
    assign send_plan = frame[0];
    assign fill_plan = !frame[0];
    assign frame_end = run && beat == 3'd7;
    assign plan_master = 2'(PLANE) + frame + 2'd1;

    // Every entry is sized up in parallel, and the first ready one from the
    // head of the queue is picked
    always_comb begin
        for (int c = 0; c < CHUNKS; c++) begin
            logic [3:0][7:0] lanes;
            lanes = chunk_next[c];
            entry_start[c] = lanes[plan_master];
            entry_room[c] = chunk_sendable[c] - entry_start[c];
            entry_ready[c] = chunk_used[c] && chunk_state[c] == STATE_ADMITTED && entry_start[c] < chunk_sendable[c];
            entry_position[c] = chunk_addr[c][7:5] + entry_start[c][2:0];
            entry_index[c] = chunk_start[c] + entry_start[c][6:0];
        end
    end

    always_comb begin
        candidate_found = 1'b0;
        candidate_pick = '0;
        for (int i = 0; i < CHUNKS; i++) begin
            logic [CHUNK_BITS-1:0] c;
            c = chunk_head + CHUNK_BITS'(i);
            if (entry_ready[c] && !candidate_found) begin
                candidate_pick[c] = 1'b1;
            end
            candidate_found = candidate_found || entry_ready[c];
        end
    end

    always_comb begin
        candidate_chunk = '0;
        candidate_start = 8'd0;
        candidate_room = 8'd0;
        candidate_position = 3'd0;
        candidate_index = 7'd0;
        candidate_parity = 1'b0;
        for (int c = 0; c < CHUNKS; c++) begin
            if (candidate_pick[c]) begin
                candidate_chunk = candidate_chunk | CHUNK_BITS'(c);
                candidate_start = candidate_start | entry_start[c];
                candidate_room = candidate_room | entry_room[c];
                candidate_position = candidate_position | entry_position[c];
                candidate_index = candidate_index | entry_index[c];
                candidate_parity = candidate_parity | chunk_sendable[c][0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= !select_valid && candidate_found && fill_level != 4'd8
                         && (beat < 3'd5
                             || (beat == 3'd5 && fill_level >= 4'd1)
                             || (beat == 3'd6 && fill_level >= 4'd2));
        end
    end

    assign candidate_granule = 4'd8 - {1'b0, candidate_position};
    assign fill_room = 4'd8 - fill_level;

    // The chosen chunk's run is prepared here and placed in the next cycle.
    // A beat of the chunk may be written in between, and we still count it by
    // comparing the low bit of the sendable count, because one beat per cycle
    // is the most that can arrive. The fill count cannot move in between,
    // since no run is placed in the choosing cycle and no frame ends in it.
    always_ff @(posedge clk) begin
        select_chunk <= candidate_chunk;
        select_start <= candidate_start;
        select_available <= candidate_room > 8'd8 ? 4'd8 : candidate_room[3:0];
        select_parity <= candidate_parity;
        select_granule <= candidate_granule;
        select_limit <= candidate_granule < fill_room ? candidate_granule : fill_room;
        select_index <= candidate_index;
    end

    assign run_available = select_available
                         + 4'(chunk_sendable[select_chunk][0] != select_parity);
    assign run_length = run_available < select_limit ? run_available : select_limit;

    assign run_next = select_start + 8'(run_length) + (run_length == select_granule ? 8'd24 : 8'd0);

    // Frame plans. We keep the fill count of each plan by role, so the planner
    // reads its own straight from a flop. The two swap at the end of a frame.
    assign fill_sum = fill_level + (select_valid ? run_length : 4'd0);
    assign send_level_next = frame_end ? fill_sum : send_level;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_level <= 4'd0;
            send_level <= 4'd0;
        end else begin
            fill_level <= frame_end ? 4'd0 : fill_sum;
            send_level <= send_level_next;
        end
    end

    // One gated register per plan slot
    for (genvar b = 0; b < 2; b++) begin : plan_buffer
        for (genvar k = 0; k < 8; k++) begin : plan_slot
            logic [3:0] step;
            logic       load;
            logic       slot_clk;
            logic [6:0] index;
            logic [CHUNK_BITS-1:0] chunk;
            logic [6:0] offset;
            logic [2:0] length;
            logic       first;
            logic       last;

            assign step = 4'(k) - fill_level;
            assign load = select_valid && fill_plan == 1'(b) && 4'(k) >= fill_level && step < run_length;

            wpe_clock_gate slot_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                index <= select_index + 7'(step);
                chunk <= select_chunk;
                offset <= select_start[6:0] + 7'(step);
                length <= 3'(run_length - 4'd1);
                first <= step == 4'd0;
                last <= step == run_length - 4'd1;
            end

            assign plan_index[b][k] = index;
            assign plan_chunk[b][k] = chunk;
            assign plan_offset[b][k] = offset;
            assign plan_length[b][k] = length;
            assign plan_first[b][k] = first;
            assign plan_last[b][k] = last;
        end
    end

    // Read walkers. Each walks the planned beats of its own SRAM in send order,
    // over the plan being sent and the one being filled. A read is forced when
    // the sender needs the beat in the next cycle, and then wins over the
    // staging write, which waits in the input register. We keep the beats still
    // to be read as a mask in send order (bit j < 8 is slot j of the send plan,
    // bit 8 + k slot k of the fill plan), so the next read is its lowest bit.
    assign send_next = 5'(beat) + 5'(run);

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            walk_first[q] = walk_pending[q] & ~(walk_pending[q] - 16'd1);
            walk_found[q] = walk_pending[q] != 16'd0;
            walk_index[q] = 7'd0;
            for (int j = 0; j < 16; j++) begin
                if (walk_first[q][j]) begin
                    walk_index[q] = walk_index[q] | plan_index[j < 8 ? send_plan : fill_plan][j % 8];
                end
            end

            // Every beat before send_next has been read, so a pending beat there is the next one
            walk_must[q] = walk_pending[q][4'(send_next)];
        end
    end

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            walk_room[q] = !rdata_valid[q] || send_rdata[q] || !buffer_full[q] || send_buffer[q];
            walk_read[q] = walk_found[q] && walk_room[q] && (walk_must[q] || !sram_write[q]);
        end
    end

    // Pending mask: reads clear, placed runs set, and a frame end moves the
    // fill plan into the send half
    always_comb begin
        for (int q = 0; q < 2; q++) begin
            walk_pending_next[q] = walk_pending[q];
            if (walk_read[q]) begin
                walk_pending_next[q] = walk_pending[q] & ~walk_first[q];
            end
            for (int k = 0; k < 8; k++) begin
                logic [3:0] step;
                step = 4'(k) - fill_level;
                if (select_valid && 4'(k) >= fill_level && step < run_length
                    && (select_index[0] ^ step[0]) == q[0]) begin
                    walk_pending_next[q][8 + k] = 1'b1;
                end
            end
            if (frame_end) begin
                walk_pending_next[q] = {8'd0, walk_pending_next[q][15:8]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_pending[0] <= 16'd0;
            walk_pending[1] <= 16'd0;
        end else begin
            walk_pending[0] <= walk_pending_next[0];
            walk_pending[1] <= walk_pending_next[1];
        end
    end

    // Staging SRAMs, even beats in one and odd beats in the other
    wpe_sram_64x256 staging_even (
        .clk   (clk),
        .ce    (sram_write[0] || walk_read[0]),
        .we    (sram_write[0]),
        .addr  (sram_write[0] ? write_index[6:1] : walk_index[0][6:1]),
        .wdata (port_data[0]),
        .rdata (sram_rdata[0])
    );

    wpe_sram_64x256 staging_odd (
        .clk   (clk),
        .ce    (sram_write[1] || walk_read[1]),
        .we    (sram_write[1]),
        .addr  (sram_write[1] ? write_index[6:1] : walk_index[1][6:1]),
        .wdata (port_data[1]),
        .rdata (sram_rdata[1])
    );

    // Read buffer. The SRAM output holds its beat until the next read, so it
    // counts as one entry, and the beat moves to the buffer only when a new
    // read would overwrite it. The buffer holds two beats per SRAM, because at
    // full rate an SRAM is free for a read only every other cycle and a walker
    // never gains on the sender. Where the runs of two chunks meet, the sender
    // can take two beats of one SRAM in a row, and with a single entry the
    // second read has to take a write cycle, which drops tready for a cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rdata_valid <= '0;
            buffer_count[0] <= 2'd0;
            buffer_count[1] <= 2'd0;
            buffer_head <= '0;
        end else begin
            for (int q = 0; q < 2; q++) begin
                rdata_valid[q] <= walk_read[q] || (rdata_valid[q] && !send_rdata[q]);
                buffer_count[q] <= buffer_count[q] + 2'(buffer_load[q]) - 2'(send_buffer[q]);
                buffer_head[q] <= buffer_head[q] ^ send_buffer[q];
            end
        end
    end

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            buffer_valid[q] = buffer_count[q] != 2'd0;
            buffer_full[q] = buffer_count[q] == 2'd2;
            buffer_load[q] = walk_read[q] && rdata_valid[q] && !send_rdata[q];
        end
    end

    // Two entries per SRAM used as a ring, so each loads only from the SRAM.
    // A push into a full buffer lands on the entry being sent in that cycle.
    for (genvar q = 0; q < 2; q++) begin : read_buffer
        for (genvar e = 0; e < 2; e++) begin : entry
            logic         load;
            logic         entry_clk;
            logic [255:0] data;

            assign load = buffer_load[q] && (buffer_head[q] ^ buffer_count[q][0]) == 1'(e);

            wpe_clock_gate entry_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                data <= sram_rdata[q];
            end

            assign buffer_data[q][e] = data;
        end
    end

    // Local frame count, in step with the crossbar's
    assign beat_next = beat + 3'(run);
    assign frame_next = frame + 2'(frame_end);

    // The count leaves reset at beat 1, because run rises a cycle after the
    // crossbar's register does. Frames then line up with the traffic exactly
    // as they did when the planes used the crossbar's count.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run <= 1'b0;
            frame <= 2'd0;
            beat <= 3'd1;
        end else begin
            run <= frame_run;
            frame <= frame_next;
            beat <= beat_next;
        end
    end

    // Sender. The plan entry of the next frame position is taken a cycle early,
    // so the egress muxes see their selects straight from flops. The slot read
    // is never being written in that cycle: runs land only in the fill plan,
    // and one placed in the last beat of a frame starts at slot 2 or later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_ready <= 1'b0;
        end else begin
            send_ready <= 4'(beat_next) < send_level_next;
        end
    end

    assign next_chunk = plan_chunk[frame_next[0]][beat_next];
    assign next_offset = plan_offset[frame_next[0]][beat_next];

    always_ff @(posedge clk) begin
        send_parity <= plan_index[frame_next[0]][beat_next][0];
        send_chunk <= next_chunk;
        send_length <= plan_length[frame_next[0]][beat_next];
        send_first <= plan_first[frame_next[0]][beat_next];
        send_last <= plan_last[frame_next[0]][beat_next];
        send_final <= 8'(next_offset) == chunk_expected[next_chunk] - 8'd1;
        send_last_byte <= chunk_last_byte[next_chunk];
        send_address_low <= {1'b0, chunk_addr[next_chunk][11:5]} + {1'b0, next_offset};
        send_upper <= chunk_addr[next_chunk][63:12];
        send_upper_ones <= group_all_ones(chunk_addr[next_chunk][63:12]);
    end

    assign send_valid = run && send_ready;
    assign send_from_buffer = buffer_valid[send_parity];

    always_comb begin
        send_rdata = '0;
        send_buffer = '0;
        send_rdata[send_parity] = send_valid && !send_from_buffer;
        send_buffer[send_parity] = send_valid && send_from_buffer;
    end

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            send_strobe[i] = 5'(i) <= send_last_byte || !send_final;
        end
    end
    assign egress_load = send_valid;

    wpe_clock_gate egress_gate (
        .clk       (clk),
        .enable    (egress_load),
        .scan_en   (scan_en),
        .gated_clk (egress_clk)
    );

    always_ff @(posedge egress_clk) begin
        eg_w_data <= send_from_buffer ? buffer_data[send_parity][buffer_head[send_parity]] : sram_rdata[send_parity];
        eg_w_strb_upper <= send_strobe[31:1];
        eg_w_last <= send_last;
        eg_aw_addr <= {increment_grouped(send_upper, send_upper_ones, send_address_low[7]), send_address_low[6:0], 5'd0};
        eg_aw_len <= 8'(send_length);
        eg_aw_slot <= chunk_slot[send_chunk];
    end

    // The plane's number in the ID and the strobe of byte 0 (send_strobe[0] is always set: every beat
    // writes from byte 0) are constants, so they are driven rather than held in registers.
    assign eg_aw_id = {2'(PLANE), eg_aw_slot};
    assign eg_w_strb = {eg_w_strb_upper, 1'b1};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eg_w_valid <= 1'b0;
            eg_aw_valid <= 1'b0;
            at_burst <= 1'b0;
        end else begin
            if (run) begin
                eg_w_valid <= send_valid;
                eg_aw_valid <= send_valid && send_first;
            end
            at_burst <= send_valid && send_first;
        end
    end

    always_ff @(posedge clk) begin
        at_burst_slot <= chunk_slot[send_chunk];
    end

    // The walkers must have fetched every beat the sender takes
    always_ff @(posedge clk) begin
        if (rst_n && send_valid) begin
            sent_beat_present: assert (buffer_valid[send_parity] || rdata_valid[send_parity]);
        end
    end

    // Closer: a chunk closes once every beat it may send is out and its
    // packet is over. The slot and error flag follow one cycle later.
    always_comb begin
        close_found = 1'b0;
        close_chunk = '0;
        for (int c = CHUNKS - 1; c >= 0; c--) begin
            if (chunk_used[c] && chunk_state[c] == STATE_ADMITTED && chunk_in_done[c] && !chunk_closed[c]
                && chunk_sent[c] == chunk_sendable[c]) begin
                close_found = 1'b1;
                close_chunk = CHUNK_BITS'(c);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            at_close <= 1'b0;
            ev_beat_error <= 1'b0;
        end else begin
            close_valid <= close_found;
            at_close <= close_valid;
            ev_beat_error <= close_valid
                          && (chunk_overflow[close_entry] || chunk_written[close_entry] < chunk_expected[close_entry]);
        end
    end

    always_ff @(posedge clk) begin
        close_entry <= close_chunk;
        at_close_slot <= chunk_slot[close_entry];
        at_close_bad <= chunk_overflow[close_entry] || chunk_written[close_entry] < chunk_expected[close_entry];
    end

    // Fields set by the lookup answer, one gated register per chunk entry
    for (genvar c = 0; c < CHUNKS; c++) begin : chunk_entry
        logic       answer_clk;
        logic       high_clk;
        logic [7:0] expected;
        logic [63:18] addr_high;
        logic [17:5] addr_low;
        logic [4:0] last_byte;
        logic [2:0] slot;

        wpe_clock_gate answer_gate (
            .clk       (clk),
            .enable    (response_valid && chunk_lookup == CHUNK_BITS'(c)),
            .scan_en   (scan_en),
            .gated_clk (answer_clk)
        );

        always_ff @(posedge answer_clk) begin
            expected <= response_beats;
            addr_low <= {response_low[5:0], response_base[11:5]};
            last_byte <= response_last_byte;
            slot <= response_slot;
        end

        wpe_clock_gate high_gate (
            .clk       (clk),
            .enable    (answer_valid && answer_chunk == CHUNK_BITS'(c)),
            .scan_en   (scan_en),
            .gated_clk (high_clk)
        );

        always_ff @(posedge high_clk) begin
            addr_high <= answer_high[45:0];
        end

        assign chunk_expected[c] = expected;
        assign chunk_addr[c] = {addr_high, addr_low};
        assign chunk_last_byte[c] = last_byte;
        assign chunk_slot[c] = slot;
    end

    // Chunk queue, retired in order from the head
    assign retire = chunk_used[chunk_head]
                 && ((chunk_state[chunk_head] == STATE_ADMITTED && chunk_closed[chunk_head]
                      && !(close_valid && close_entry == chunk_head))
                     || (chunk_state[chunk_head] == STATE_DROPPED && chunk_in_done[chunk_head]
                         && !(release_active && release_chunk == chunk_head)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chunk_used <= '0;
            chunk_head <= '0;
            chunk_tail <= '0;
            chunk_input <= '0;
            chunk_lookup <= '0;
        end else begin
            if (desc_push) begin
                chunk_used[chunk_tail] <= 1'b1;
                chunk_tail <= chunk_tail + 1'b1;
                chunk_input <= chunk_tail;
            end
            if (retire) begin
                chunk_used[chunk_head] <= 1'b0;
                chunk_head <= chunk_head + 1'b1;
            end
            if (response_valid) begin
                chunk_lookup <= chunk_lookup + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < CHUNKS; c++) begin
            if (desc_push && chunk_tail == CHUNK_BITS'(c)) begin
                chunk_state[c] <= STATE_PENDING;
                chunk_start[c] <= write_index;
                chunk_written[c] <= 8'd1;
                chunk_in_done[c] <= head_last;
                chunk_overflow[c] <= 1'b0;
                chunk_sendable[c] <= 8'd0;
                chunk_sent[c] <= 8'd0;
                chunk_closed[c] <= 1'b0;
            end else if (head_take && !write_new && chunk_input == CHUNK_BITS'(c)) begin
                chunk_written[c] <= chunk_written[c] + 8'(write_enable);
                if (chunk_state[c] == STATE_ADMITTED) begin
                    chunk_sendable[c] <= chunk_sendable[c] + 8'(write_enable);
                end
                if (head_last) begin
                    chunk_in_done[c] <= 1'b1;
                end
                if (write_discard && input_limit != 8'd0) begin
                    chunk_overflow[c] <= 1'b1;
                end
            end

            if (response_valid && chunk_lookup == CHUNK_BITS'(c)) begin
                chunk_state[c] <= response_admit ? STATE_ADMITTED : STATE_DROPPED;
                chunk_sendable[c] <= response_sendable + 8'(write_enable && !write_new && response_input);
                if (response_admit && response_written > response_beats) begin
                    chunk_overflow[c] <= 1'b1;
                end
                for (int m = 0; m < 4; m++) begin
                    logic [1:0] distance;
                    distance = 2'(m) - response_base[9:8];
                    chunk_next[c][m] <= distance == 2'd0 ? 8'd0 : {3'd0, distance, 3'd0} - 8'(response_base[7:5]);
                end
            end

            if (select_valid && select_chunk == CHUNK_BITS'(c)) begin
                for (int m = 0; m < 4; m++) begin
                    if (2'(m) == plan_master) begin
                        chunk_next[c][m] <= run_next;
                    end
                end
            end

            if (send_valid && send_chunk == CHUNK_BITS'(c)) begin
                chunk_sent[c] <= chunk_sent[c] + 8'd1;
            end

            if (close_found && close_chunk == CHUNK_BITS'(c)) begin
                chunk_closed[c] <= 1'b1;
            end
        end
    end

endmodule
