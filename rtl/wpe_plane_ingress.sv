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

    // Frame timing from the crossbar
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
    logic [51:0]             response_high;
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
    logic [3:0]              plan_fill   [2];
    logic                    send_plan;
    logic                    fill_plan;
    logic                    frame_end;
    logic [1:0]              plan_master;

    // Planner
    logic                    select_valid;
    logic [CHUNK_BITS-1:0]   select_chunk;
    logic [7:0]              select_start;
    logic [3:0]              select_available;
    logic                    select_parity;
    logic [7:0]              candidate_room;
    logic [3:0][7:0]         candidate_lanes;
    logic [7:0]              candidate_start;
    logic [3:0]              run_available;
    logic [2:0]              select_position;
    logic [6:0]              select_index;
    logic                    candidate_found;
    logic [CHUNK_BITS-1:0]   candidate_chunk;
    logic [3:0]              run_granule;
    logic [3:0]              run_room;
    logic [3:0]              run_length;
    logic [7:0]              run_next;

    // Read walkers and the read buffer, one per SRAM
    logic [4:0]              walk_pointer [2];
    logic [1:0]              walk_found;
    logic [4:0]              walk_position [2];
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
    logic                    send_parity;
    logic [CHUNK_BITS-1:0]   send_chunk;
    logic [6:0]              send_offset;
    logic                    send_from_buffer;
    logic [1:0]              send_rdata;
    logic [1:0]              send_buffer;
    logic [31:0]             send_strobe;
    logic [7:0]              send_address_low;
    logic                    egress_load;
    logic                    egress_clk;

    // Closer
    logic                    close_found;
    logic [CHUNK_BITS-1:0]   close_chunk;
    logic                    close_valid;
    logic [CHUNK_BITS-1:0]   close_entry;
    logic                    retire;

    // Increment with a log-depth carry, for the upper address bits
    function automatic logic [51:0] increment_upper(logic [51:0] value, logic carry_in);
        logic [51:0] all_ones;
        logic [51:0] result;
        all_ones = value;
        for (int span = 1; span < 52; span = span * 2) begin
            for (int i = 51; i >= span; i--) begin
                all_ones[i] = all_ones[i] & all_ones[i - span];
            end
        end
        result[0] = value[0] ^ carry_in;
        for (int i = 1; i < 52; i++) begin
            result[i] = value[i] ^ (carry_in & all_ones[i - 1]);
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
    // taken as the answer arrives and the carry is added in the next cycle.
    assign response_high = increment_upper({6'd0, response_base[63:18]}, response_low[6]);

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
    assign send_plan = frame_index[0];
    assign fill_plan = !frame_index[0];
    assign frame_end = frame_run && frame_beat == 3'd7;
    assign plan_master = 2'(PLANE) + frame_index + 2'd1;

    always_comb begin
        candidate_found = 1'b0;
        candidate_chunk = chunk_head;
        for (int i = CHUNKS - 1; i >= 0; i--) begin
            logic [CHUNK_BITS-1:0] c;
            logic [3:0][7:0] lanes;
            c = chunk_head + CHUNK_BITS'(i);
            lanes = chunk_next[c];
            if (chunk_used[c] && chunk_state[c] == STATE_ADMITTED && lanes[plan_master] < chunk_sendable[c]) begin
                candidate_found = 1'b1;
                candidate_chunk = c;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= !select_valid && candidate_found && plan_fill[fill_plan] != 4'd8
                         && (frame_beat < 3'd5
                             || (frame_beat == 3'd5 && plan_fill[fill_plan] >= 4'd1)
                             || (frame_beat == 3'd6 && plan_fill[fill_plan] >= 4'd2));
        end
    end

    assign candidate_lanes = chunk_next[candidate_chunk];
    assign candidate_start = candidate_lanes[plan_master];
    assign candidate_room = chunk_sendable[candidate_chunk] - candidate_start;

    // The chosen chunk's run is prepared here and placed in the next cycle.
    // A beat of the chunk may be written in between, and we still count it by
    // comparing the low bit of the sendable count, because one beat per cycle
    // is the most that can arrive.
    always_ff @(posedge clk) begin
        select_chunk <= candidate_chunk;
        select_start <= candidate_start;
        select_available <= candidate_room > 8'd8 ? 4'd8 : candidate_room[3:0];
        select_parity <= chunk_sendable[candidate_chunk][0];
        select_position <= chunk_addr[candidate_chunk][7:5] + candidate_start[2:0];
        select_index <= chunk_start[candidate_chunk] + candidate_start[6:0];
    end

    assign run_available = select_available
                         + 4'(chunk_sendable[select_chunk][0] != select_parity);
    assign run_granule = 4'd8 - {1'b0, select_position};
    assign run_room = 4'd8 - plan_fill[fill_plan];

    always_comb begin
        run_length = run_granule < run_room ? run_granule : run_room;
        if (run_available < run_length) begin
            run_length = run_available;
        end
    end

    assign run_next = select_start + 8'(run_length) + (run_length == run_granule ? 8'd24 : 8'd0);

    // Frame plans
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            plan_fill[0] <= 4'd0;
            plan_fill[1] <= 4'd0;
        end else begin
            if (select_valid) begin
                plan_fill[fill_plan] <= plan_fill[fill_plan] + run_length;
            end
            if (frame_end) begin
                plan_fill[send_plan] <= 4'd0;
            end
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

            assign step = 4'(k) - plan_fill[b];
            assign load = select_valid && fill_plan == 1'(b) && 4'(k) >= plan_fill[b] && step < run_length;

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
    // staging write, which waits in the input register.
    assign send_next = 5'(frame_beat) + 5'(frame_run);

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            walk_found[q] = 1'b0;
            walk_position[q] = 5'd0;
            walk_index[q] = 7'd0;
            for (int j = 15; j >= 0; j--) begin
                logic which;
                logic [2:0] slot;
                which = j < 8 ? send_plan : fill_plan;
                slot = 3'(j);
                if (5'(j) >= walk_pointer[q] && 4'(slot) < plan_fill[which] && plan_index[which][slot][0] == q[0]) begin
                    walk_found[q] = 1'b1;
                    walk_position[q] = 5'(j);
                    walk_index[q] = plan_index[which][slot];
                end
            end
            walk_must[q] = walk_found[q] && walk_position[q] == send_next;
        end
    end

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            walk_room[q] = !rdata_valid[q] || send_rdata[q] || !buffer_full[q] || send_buffer[q];
            walk_read[q] = walk_found[q] && walk_room[q] && (walk_must[q] || !sram_write[q]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_pointer[0] <= 5'd0;
            walk_pointer[1] <= 5'd0;
        end else begin
            for (int q = 0; q < 2; q++) begin
                logic [4:0] pointer;
                pointer = walk_read[q] ? walk_position[q] + 5'd1 : walk_pointer[q];
                if (frame_end) begin
                    pointer = pointer > 5'd8 ? pointer - 5'd8 : 5'd0;
                end
                walk_pointer[q] <= pointer;
            end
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

    // Sender
    assign send_valid = frame_run && 4'(frame_beat) < plan_fill[send_plan];
    assign send_parity = plan_index[send_plan][frame_beat][0];
    assign send_chunk = plan_chunk[send_plan][frame_beat];
    assign send_offset = plan_offset[send_plan][frame_beat];
    assign send_from_buffer = buffer_valid[send_parity];

    always_comb begin
        send_rdata = '0;
        send_buffer = '0;
        send_rdata[send_parity] = send_valid && !send_from_buffer;
        send_buffer[send_parity] = send_valid && send_from_buffer;
    end

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            send_strobe[i] = 5'(i) <= chunk_last_byte[send_chunk]
                          || 8'(send_offset) != chunk_expected[send_chunk] - 8'd1;
        end
    end

    assign send_address_low = {1'b0, chunk_addr[send_chunk][11:5]} + {1'b0, send_offset};
    assign egress_load = send_valid;

    wpe_clock_gate egress_gate (
        .clk       (clk),
        .enable    (egress_load),
        .scan_en   (scan_en),
        .gated_clk (egress_clk)
    );

    always_ff @(posedge egress_clk) begin
        eg_w_data <= send_from_buffer ? buffer_data[send_parity][buffer_head[send_parity]] : sram_rdata[send_parity];
        eg_w_strb <= send_strobe;
        eg_w_last <= plan_last[send_plan][frame_beat];
        eg_aw_addr <= {increment_upper(chunk_addr[send_chunk][63:12], send_address_low[7]), send_address_low[6:0], 5'd0};
        eg_aw_len <= 8'(plan_length[send_plan][frame_beat]);
        eg_aw_id <= {2'(PLANE), chunk_slot[send_chunk]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eg_w_valid <= 1'b0;
            eg_aw_valid <= 1'b0;
            at_burst <= 1'b0;
        end else begin
            if (frame_run) begin
                eg_w_valid <= send_valid;
                eg_aw_valid <= send_valid && plan_first[send_plan][frame_beat];
            end
            at_burst <= send_valid && plan_first[send_plan][frame_beat];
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
        logic [7:0] expected;
        logic [63:5] addr;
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
            addr <= {response_high[45:0], response_low[5:0], response_base[11:5]};
            last_byte <= response_last_byte;
            slot <= response_slot;
        end

        assign chunk_expected[c] = expected;
        assign chunk_addr[c] = addr;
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
