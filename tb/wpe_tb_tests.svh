// Runs of the top-level testbench, included into wpe_tb

// Throughput runs

// Plane cycles in the window with tvalid held against tready low, and with tvalid low
function automatic void print_rate(string name, longint beats, longint cycles);
    $display("FIGURE %s %0d", name, (beats * 1000) / cycles);
    $display("%s: %0d plane cycles waited for tready, %0d had no beat offered", name, window_stalled, window_idle);
    window_stalled = 0;
    window_idle = 0;
endfunction

task automatic test_workload();
    longint stop_cycle;
    start_up();
    stop_cycle = cycle + 14000;
    fork
        random_traffic(stop_cycle, 65536, 65536, 512, 0);
    join_none
    wait_cycles(3000);
    beats_window = 0;
    window_stalled = 0;
    window_idle = 0;
    window_open = 1'b1;
    wait_cycles(10000);
    window_open = 1'b0;
    print_rate("beats_per_kcycle", beats_window, 10000);
    while (cycle < stop_cycle) begin
        wait_cycles(1);
    end
    final_checks();
endtask

// 0.737 beats per plane per cycle is 200 Gb/s at 943 ps
task automatic test_offered();
    longint stop_cycle;
    start_up();
    plane_rate = 0.737;
    stop_cycle = cycle + 12500;
    fork
        random_traffic(stop_cycle, 512, 65536, 256, -1);
    join_none
    wait_cycles(500);
    tready_seen_low = 4'h0;
    check_tready_high = 1'b1;
    beats_window = 0;
    window_stalled = 0;
    window_idle = 0;
    window_open = 1'b1;
    wait_cycles(10000);
    window_open = 1'b0;
    check_tready_high = 1'b0;
    print_rate("offered_beats_per_kcycle", beats_window, 10000);
    if (tready_seen_low != 4'h0) begin
        fail($sformatf("tready fell at 800 Gb/s offered (planes %b)", tready_seen_low));
    end
    while (cycle < stop_cycle) begin
        wait_cycles(1);
    end
    final_checks();
endtask

// Short messages are limited by the chunk queue and the ack slots. The floor is 90% of the
// rate that the specification gives for B after 64 cycles.
task automatic test_short();
    int sizes [3] = '{128, 256, 512};
    int rates [3] = '{1074, 2007, 3029};
    start_up();
    max_live = 200;
    foreach (sizes[i]) begin
        longint stop_cycle;
        longint floor;
        stop_cycle = cycle + 4000;
        fork
            random_traffic(stop_cycle, sizes[i], sizes[i], 2 * sizes[i] / 32, 0);
        join_none
        wait_cycles(1000);
        beats_window = 0;
        window_stalled = 0;
        window_idle = 0;
        window_open = 1'b1;
        wait_cycles(2500);
        window_open = 1'b0;
        print_rate($sformatf("short_%0d_beats_per_kcycle", sizes[i]), beats_window, 2500);
        floor = longint'(rates[i]) * 9 / 10;
        if ((beats_window * 1000) / 2500 < floor) begin
            fail($sformatf("%0d-byte messages ran at %0d beats per 1000 cycles, below %0d", sizes[i],
                           (beats_window * 1000) / 2500, floor));
        end
        while (cycle < stop_cycle) begin
            wait_cycles(1);
        end
        drain();
    end
    final_checks();
endtask

// Coverage banks and forwarding

// One short message per plane, each on its own master, with its B response held
function automatic int held_single(int id, int plane, int length, int master);
    int g;
    longint base;
    base = alloc_base(4096, 0) + 256 * master;
    g = open_message(id, 1000 + id, length, base, 1'b0);
    plane_q[plane].push_back(make_chunk(g, 0, CHUNK_GOOD));
    return g;
endfunction

// The granule of the chunk's last queued response on the master, or on any master if it has none there
function automatic longint granule_of(int g, int index, int master);
    longint start;
    longint stop;
    longint found;
    start = gen_base[g] + 4096 * index;
    stop = start + 4096;
    found = -1;
    for (int k = 0; k < 4 && found < 0; k++) begin
        int m;
        m = (master + k) % 4;
        for (int i = 0; i < b_q[m].size(); i++) begin
            if (b_q[m][i].addr >= start && b_q[m][i].addr < stop) begin
                found = b_q[m][i].addr & ~longint'(255);
            end
        end
    end
    return found;
endfunction

// Lets go every held B of a message except those of the named granules
function automatic void release_except(int g, longint keep [$]);
    for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < b_q[m].size(); i++) begin
            bit kept;
            kept = 1'b0;
            foreach (keep[k]) begin
                if ((b_q[m][i].addr & ~longint'(255)) == keep[k]) begin
                    kept = 1'b1;
                end
            end
            if (b_q[m][i].held && !kept && b_q[m][i].addr >= gen_base[g]
                && b_q[m][i].addr < gen_base[g] + gen_length[g]) begin
                b_q[m][i].held = 1'b0;
                b_q[m][i].ready_at = cycle;
            end
        end
    end
endfunction

// Chunks of one message whose last responses are let go `spacing` cycles apart. The chunk on
// plane k is answered last on master (k + 1) mod 4, so the final B responses never share a master.
task automatic same_message_updates(int id, int length, int planes [$], int spacing, int duplicates);
    int g;
    int count;
    longint keep [$];
    count = chunk_count(length);
    g = open_message(id, 2000 + id, length, alloc_base(length, 0), 1'b1);
    for (int i = 0; i < count; i++) begin
        plane_q[planes[i]].push_back(make_chunk(g, i, CHUNK_GOOD));
    end
    for (int d = 0; d < duplicates; d++) begin
        plane_q[planes[(count + d) % planes.size()]].push_back(make_chunk(g, count - 1, CHUNK_GOOD));
    end
    drain();
    for (int i = 0; i < count; i++) begin
        keep.push_back(granule_of(g, i, (i + 1) % 4));
    end
    release_except(g, keep);
    drain();
    foreach (keep[k]) begin
        release_b(keep[k], keep[k] + 256);
        if (spacing > 0) begin
            wait_cycles(spacing);
        end
    end
    b_hold = 1'b1;
    drain();
    if (gen_state[g] != GEN_CLOSED) begin
        fail($sformatf("ID %0d with %0d chunks at spacing %0d did not complete", id, count, spacing));
    end
endtask

// The shortest time from a message's last B handshake to its record handshake, with
// cmpl_ready high, is printed for the record.
longint latency_low;

task automatic test_coverage();
    int banks [4][4] = '{'{0, 1, 2, 3}, '{4, 9, 14, 19}, '{0, 4, 8, 12}, '{21, 25, 22, 26}};
    start_up();
    cmpl_ready_pct = 100;

    // four updates in one cycle, on four banks and on one bank
    b_hold = 1'b1;
    latency_low = 1000;
    foreach (banks[set]) begin
        int gens [4];
        for (int p = 0; p < 4; p++) begin
            gens[p] = held_single(banks[set][p], p, 32 * urange(1, 8), p);
        end
        drain();
        if (held_b_count() != 4) begin
            fail($sformatf("expected 4 held B responses, saw %0d", held_b_count()));
        end
        release_all_b();
        drain();
        for (int p = 0; p < 4; p++) begin
            if (gen_state[gens[p]] != GEN_CLOSED) begin
                fail($sformatf("ID %0d did not complete after a four-way update", banks[set][p]));
            end else if (gen_close_cycle[gens[p]] - gen_last_ack_cycle[gens[p]] < latency_low) begin
                latency_low = gen_close_cycle[gens[p]] - gen_last_ack_cycle[gens[p]];
            end
        end
    end
    $display("FIGURE b_to_record_cycles %0d", latency_low);

    // one message, updates back to back, every other cycle and further apart, from
    // different planes and from one plane, then reuse of the ID with fewer chunks
    for (int spacing = 0; spacing < 4; spacing++) begin
        same_message_updates(16, 3 * 4096 - 100, '{0, 1, 2}, spacing, 0);
        same_message_updates(16, 2 * 4096, '{3, 2}, spacing, 0);
        same_message_updates(32, 3 * 4096, '{1, 1, 1}, spacing, 0);
        same_message_updates(32, 4096 + 64, '{2, 2}, spacing, 0);
        same_message_updates(48, 2 * 4096, '{0, 1}, spacing, 2);
        same_message_updates(48, 4096, '{3}, spacing, 3);
    end
    b_hold = 1'b0;

    // many copies of one chunk with their responses held: each copy is admitted, or dropped as
    // full or for the in-flight limit once the first copies have been answered
    begin
        int g;
        int admitted;
        int dropped;
        longint start;
        g = open_message(60, 3100, 4096, alloc_base(4096, 0), 1'b0);
        b_hold = 1'b1;
        cmpl_hold = 1'b1;
        for (int k = 0; k < 40; k++) begin
            plane_q[k % 4].push_back(make_chunk(g, 0, CHUNK_GOOD));
        end
        wait_cycles(1500);
        b_hold = 1'b0;
        release_all_b();
        drain();
        cmpl_hold = 1'b0;
        drain();
        admitted = aw_starts.exists(gen_base[g]) ? aw_starts[gen_base[g]] : 0;
        dropped = 0;
        for (int p = 0; p < 4; p++) begin
            for (int c = 6; c <= 6; c++) begin
                logic [31:0] value;
                logic [3:0] status;
                ring_read(reg_drops(p, c), value, status);
                count_drops[p][c] = int'(value);
                dropped += int'(value);
            end
        end
        $display("40 copies of one chunk: %0d admitted, %0d dropped as full", admitted, dropped);
        if (admitted + dropped != 40 || admitted == 0) begin
            fail($sformatf("40 copies of one chunk: %0d admitted and %0d dropped", admitted, dropped));
        end
    end

    // a reused ID must need every chunk again
    begin
        int g;
        g = open_message(48, 3000, 2 * 4096, alloc_base(2 * 4096, 5), 1'b0);
        plane_q[0].push_back(make_chunk(g, 0, CHUNK_GOOD));
        drain(300);
        if (gen_state[g] != GEN_LIVE) begin
            fail("reused ID 48 completed with one of two chunks");
        end
        plane_q[1].push_back(make_chunk(g, 1, CHUNK_GOOD));
        drain();
    end

    address_carries();
    slots_reopened();
    flags_every_id();
    error_backlog();
    final_checks();
endtask

// Error responses of one plane on all four masters in the same cycles, more than the status
// counter's backlog holds
task automatic error_backlog();
    error_range_t range;
    drain();
    range.low = next_region;
    range.high = 64'h7FFF_FFFF_FFFF_FFFF;
    range.resp = 2'b11;
    error_ranges.push_back(range);
    b_hold = 1'b1;
    for (int k = 0; k < 8; k++) begin
        int g;
        g = open_message(pick_free_id(240), 7300 + k, 4096, alloc_base(4096, urange(0, 127)), 1'b0);
        plane_q[1].push_back(make_chunk(g, 0, CHUNK_GOOD));
    end
    drain();
    b_hold = 1'b0;
    release_all_b();
    drain();
    error_ranges.delete();
    check_counters();
endtask

// Host addresses across carries
// Each message starts two pages below 3 x 2^n. Its second chunk has ones in every address bit from
// 12 to n - 1 and runs across the carry into bit n, and its third chunk starts above the carry. The
// factor 3 keeps the buffers clear of the bench's own address region at 2^36, and the last one
// carries into bit 62 from below 2^62, because the bench keeps addresses in a signed longint.
task automatic address_carries();
    for (int n = 16; n <= 62; n++) begin
        int g;
        int id;
        longint base;
        id = pick_free_id(240);
        base = (n < 62 ? 3 * (longint'(1) << n) : longint'(1) << n) - 8192 + 32 * longint'(urange(1, 127));
        g = open_message(id, 5000 + n % 8, 8192 + urange(1, 4096), base, 1'b0);
        send_all(g, n % 4);
        if (n % 8 == 7) begin
            drain();
        end
    end
    drain();
endtask

// Every ack slot of plane 0 busy with B responses held, then slots freed one at a time and
// opened again by chunks of another message while the rest still wait
task automatic slots_reopened();
    int first;
    int second;
    b_hold = 1'b1;
    first = open_message(pick_free_id(240), 4100, 8 * 4096, alloc_base(8 * 4096, 0), 1'b0);
    second = open_message(pick_free_id(240), 4101, 2 * 4096, alloc_base(2 * 4096, 0), 1'b0);
    for (int i = 0; i < 8; i++) begin
        plane_q[0].push_back(make_chunk(first, i, CHUNK_GOOD));
    end
    for (int i = 0; i < 2; i++) begin
        plane_q[0].push_back(make_chunk(second, i, CHUNK_GOOD));
    end
    wait_cycles(1500);
    for (int i = 0; i < 2; i++) begin
        release_b(gen_base[first] + 4096 * i, gen_base[first] + 4096 * (i + 1));
        wait_cycles(400);
    end
    b_hold = 1'b0;
    release_all_b();
    drain();
    if (gen_state[first] != GEN_CLOSED || gen_state[second] != GEN_CLOSED) begin
        fail("a message on reopened ack slots of plane 0 did not complete");
    end
endtask

// Every ID once with error responses and an immediate, and then again with neither
task automatic flags_every_id();
    error_range_t range;
    int gens [256];
    drain();
    range.low = next_region;
    range.high = 64'h7FFF_FFFF_FFFF_FFFF;
    range.resp = 2'b10;
    error_ranges.push_back(range);
    for (int id = 0; id < 256; id++) begin
        gens[id] = open_message(id, 7000 + id % 16, 32 * urange(1, 8), alloc_base(256, 0), 1'b1);
        send_all(gens[id], id % 4);
    end
    drain();
    error_ranges.delete();
    for (int id = 0; id < 256; id++) begin
        if (gen_state[gens[id]] != GEN_CLOSED || !gen_error[gens[id]]) begin
            fail($sformatf("ID %0d with error responses did not complete with its error flag", id));
        end
        gens[id] = open_message(id, 7100 + id % 16, 32 * urange(1, 8), alloc_base(256, 0), 1'b0);
        send_all(gens[id], (id + 1) % 4);
    end
    drain();
    for (int id = 0; id < 256; id++) begin
        if (gen_state[gens[id]] != GEN_CLOSED) begin
            fail($sformatf("ID %0d did not complete after its reuse", id));
        end
    end
endtask

// Record run

// Marks the last held B of one copy of a chunk, found by its plane, on a master other than `avoid`,
// searching the masters from `first`. Responses of one AXI ID leave in order, so the last one on
// its master is the one that can be held while the others go.
int next_mark = 1;

function automatic int mark_last_b(int g, int index, int plane, int avoid, int first, output int mark);
    longint start;
    start = gen_base[g] + 4096 * index;
    mark = 0;
    for (int j = 0; j < 4; j++) begin
        int k;
        k = (first + j) % 4;
        if (k == avoid) begin
            continue;
        end
        for (int i = b_q[k].size() - 1; i >= 0; i--) begin
            if (b_q[k][i].held && b_q[k][i].id[4:3] == 2'(plane) && b_q[k][i].addr >= start
                && b_q[k][i].addr < start + 4096) begin
                mark = next_mark;
                next_mark++;
                b_q[k][i].mark = mark;
                return k;
            end
        end
    end
    return -1;
endfunction

function automatic void release_unmarked(int g);
    for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < b_q[m].size(); i++) begin
            if (b_q[m][i].held && b_q[m][i].mark == 0 && b_q[m][i].addr >= gen_base[g]
                && b_q[m][i].addr < gen_base[g] + gen_length[g]) begin
                b_q[m][i].held = 1'b0;
                b_q[m][i].ready_at = cycle;
            end
        end
    end
endfunction

function automatic void release_mark(int mark, logic [1:0] resp);
    for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < b_q[m].size(); i++) begin
            if (b_q[m][i].mark == mark) begin
                b_q[m][i].held = 1'b0;
                b_q[m][i].ready_at = cycle;
                b_q[m][i].resp = resp;
            end
        end
    end
endfunction

// Record port while the last responses arrive
localparam int HOLD_NONE = 0;
localparam int HOLD_EMPTY = 1;
localparam int HOLD_OUTPUT = 2;
localparam int HOLD_BOTH = 3;
localparam int HOLD_RANDOM = 4;

function automatic string hold_text(int hold);
    case (hold)
        HOLD_NONE: return "cmpl_ready high";
        HOLD_EMPTY: return "cmpl_ready low";
        HOLD_OUTPUT: return "cmpl_ready low behind one record";
        HOLD_BOTH: return "cmpl_ready low behind two records";
        default: return "cmpl_ready at random";
    endcase
endfunction

// Plane of chunk 1, of its second copy and of chunk 0, and the first master searched for the
// held responses, for each arrangement
int arrangement_planes [3][3] = '{'{0, 1, 2}, '{2, 3, 3}, '{1, 0, 3}};
int arrangement_master [3] = '{0, 2, 1};

// Records of one-chunk messages that wait at cmpl_ready
task automatic waiting_records(int count, int plane);
    for (int k = 0; k < count; k++) begin
        int g;
        g = open_message(pick_free_id(240), 7500 + k, 64, alloc_base(64, 0), 1'b0);
        send_all(g, plane);
        drain();
    end
endtask

// Error response near the completion check
// Chunk 1 of a two-chunk message is answered OKAY. A second copy of chunk 1 (a duplicate, or a
// short copy with a beat-count error) and chunk 0 are then written with their last responses
// held. Chunk 0's last one is answered OKAY and the copy's last one SLVERR `spacing` cycles later
// (negative: earlier). With cmpl_ready held low, the record is taken while the output register is
// empty, or behind one record, or behind two, and is let go once both responses are in. Every
// spacing must give exactly one record, with the error flag.
task automatic error_after_full(int spacing, bit short_copy, int arrangement, int hold);
    int g;
    int id;
    int master;
    int full_mark;
    int copy_mark;
    int planes [3];
    string what;
    chunk_item_t copy;
    planes = arrangement_planes[arrangement];
    if (short_copy) begin
        what = "short copy";
    end else begin
        what = "duplicate";
    end
    what = $sformatf("%s of chunk 1 answered SLVERR %0d cycles after chunk 0's last OKAY, planes %0d %0d %0d, %s",
                     what, spacing, planes[0], planes[1], planes[2], hold_text(hold));
    id = pick_free_id(240);
    g = open_message(id, 7400, 2 * 4096, alloc_base(2 * 4096, 0), 1'b0);
    b_hold = 1'b0;
    plane_q[planes[0]].push_back(make_chunk(g, 1, CHUNK_GOOD));
    drain();

    // copy and chunk 0 with every response held
    b_hold = 1'b1;
    copy = make_chunk(g, 1, short_copy ? CHUNK_SHORT : CHUNK_GOOD);
    if (short_copy) begin
        copy.beats = 40;
        count_beat_errors[planes[1]]++;
    end
    plane_q[planes[1]].push_back(copy);
    plane_q[planes[2]].push_back(make_chunk(g, 0, CHUNK_GOOD));
    drain();
    master = mark_last_b(g, 0, planes[2], -1, arrangement_master[arrangement], full_mark);
    void'(mark_last_b(g, 1, planes[1], master, arrangement_master[arrangement], copy_mark));
    b_hold = 1'b0;
    if (full_mark == 0 || copy_mark == 0) begin
        fail($sformatf("ID %0d, %s: held responses of chunk 0 and the copy not found", id, what));
        release_all_b();
        drain();
        return;
    end
    release_unmarked(g);
    drain();
    if (gen_state[g] != GEN_LIVE) begin
        fail($sformatf("ID %0d, %s: record sent before the last responses", id, what));
    end

    // the record port
    if (hold == HOLD_RANDOM) begin
        cmpl_ready_pct = 50;
    end else if (hold != HOLD_NONE) begin
        cmpl_hold = 1'b1;
        waiting_records(hold - HOLD_EMPTY, planes[0]);
    end

    // the two last responses
    if (spacing < 0) begin
        release_mark(copy_mark, 2'b10);
        wait_cycles(-spacing);
        release_mark(full_mark, 2'b00);
    end else begin
        release_mark(full_mark, 2'b00);
        wait_cycles(spacing);
        release_mark(copy_mark, 2'b10);
    end
    drain();
    if (hold != HOLD_NONE && hold != HOLD_RANDOM) begin
        if (gen_state[g] != GEN_LIVE) begin
            fail($sformatf("ID %0d, %s: record accepted while cmpl_ready was low", id, what));
        end
        wait_cycles(urange(0, 8));
        cmpl_hold = 1'b0;
        wait_cycles(2);
        drain();
    end
    cmpl_ready_pct = 100;
    if (!mark_cycle.exists(full_mark) || !mark_cycle.exists(copy_mark)
        || mark_cycle[copy_mark] - mark_cycle[full_mark] != spacing) begin
        fail($sformatf("ID %0d, %s: the responses were not handshaken at that spacing", id, what));
    end else if (gen_state[g] != GEN_CLOSED) begin
        fail($sformatf("ID %0d, %s: no record", id, what));
    end else if (!gen_error_seen[g]) begin
        fail($sformatf("ID %0d, %s: record without the error flag (bit 81)", id, what));
    end
endtask

// A duplicate of the final chunk whose first beat is offered `offset` cycles after the message's
// last response (negative: before), and a context word for the same ID offered in the same cycle.
// The record waits at cmpl_ready, so the ID stays outstanding and the context word is ignored and
// counted. The duplicate is admitted and written before the record is offered, or it is dropped as
// full (cause 6). Either way exactly one record leaves. With `immediate` set the final chunk and its
// duplicate carry the immediate, and the admit's immediate write then holds off the record's read.
int duplicates_admitted = 0;
int duplicates_dropped = 0;

task automatic duplicate_near_full(int offset, int plane, bit immediate);
    int g;
    int id;
    int mark;
    int planes [2];
    chunk_item_t duplicate;
    ctx_item_t again;
    string what;
    planes[0] = (plane + 1) % 4;
    planes[1] = (plane + 2) % 4;
    what = $sformatf("duplicate of the final chunk on plane %0d offered %0d cycles after the last response",
                     plane, offset);
    if (immediate) begin
        what = {what, ", with an immediate"};
    end
    id = pick_free_id(240);
    g = open_message(id, 7600 + plane, 2 * 4096 - 32 * urange(0, 3), alloc_base(2 * 4096, 0), immediate);
    b_hold = 1'b0;
    plane_q[planes[0]].push_back(make_chunk(g, 0, CHUNK_GOOD));
    drain();
    b_hold = 1'b1;
    plane_q[planes[1]].push_back(make_chunk(g, 1, CHUNK_GOOD));
    drain();
    b_hold = 1'b0;
    if (mark_last_b(g, 1, planes[1], -1, plane, mark) < 0) begin
        fail($sformatf("ID %0d, %s: held response of the final chunk not found", id, what));
        release_all_b();
        drain();
        return;
    end
    release_unmarked(g);
    drain();
    cmpl_hold = 1'b1;

    duplicate = make_chunk(g, 1, CHUNK_GOOD);
    again.word = make_ctx(8'(id), ~gen_epoch[g], alloc_base(4096, 0), 4096, 1, 7700, 8'h0, 1'b0);
    again.g = -1;
    again.accept = 1'b0;
    again.gap = 0;
    if (offset < 0) begin
        plane_q[plane].push_back(duplicate);
        ctx_q.push_back(again);
        wait_cycles(-offset);
        release_mark(mark, 2'b00);
    end else begin
        release_mark(mark, 2'b00);
        wait_cycles(offset);
        plane_q[plane].push_back(duplicate);
        ctx_q.push_back(again);
    end
    drain();
    wait_cycles(urange(0, 8));
    cmpl_hold = 1'b0;
    wait_cycles(2);
    drain();
    if (gen_state[g] != GEN_CLOSED) begin
        fail($sformatf("ID %0d, %s: no record", id, what));
    end
    if (gen_late[g]) begin
        fail($sformatf("ID %0d, %s: written after its record was offered", id, what));
    end
    case (aw_starts[gen_base[g] + 4096])
        1: begin
            count_drops[plane][CAUSE_FULL]++;
            duplicates_dropped++;
        end
        2: duplicates_admitted++;
        default: fail($sformatf("ID %0d, %s: %0d bursts at the start of the final chunk", id, what,
                                aw_starts[gen_base[g] + 4096]));
    endcase
endtask

// The late error at every spacing, first with cmpl_ready high and one arrangement of planes and
// masters, then with each kind of backpressure and each arrangement. Then duplicates of the final
// chunk in each cycle around the full flag, without and with an immediate.
task automatic test_record();
    start_up();
    cmpl_ready_pct = 100;
    for (int spacing = -8; spacing <= 12; spacing++) begin
        error_after_full(spacing, 1'b0, 0, HOLD_NONE);
        error_after_full(spacing, 1'b1, 0, HOLD_NONE);
    end
    for (int hold = HOLD_EMPTY; hold <= HOLD_RANDOM; hold++) begin
        for (int spacing = -2; spacing <= 6; spacing++) begin
            error_after_full(spacing, 1'b0, (spacing + hold + 3) % 3, hold);
            error_after_full(spacing, 1'b1, (spacing + hold + 4) % 3, hold);
        end
    end
    for (int offset = -6; offset <= 10; offset++) begin
        duplicate_near_full(offset, (offset + 6) % 4, 1'b0);
        duplicate_near_full(offset, (offset + 7) % 4, 1'b1);
    end
    $display("duplicates of the final chunk: %0d admitted, %0d dropped as full", duplicates_admitted,
             duplicates_dropped);
    final_checks();
endtask

// Fences

function automatic int open_idle_message(int id, int qp, int length);
    return open_message(id, qp, length, alloc_base(length, urange(0, 127)), 1'b0);
endfunction

function automatic void send_all(int g, int plane);
    for (int i = 0; i < chunk_count(gen_length[g]); i++) begin
        plane_q[(plane + i) % 4].push_back(make_chunk(g, i, CHUNK_GOOD));
    end
endfunction

int fence_tag = 1;

function automatic int offer_fence(int qp, int g_target, logic [7:0] id, bit epoch);
    fence_item_t item;
    int tag;
    tag = fence_tag;
    fence_tag++;
    item.data = make_fence(24'(tag), qp, id, epoch);
    item.after_g = g_target;
    item.gap = 0;
    fence_q.push_back(item);
    return tag;
endfunction

task automatic expect_held(string what, int cycles);
    wait_cycles(cycles);
    if (!fence_req_valid || fence_q.size() != 0) begin
        fail($sformatf("%s was not held at fence_req_ready", what));
    end
endtask

task automatic test_fence();
    int gens [$];
    int held_tag;
    int g_old;
    int g_mid;
    int g_new;
    int g_a;
    int g_b;
    int tag_a;
    int tag_b;
    start_up();
    fence_deadline_check = 1'b1;
    fence_capacity_check = 1'b1;

    // every entry in use on its own queue pair
    for (int i = 0; i < FENCE_ENTRIES; i++) begin
        gens.push_back(open_idle_message(i, 100 + i, 64 + 32 * i));
    end
    g_old = open_idle_message(200, 900, 4096 + 32);
    drain();
    for (int i = 0; i < FENCE_ENTRIES; i++) begin
        void'(offer_fence(100 + i, gens[i], gen_id[gens[i]], gen_epoch[gens[i]]));
    end
    drain();
    if (open_fences() != FENCE_ENTRIES) begin
        fail($sformatf("%0d of %0d fences taken", open_fences(), FENCE_ENTRIES));
    end

    // a request held while the tracker is full sees its message complete, and the ID is reused
    // at the other epoch and then at the same epoch before the request gets an entry
    held_tag = offer_fence(901, g_old, 8'd200, gen_epoch[g_old]);
    fence_hold_expected = 1'b1;
    expect_held("a request with the tracker full", 50);
    send_all(g_old, 0);
    drain();
    g_mid = open_idle_message(200, 902, 96);
    send_all(g_mid, 1);
    drain();
    g_new = open_idle_message(200, 903, 4096);
    drain();
    if (gen_epoch[g_new] != gen_epoch[g_old] || !fence_req_valid) begin
        fail("held request setup went wrong");
    end
    fence_hold_expected = 1'b0;
    send_all(gens[0], 2);
    drain();
    if (fence_state.exists(held_tag) && fence_state[held_tag] != 2) begin
        fail("the held request waited for the reused ID");
    end
    for (int i = 1; i < FENCE_ENTRIES; i++) begin
        send_all(gens[i], i % 4);
    end
    send_all(g_new, 3);
    drain();

    // a second request on a queue pair that holds an entry
    g_a = open_idle_message(10, 50, 256);
    g_b = open_idle_message(11, 50, 256);
    drain();
    tag_a = offer_fence(50, g_a, 8'd10, gen_epoch[g_a]);
    tag_b = offer_fence(50, g_b, 8'd11, gen_epoch[g_b]);
    fence_hold_expected = 1'b1;
    expect_held("a second request on one queue pair", 60);
    fence_hold_expected = 1'b0;
    send_all(g_a, 0);
    drain();
    if (fence_state[tag_a] != 2 || fence_state[tag_b] != 1) begin
        fail("second request on one queue pair was not taken after the first release");
    end
    send_all(g_b, 1);
    drain();

    // a reused ID fenced with each epoch
    begin
        int g_first;
        int g_second;
        int tag_stale;
        int tag_current;
        g_first = open_idle_message(77, 60, 512);
        send_all(g_first, 0);
        drain();
        g_second = open_idle_message(77, 60, 512);
        drain();
        tag_stale = offer_fence(61, g_second, 8'd77, gen_epoch[g_first]);
        tag_current = offer_fence(62, g_second, 8'd77, gen_epoch[g_second]);
        drain();
        if (fence_state[tag_stale] != 2) begin
            fail("fence on the completed epoch of a reused ID was not released at once");
        end
        if (fence_state[tag_current] != 1) begin
            fail("fence on the outstanding epoch of a reused ID was released early");
        end
        send_all(g_second, 2);
        drain();
    end

    // a fence on a message that was never written
    void'(offer_fence(63, -1, 8'd222, 1'b0));
    drain();

    // a fence in the cycle after its context write
    begin
        int g;
        g = open_idle_message(90, 64, 4096);
        void'(offer_fence(65, g, 8'd90, gen_epoch[g]));
        drain(300);
        send_all(g, 3);
        drain();
    end
    final_checks();
endtask

// Races against the record accept
// A record is held at cmpl_ready. Then a context write naming it as predecessor, or a fence on it,
// is handshaken `offset` cycles before the record is accepted (negative: after).
task automatic race_one(bit fence, int offset, int round);
    int g_pred;
    int g_next;
    int qp;
    qp = 4000 + round;
    cmpl_hold = 1'b1;
    g_pred = open_idle_message(100 + round % 100, qp, 64);
    send_all(g_pred, round % 4);
    drain(30);
    while (!cmpl_valid) begin
        wait_cycles(1);
    end
    wait_cycles(2);
    if (offset < 0) begin
        cmpl_hold = 1'b0;
        wait_cycles(-offset);
    end
    if (fence) begin
        void'(offer_fence(qp, g_pred, gen_id[g_pred], gen_epoch[g_pred]));
    end else begin
        g_next = open_message(200 + round % 40, qp, 96, alloc_base(96, 3), 1'b0);
    end
    if (offset >= 0) begin
        wait_cycles(offset);
        cmpl_hold = 1'b0;
    end
    if (!fence) begin
        send_all(g_next, (round + 1) % 4);
    end
    drain(40);
endtask

task automatic test_race();
    start_up();
    fence_deadline_check = 1'b1;
    cmpl_ready_pct = 100;
    for (int offset = -3; offset <= CTX_WRITE_LATENCY + FENCE_JUDGE_DELAY + 3; offset++) begin
        race_one(1'b0, offset, offset + 10);
        race_one(1'b1, offset, offset + 40);
    end
    cmpl_hold = 1'b0;
    context_repeats();

    // the same races with random timing and queue pairs shared by many messages
    qp_count = 3;
    max_live = 40;
    cmpl_ready_pct = 40;
    fork
        random_traffic(cycle + 6000, 32, 3000, 64, -1);
        random_fences(cycle + 6000, 20);
    join
    final_checks();
endtask

// A second context word for an ID 1 to 5 cycles behind the first, with other messages' words in
// between. It is ignored and counted, so the message completes with the first word's fields.
task automatic context_repeats();
    for (int between = 0; between <= 4; between++) begin
        int g;
        int id;
        int others [$];
        ctx_item_t again;
        id = pick_free_id(240);
        g = open_message(id, 4500 + between, 4096 + 64 * between, alloc_base(4096 + 64 * between, 1), 1'b1);
        for (int k = 0; k < between; k++) begin
            others.push_back(open_message(pick_free_id(240), 4510 + k, 96, alloc_base(96, 2), 1'b0));
        end
        again.word = make_ctx(8'(id), ~gen_epoch[g], alloc_base(4096, 0), 100 + between, 1, 4600 + between, 8'h0,
                              1'b0);
        again.g = -1;
        again.accept = 1'b0;
        again.gap = 0;
        ctx_q.push_back(again);
        send_all(g, between % 4);
        foreach (others[k]) begin
            send_all(others[k], k % 4);
        end
        drain();
        if (gen_state[g] != GEN_CLOSED) begin
            fail($sformatf("ID %0d did not complete after a second context word %0d cycles behind", id,
                           between + 1));
        end
    end
    check_counters();
endtask

// Fences on recent messages, at random queue pairs and sometimes with the other epoch
task automatic random_fences(longint stop_cycle, int spacing);
    while (cycle < stop_cycle) begin
        int g;
        wait_cycles(urange(1, 2 * spacing));
        g = gen_count - 1 - urange(0, 3);
        if (g >= 0 && (gen_state[g] == GEN_LIVE || gen_state[g] == GEN_CLOSED) && fence_q.size() < 2) begin
            void'(offer_fence(urange(0, 40), g, gen_id[g], chance(80) ? gen_epoch[g] : ~gen_epoch[g]));
        end
    end
endtask

// Random traffic with backpressure on every port
task automatic test_backpressure();
    start_up();
    awready_pct = 60;
    wready_pct = 55;
    b_latency_min = 1;
    b_latency_max = 300;
    cmpl_ready_pct = 50;
    rel_ready_pct = 50;
    ctx_valid_pct = 50;
    fence_valid_pct = 60;
    plane_valid_pct = 70;
    fork
        random_traffic(cycle + 12000, 1, 40000, 256, -1);
        random_fences(cycle + 12000, 40);
    join
    drain();

    // Tiny messages while awready and wready come and go in long stretches, so that bursts of one
    // to three beats pile up in both skid entries of the masters
    cmpl_ready_pct = 100;
    plane_valid_pct = 100;
    ctx_valid_pct = 100;
    fork
        random_traffic(cycle + 4000, 1, 96, 16, -1);
        begin
            longint stop_cycle;
            stop_cycle = cycle + 4000;
            while (cycle < stop_cycle) begin
                awready_pct = chance(50) ? 0 : 100;
                wready_pct = chance(70) ? 100 : 0;
                wait_cycles(urange(2, 24));
            end
        end
    join
    awready_pct = 100;
    wready_pct = 100;
    final_checks();
endtask

// Drops, beat-count errors and error responses, all counted
task automatic test_random();
    start_up();
    awready_pct = 85;
    wready_pct = 85;
    b_latency_min = 20;
    b_latency_max = 120;
    cmpl_ready_pct = 80;
    fault_pct = 25;
    fault_kinds = '{CHUNK_BAD_EPOCH, CHUNK_BAD_INDEX, CHUNK_BAD_OFFSET, CHUNK_BAD_LAST, CHUNK_BAD_IMM,
                    CHUNK_NO_CONTEXT};
    bresp_error_pct = 4;
    pause_pct = 10;
    fork
        random_traffic(cycle + 6000, 1, 20000, 256, -1);
        random_fences(cycle + 6000, 60);
    join
    drain();
    bresp_error_pct = 0;
    fault_kinds = '{CHUNK_SHORT, CHUNK_LONG, CHUNK_BAD_OFFSET, CHUNK_NO_CONTEXT};
    random_traffic(cycle + 6000, 1, 20000, 256, -1);
    final_checks();
endtask

// Resets

// Register reads during a core reset answer status 3, or 0 if they finished before it
task automatic ring_read_during_core_reset();
    logic [31:0] value;
    logic [3:0] status;
    bit answered;
    ring_access(1'b0, REG_RECORDS, 32'h0, value, status, answered, 1, 200);
    if (!answered) begin
        fail("ring read during a core reset got no answer");
    end else if (status != 4'h3 && status != 4'h0) begin
        fail($sformatf("ring read during a core reset answered status %0d", status));
    end
endtask

// Offers a context, a fence, a chunk without context and a chunk of the new message in the
// first cycle after the core reset ends
task automatic first_cycle_access(bit core, bit ring);
    int g;
    wait (rst_core_n == 1'b0 || !core);
    @(negedge clk_core);
    @(negedge clk_core);
    if (core) begin
        chunk_item_t orphan;
        g = open_idle_message(245, 77, 300);
        send_all(g, 1);
        void'(offer_fence(78, -1, 8'd251, 1'b0));
        orphan = make_chunk(g, 0, CHUNK_NO_CONTEXT);
        orphan.g = -1;
        plane_q[0].push_front(orphan);
        count_drops[0][CAUSE_NO_CONTEXT]++;
    end
endtask

task automatic reset_round(bit core, bit ring, bit traffic);
    longint stop_cycle;
    if (traffic) begin
        stop_cycle = cycle + 1500;
        fork
            random_traffic(stop_cycle, 1, 9000, 128, -1);
            random_fences(stop_cycle, 50);
        join_none
        wait_cycles(urange(300, 1200));
    end
    fork
        pulse_reset(core, ring, 64.0);
        first_cycle_access(core, ring);
        if (core && !ring) begin
            ring_read_during_core_reset();
        end
    join
    if (ring) begin
        bit ok;
        // the first ENUMERATE may be lost while the node's own reset is still being released
        ring_strict = 1'b0;
        ring_enumerate(ok);
        ring_strict = 1'b1;
        if (!ok) begin
            ring_setup();
        end
    end
    if (traffic) begin
        while (cycle < stop_cycle) begin
            wait_cycles(1);
        end
    end
    wait_ready();
    drain();
    check_counters();
    expect_register(REG_CONFIG, 32'hF, "CONFIG");
endtask

// The core ports keep working until the third edge after the reset pin falls. Test mode hands the
// pin straight to the logic, so they drop at the first edge instead.
task automatic test_mode_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    if (pl_tready != 4'hF || !ctx_ready) begin
        fail("a core port stopped before the third edge of a core reset");
    end
    @(negedge clk_core);
    if (pl_tready != 4'h0 || ctx_ready) begin
        fail("a core port still ready after the third edge of a core reset");
    end
    #64;
    rst_core_n = 1'b1;
    wait_ready();

    @(negedge clk_core);
    test_mode = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    if (pl_tready != 4'h0 || ctx_ready) begin
        fail("a core port still ready one edge into a core reset in test mode");
    end
    #64;
    rst_core_n = 1'b1;
    wait_ready();
    @(negedge clk_core);
    test_mode = 1'b0;
    check_counters();

    // ring side in test mode: another node's answer streams through, and the output clears at the first edge
    begin
        bit ok;
        @(negedge clk_ring);
        test_mode = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data = {4'hA, 4'h0, 8'h55, 16'h0};
        repeat (4) @(negedge clk_ring);
        if (!ring_out_valid) begin
            fail("ring words did not pass the node in test mode");
        end
        rst_ring_n = 1'b0;
        @(negedge clk_ring);
        if (ring_out_valid) begin
            fail("ring_out_valid still high one ring edge into a ring reset in test mode");
        end
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        #64;
        rst_ring_n = 1'b1;
        @(negedge clk_ring);
        test_mode = 1'b0;
        repeat (8) @(negedge clk_ring);
        ring_strict = 1'b0;
        ring_enumerate(ok);
        ring_strict = 1'b1;
        if (!ok) begin
            ring_setup();
        end
        wait_ready();
        check_counters();
    end
endtask

task automatic test_reset();
    // from a random start state, both resets at the minimum length
    id_limit = 240;
    pulse_reset(1'b1, 1'b1, 64.0);
    wait_ready();
    ring_setup();
    expect_register(REG_ID_VERSION, 32'h5750_0100, "ID_VERSION");
    expect_register(REG_FENCE_ENTRIES, FENCE_ENTRIES, "FENCE_ENTRIES");
    check_counters();
    awready_pct = 80;
    wready_pct = 80;
    b_latency_min = 10;
    b_latency_max = 200;
    cmpl_ready_pct = 70;

    // bits of a message cut by a core reset must not survive into the next message on the ID
    begin
        int g;
        g = open_idle_message(7, 70, 3 * 4096);
        plane_q[0].push_back(make_chunk(g, 0, CHUNK_GOOD));
        plane_q[1].push_back(make_chunk(g, 1, CHUNK_GOOD));
        drain();
        pulse_reset(1'b1, 1'b0, 64.0);
        wait_ready();
        g = open_idle_message(7, 70, 3 * 4096);
        plane_q[2].push_back(make_chunk(g, 2, CHUNK_GOOD));
        drain(300);
        if (gen_state[g] != GEN_LIVE) begin
            fail("ID 7 completed after a core reset with one of three chunks");
        end
        plane_q[3].push_back(make_chunk(g, 0, CHUNK_GOOD));
        plane_q[0].push_back(make_chunk(g, 1, CHUNK_GOOD));
        drain();
        check_counters();
    end

    test_mode_reset();

    // each reset alone and both together, idle and in mid-traffic
    reset_round(1'b1, 1'b0, 1'b0);
    reset_round(1'b0, 1'b1, 1'b0);
    reset_round(1'b1, 1'b1, 1'b0);
    for (int round = 0; round < 2; round++) begin
        reset_round(1'b1, 1'b0, 1'b1);
        reset_round(1'b0, 1'b1, 1'b1);
        reset_round(1'b1, 1'b1, 1'b1);
    end
    final_checks();
endtask

// Resets in each ring cycle of a register write that crosses into the core
task automatic test_ring_reset();
    logic [31:0] value;
    logic [3:0] status;
    logic [31:0] config_now;
    start_up();
    config_now = 32'hF;
    for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 16; offset++) begin
            bit core;
            bit ring;
            bit answered;
            logic [31:0] config_new;
            logic [31:0] readback;
            core = kind != 1;
            ring = kind != 0;
            config_new = config_now ^ 32'h6;
            ring_strict = !ring;
            fork
                ring_access(1'b1, REG_CONFIG, config_new, readback, status, answered, 1, 60);
                begin
                    repeat (offset) @(negedge clk_ring);
                    pulse_reset(core, ring, 64.0);
                end
            join
            ring_strict = 1'b1;
            if (!ring && !answered) begin
                fail($sformatf("write in a core reset at ring cycle %0d got no answer", offset));
            end
            if (!ring && answered && status != 4'h0 && status != 4'h3) begin
                fail($sformatf("write in a core reset at ring cycle %0d answered status %0d", offset, status));
            end
            // a ring reset alone may leave planes disabled, so only a core reset is waited out
            if (core) begin
                wait_ready();
            end
            if (ring) begin
                bit ok;
                repeat (4) @(negedge clk_ring);
                ring_enumerate(ok);
                if (!ok) begin
                    fail($sformatf("no ENUMERATE after a ring reset at ring cycle %0d", offset));
                    ring_setup();
                end
            end
            ring_read(REG_CONFIG, value, status);
            if (core) begin
                if (value != 32'hF) begin
                    fail($sformatf("CONFIG is %h after a core reset at ring cycle %0d", value, offset));
                end
                config_now = 32'hF;
            end else begin
                if (value != config_now && value != config_new) begin
                    fail($sformatf("CONFIG is %h after a ring reset at ring cycle %0d, neither %h nor %h", value,
                                   offset, config_now, config_new));
                end
                config_now = value;
            end
        end
    end
    ring_write(REG_CONFIG, 32'hF, status);
    expect_register(REG_CONFIG, 32'hF, "CONFIG");

    // the core still carries traffic, and a read-only write and an unmapped read are refused
    begin
        int g;
        g = open_idle_message(3, 3, 5000);
        send_all(g, 0);
        drain();
    end
    ring_answer_waits();
    lone_headers();
    ring_write(REG_RECORDS, 32'h55, status);
    if (status != 4'h2) begin
        fail($sformatf("write to RECORDS answered status %0d, expected 2", status));
    end
    ring_read(16'h120, value, status);
    if (status != 4'h1) begin
        fail($sformatf("read of 0x120 answered status %0d, expected 1", status));
    end
    final_checks();
endtask

// An answer waits for two free slots, so a READ followed by back-to-back frames for another node
// is answered after the last of them, and those frames pass unchanged and in order
task automatic ring_answer_waits();
    int passed;
    bit answered;
    ring_rx.delete();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {4'h2, 4'h0, ring_node_id, REG_ID_VERSION};
    @(negedge clk_ring);
    ring_in_data = 32'h0;
    for (int k = 0; k < 12; k++) begin
        @(negedge clk_ring);
        ring_in_data = {4'h5, 4'h0, 8'hEE, 16'(k)};
        @(negedge clk_ring);
        ring_in_data = 32'hC0DE_0000 + 32'(k);
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    passed = 0;
    answered = 1'b0;
    for (int t = 0; t < 100 && !answered; t++) begin
        @(posedge clk_ring);
        while (ring_rx.size() > 0 && !answered) begin
            frame_t frame;
            frame = ring_rx.pop_front();
            if (frame.complete && frame.header == {4'h5, 4'h0, 8'hEE, 16'(passed)}
                && frame.data == 32'hC0DE_0000 + 32'(passed)) begin
                passed++;
            end else if (frame.complete && frame.header == {4'hA, 4'h0, ring_node_id, REG_ID_VERSION}) begin
                answered = 1'b1;
                if (frame.data != 32'h5750_0100) begin
                    fail($sformatf("ID_VERSION answered %h behind passing frames", frame.data));
                end
                if (passed != 12) begin
                    fail($sformatf("answer inserted after %0d of 12 back-to-back frames", passed));
                end
            end else begin
                fail($sformatf("ring frame %h %h out of order behind a READ", frame.header, frame.data));
            end
        end
    end
    if (!answered) begin
        fail("no answer to a READ followed by back-to-back frames");
    end
    repeat (8) @(posedge clk_ring);
endtask

// Phase of clk_ring against clk_core
// The next rising edge of clk_ring is moved to `after` ns behind a rising edge of clk_core by
// stretching one low phase. The two clocks are asynchronous, so a longer ring cycle is legal, and
// the crossing of the next access then starts from that phase.
function automatic realtime core_period();
    return core_rise_time - core_rise_before;
endfunction

task automatic ring_phase(realtime after);
    realtime natural;
    realtime target;
    realtime seen;
    @(posedge clk_ring);
    natural = $realtime + ring_period_ns;
    target = core_rise_time + after;
    while (target < natural) begin
        target += core_period();
    end
    ring_stretch_ns = target - natural;
    @(posedge clk_ring);
    seen = $realtime - core_rise_time;
    if (seen - after > 0.0015 || after - seen > 0.0015) begin
        fail($sformatf("clk_ring rose %.3f ns after clk_core, expected %.3f ns", seen, after));
    end
endtask

// Ring cycles from a READ header at ring_in to its answer header at ring_out, on an idle ring
task automatic ring_read_latency(realtime after, output longint latency);
    longint sent;
    latency = -1;
    ring_rx.delete();
    ring_phase(after);
    @(negedge clk_ring);
    sent = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_data = {4'h2, 4'h0, ring_node_id, REG_ID_VERSION};
    @(negedge clk_ring);
    ring_in_data = 32'h0;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (40) @(posedge clk_ring);
    while (ring_rx.size() > 0) begin
        frame_t frame;
        frame = ring_rx.pop_front();
        if (frame.complete && frame.header == {4'hA, 4'h0, ring_node_id, REG_ID_VERSION} && latency < 0) begin
            latency = frame.ring_cycle - 1 - sent;
        end else begin
            fail($sformatf("ring frame %h %h on an idle ring after a READ", frame.header, frame.data));
        end
    end
    if (latency < 0) begin
        fail("no answer to a READ on an idle ring");
    end
endtask

function automatic bit same_frame(frame_t seen, frame_t sent);
    return seen.header == sent.header && seen.complete == sent.complete && (!seen.complete || seen.data == sent.data);
endfunction

function automatic string frame_text(frame_t frame);
    if (frame.complete) begin
        return $sformatf("header %h with data word %h", frame.header, frame.data);
    end
    return $sformatf("header %h alone", frame.header);
endfunction

// Lone headers of every kind: requests for the next node and for this node, ENUMERATE, answers
// of this node and of another, and unused commands. None of them may be acted on.
localparam int LONE_KINDS = 9;

function automatic logic [31:0] lone_word(int kind, int serial);
    logic [7:0] other;
    other = ring_node_id + 8'd1;
    case (kind)
        0: return {4'h2, 4'h0, other, 16'h0100 + 16'(4 * serial)};
        1: return {4'h3, 4'h0, other, 16'h0200 + 16'(4 * serial)};
        2: return {4'h2, 4'h0, ring_node_id, REG_CONFIG};
        3: return {4'h3, 4'h0, ring_node_id, REG_CONFIG};
        4: return {4'h1, 4'h0, 8'h40 + 8'(serial), 16'h0};
        5: return {4'hA, 4'h0, ring_node_id, REG_RECORDS};
        6: return {4'hB, 4'h1, 8'h77, 16'h0300 + 16'(4 * serial)};
        7: return {4'hF, 4'h0, ring_node_id, REG_CONFIG};
        default: return {4'h0, 4'h0, ring_node_id, 16'(4 * serial)};
    endcase
endfunction

task automatic ring_word(bit valid, logic [31:0] data);
    @(negedge clk_ring);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 32'h0;
endtask

// One case. With `request` set, a READ for this node comes first, followed by frames for the next
// node back to back until its answer is ready (`held` frames, from the idle-ring latency). Then
// `frames` frames for the next node (back to back or one idle slot apart), the lone header, four
// idle slots and one more frame. Passing words must leave unchanged, in order, and the lone header
// alone, three ring cycles after it came in. The answer was waiting when the lone header passed,
// so it takes the first two free slots that do not follow the lone header: its header leaves two
// slots after the lone header. Without a request nothing else may leave the node.
task automatic lone_header(realtime after, bit request, int held, int frames, bit spaced, int kind, int serial);
    logic [31:0] answer;
    logic [31:0] lone;
    longint lone_sent;
    longint lone_seen;
    frame_t expected [$];
    frame_t passing;
    bit answered;
    string what;
    answer = {4'hA, 4'h0, ring_node_id, REG_ID_VERSION};
    lone = lone_word(kind, serial);
    what = $sformatf("lone header %h after %0d frames", lone, frames);
    if (spaced) begin
        what = {what, " one idle slot apart"};
    end else begin
        what = {what, " back to back"};
    end
    what = $sformatf("%s, clk_ring %.3f ns behind clk_core", what, after);
    if (request) begin
        what = {what, ", with an answer waiting"};
    end else begin
        what = {what, ", on an idle node"};
    end
    ring_rx.delete();
    ring_phase(after);

    // READ for this node, and frames that hold its answer back
    if (request) begin
        ring_word(1'b1, {4'h2, 4'h0, ring_node_id, REG_ID_VERSION});
        ring_word(1'b1, 32'h0);
    end
    for (int k = 0; k < held + frames; k++) begin
        if (spaced && k >= held) begin
            ring_word(1'b0, 32'h0);
        end
        passing.header = {4'h3, 4'h0, ring_node_id + 8'd1, 16'(4 * k)};
        passing.data = 32'hD00D_0000 + 32'(k);
        passing.complete = 1'b1;
        expected.push_back(passing);
        ring_word(1'b1, passing.header);
        ring_word(1'b1, passing.data);
    end
    if (spaced) begin
        ring_word(1'b0, 32'h0);
    end

    // lone header, four idle slots, one more frame
    ring_word(1'b1, lone);
    lone_sent = ring_cycle;
    passing.header = lone;
    passing.data = '0;
    passing.complete = 1'b0;
    expected.push_back(passing);
    repeat (4) ring_word(1'b0, 32'h0);
    passing.header = {4'h2, 4'h0, ring_node_id + 8'd1, 16'h0400};
    passing.data = 32'hD00D_FFFF;
    passing.complete = 1'b1;
    expected.push_back(passing);
    ring_word(1'b1, passing.header);
    ring_word(1'b1, passing.data);
    ring_word(1'b0, 32'h0);
    repeat (24) @(posedge clk_ring);

    // frames as the next node splits them
    answered = 1'b0;
    lone_seen = -1;
    while (ring_rx.size() > 0) begin
        frame_t frame;
        frame = ring_rx.pop_front();
        if (request && frame.complete && frame.header == answer && !answered) begin
            answered = 1'b1;
            if (frame.data != 32'h5750_0100) begin
                fail($sformatf("%s: ID_VERSION answered %h", what, frame.data));
            end
            if (lone_seen < 0) begin
                fail($sformatf("%s: answer inserted before the lone header", what));
            end else if (frame.ring_cycle - lone_seen != 2) begin
                fail($sformatf("%s: answer header left %0d slots after the lone header, expected 2", what,
                               frame.ring_cycle - lone_seen));
            end
        end else if (expected.size() == 0 || !same_frame(frame, expected[0])) begin
            fail($sformatf("%s: ring_out gave %s, expected %s", what, frame_text(frame),
                           expected.size() > 0 ? frame_text(expected[0]) : "nothing"));
            return;
        end else begin
            if (!frame.complete && frame.header == lone) begin
                lone_seen = frame.ring_cycle;
                if (frame.ring_cycle - 1 - lone_sent != 3) begin
                    fail($sformatf("%s: the lone header passed in %0d ring cycles, expected 3", what,
                                   frame.ring_cycle - 1 - lone_sent));
                end
            end
            void'(expected.pop_front());
        end
    end
    if (expected.size() > 0) begin
        fail($sformatf("%s: %0d passing frames missing", what, expected.size()));
    end
    if (request && !answered) begin
        fail($sformatf("%s: no answer", what));
    end
endtask

// Lone headers at five phases of clk_ring, from 5 ps behind a rising edge of clk_core to 5 ps
// ahead of the next. Each phase sends every pattern of 0 to 7 frames, back to back and one idle
// slot apart, with an answer waiting, and the kind of lone header turns over from case to case, so
// that each kind meets several phases and patterns. A lone READ or WRITE with this node's ID on an
// idle node follows, and after a ring reset a lone ENUMERATE must leave the node without an ID.
task automatic lone_headers();
    realtime period;
    realtime phases [5];
    int cases;
    int waiting;
    int serial;
    longint slowest;
    string latencies;
    period = core_period();
    phases[0] = 0.005;
    phases[1] = period / 4.0;
    phases[2] = period / 2.0;
    phases[3] = 3.0 * period / 4.0;
    phases[4] = period - 0.005;
    slowest = 0;
    latencies = "";
    foreach (phases[k]) begin
        longint latency;
        ring_read_latency(phases[k], latency);
        latencies = {latencies, $sformatf(" %0d", latency)};
        if (latency > slowest) begin
            slowest = latency;
        end
    end
    $display("READ answered on an idle ring in%s ring cycles with clk_ring %.3f, %.3f, %.3f, %.3f and %.3f ns behind clk_core",
             latencies, phases[0], phases[1], phases[2], phases[3], phases[4]);

    // an answer waiting behind every case
    cases = 0;
    waiting = 0;
    serial = 0;
    foreach (phases[phase]) begin
        for (int spaced = 0; spaced < 2; spaced++) begin
            for (int frames = 0; frames < 8; frames++) begin
                int span;
                int held;
                span = spaced ? 3 * frames + 1 : 2 * frames;
                held = (int'(slowest) - 2 - span + 1) / 2;
                if (held < 0) begin
                    held = 0;
                end
                lone_header(phases[phase], 1'b1, held, frames, spaced, (cases + phase) % LONE_KINDS, serial);
                cases++;
                waiting++;
                serial = (serial + 1) % 16;
            end
        end
    end

    // this node's own requests alone on an idle node
    foreach (phases[phase]) begin
        for (int spaced = 0; spaced < 2; spaced++) begin
            lone_header(phases[phase], 1'b0, 0, 1, spaced, 2 + spaced, 0);
            lone_header(phases[phase], 1'b0, 0, 2, spaced, 3 - spaced, 0);
            cases += 2;
        end
    end
    expect_register(REG_CONFIG, 32'hF, "CONFIG after lone WRITE headers");

    // a lone ENUMERATE on a node without an ID, then a whole one
    pulse_reset(1'b0, 1'b1, 64.0);
    repeat (4) @(negedge clk_ring);
    lone_header(phases[0], 1'b0, 0, 0, 1'b0, 4, 0);
    lone_header(phases[2], 1'b0, 0, 1, 1'b1, 4, 1);
    cases += 2;
    begin
        bit ok;
        ring_enumerate(ok);
        if (!ok) begin
            fail("the node took no ID from ENUMERATE after lone ENUMERATE headers");
            ring_setup();
        end
    end
    $display("lone headers: %0d cases, %0d of them with an answer waiting", cases, waiting);
endtask

// Case files from the reference model

logic [255:0] case_words [0:4095];
int case_gen [int];
logic [127:0] case_records [int];
int case_counter_addr [$];
longint case_counter_value [$];
longint case_spans [$];
int case_span_beats [$];

task automatic run_case(string path);
    int records_expected;
    start_up();
    case_mode = 1'b1;
    page_owner.delete();
    beat_written.delete();
    beat_acked.delete();
    case_gen.delete();
    case_records.delete();
    case_counter_addr.delete();
    case_counter_value.delete();
    case_spans.delete();
    case_span_beats.delete();
    fence_expected.delete();
    error_ranges.delete();
    for (int i = 0; i < 4096; i++) begin
        case_words[i] = '0;
    end
    $readmemh(path, case_words);
    if (case_words[0][255:248] == OP_END) begin
        fail({"case file is empty or missing: ", path});
        return;
    end

    // expectations first
    records_expected = 0;
    for (int i = 0; i < 4096 && case_words[i][255:248] != OP_END; i++) begin
        logic [255:0] w;
        w = case_words[i];
        case (w[255:248])
            OP_EXP_RECORD: begin
                case_records[int'(w[159:128])] = w[127:0];
                records_expected++;
            end
            OP_EXP_SPAN: begin
                case_spans.push_back(longint'(w[63:0]));
                case_span_beats.push_back(int'(w[71:64]));
            end
            OP_EXP_RELEASE: fence_expected[int'(w[23:0])] = 1'b1;
            OP_EXP_COUNTER: begin
                case_counter_addr.push_back(int'(w[15:0]));
                case_counter_value.push_back(longint'(w[47:16]));
            end
            default: ;
        endcase
    end

    // stimulus in file order
    for (int i = 0; i < 4096 && case_words[i][255:248] != OP_END; i++) begin
        logic [255:0] w;
        w = case_words[i];
        case (w[255:248])
            OP_CTX: begin
                ctx_item_t item;
                int model_g;
                item.word = w[127:0];
                item.accept = w[160];
                item.gap = 0;
                item.g = -1;
                model_g = int'(w[159:128]);
                if (item.accept && model_g >= 0) begin
                    int g;
                    g = new_gen(w[7:0], w[8], int'(w[118:99]), longint'(w[72:9]), int'(w[91:73]), 1'b0, 32'h0);
                    gen_tag[g] = w[172:161];
                    gen_has_record[g] = case_records.exists(model_g);
                    if (gen_has_record[g]) begin
                        gen_record[g] = case_records[model_g];
                    end
                    case_gen[model_g] = g;
                    item.g = g;
                end
                ctx_q.push_back(item);
            end
            OP_CHUNK: begin
                chunk_item_t item;
                int model_g;
                item.tuser = w[66:0];
                item.beats = int'(w[74:67]);
                item.good = int'(w[82:75]);
                item.poison = w[83];
                item.tag = w[95:84];
                item.gap = int'(w[103:96]);
                item.pause_at = 0;
                item.pause = 0;
                model_g = int'(w[137:106]);
                item.g = case_gen.exists(model_g) ? case_gen[model_g] : -1;
                plane_q[w[105:104]].push_back(item);
            end
            OP_FENCE: begin
                fence_item_t item;
                int model_g;
                model_g = int'(w[84:53]);
                item.data = w[52:0];
                item.after_g = case_gen.exists(model_g) ? case_gen[model_g] : -1;
                item.gap = 0;
                fence_q.push_back(item);
            end
            OP_WAIT: wait_cycles(int'(w[31:0]));
            OP_DRAIN: drain();
            OP_BHOLD: begin
                b_hold = w[0];
                if (!w[0]) begin
                    release_all_b();
                end
            end
            OP_CHOLD: cmpl_hold = w[0];
            OP_ERRRANGE: if (w[129:128] == 2'b00) begin
                error_ranges.delete();
            end else begin
                error_range_t range;
                range.low = longint'(w[63:0]);
                range.high = longint'(w[127:64]);
                range.resp = w[129:128];
                error_ranges.push_back(range);
            end
            OP_EXP_RECORD, OP_EXP_SPAN, OP_EXP_RELEASE, OP_EXP_COUNTER: ;
            default: fail($sformatf("%s word %0d has an unknown operation %h", path, i, w[255:248]));
        endcase
    end

    // results against the model
    b_hold = 1'b0;
    release_all_b();
    cmpl_hold = 1'b0;
    drain();
    foreach (case_records[model_g]) begin
        if (!case_gen.exists(model_g) || gen_state[case_gen[model_g]] != GEN_CLOSED) begin
            fail($sformatf("%s: expected record %h was not sent", path, case_records[model_g]));
        end
    end
    if (count_records != records_expected) begin
        fail($sformatf("%s: %0d records, the model expects %0d", path, count_records, records_expected));
    end
    foreach (fence_expected[tag]) begin
        if (!fence_state.exists(tag) || fence_state[tag] != 2) begin
            fail($sformatf("%s: expected release of tag %0d was not sent", path, tag));
        end
    end
    foreach (case_spans[k]) begin
        for (int b = 0; b < case_span_beats[k]; b++) begin
            if (!beat_written.exists((case_spans[k] >> 5) + b)) begin
                fail($sformatf("%s: host beat 0x%h was never written", path, case_spans[k] + 32 * b));
                break;
            end
        end
    end
    for (int p = 0; p < 4; p++) begin
        expect_register(reg_bresp_errors(p), count_bresp_errors[p], $sformatf("BRESP_ERRORS_%0d", p));
    end
    foreach (case_counter_addr[k]) begin
        expect_register(16'(case_counter_addr[k]), case_counter_value[k], $sformatf("register 0x%h",
                        case_counter_addr[k]));
    end
    $display("case %s: %0d records, %0d releases as the model expects", path, count_records, count_releases);
    fence_state.delete();
    case_mode = 1'b0;
endtask

task automatic test_cases();
    string paths [$] = '{"tests/cases/drops.hex", "tests/cases/duplicates.hex", "tests/cases/reuse.hex",
                         "tests/cases/beat_count.hex", "tests/cases/errors.hex", "tests/cases/order.hex"};
    foreach (paths[i]) begin
        run_case(paths[i]);
    end
endtask

task automatic run_test(string name);
    case (name)
        "workload": test_workload();
        "offered": test_offered();
        "short": test_short();
        "coverage": test_coverage();
        "cases": test_cases();
        "fence": test_fence();
        "race": test_race();
        "backpressure": test_backpressure();
        "random": test_random();
        "reset": test_reset();
        "ring_reset": test_ring_reset();
        "record": test_record();
        default: fail({"unknown run ", name});
    endcase
endtask
