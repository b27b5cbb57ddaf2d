// Top-level testbench of the write placement engine
//
// We drive the four planes, the context port and the fence requests, play the four host-side AXI
// slaves, consume records and releases, and act as the ring controller. A scoreboard keeps every
// message generation with its buffer, checks each write beat against the data pattern and the
// buffer bounds, and checks every record, release and counter. Directed runs read case files
// made by the reference model and compare against its expected records, spans and counters.
`timescale 1ns / 1ps

module wpe_tb;
    import wpe_pkg::*;
    import wpe_tb_pkg::*;

    // Clocks
    real core_period_ns = 0.943;
    real ring_period_ns = 4.0;
    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    // A run may stretch one low phase of clk_ring to set its phase against clk_core
    real ring_stretch_ns = 0.0;

    initial begin
        #0.3;
        forever begin
            #(ring_period_ns / 2.0);
            clk_ring = 1'b1;
            #(ring_period_ns / 2.0);
            clk_ring = 1'b0;
            if (ring_stretch_ns > 0.0) begin
                #(ring_stretch_ns);
                ring_stretch_ns = 0.0;
            end
        end
    end

    realtime core_rise_time = 0.0;
    realtime core_rise_before = 0.0;

    always @(posedge clk_core) begin
        core_rise_before = core_rise_time;
        core_rise_time = $realtime;
    end

    // Ports
    logic rst_core_n = 1'b0;
    logic rst_ring_n = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = 8'h0;
    wire [7:0] scan_out;

    logic [3:0] pl_tvalid = 4'h0;
    wire [3:0] pl_tready;
    logic [255:0] pl_tdata [4];
    logic [3:0] pl_tlast = 4'h0;
    logic [66:0] pl_tuser [4];

    logic ctx_valid = 1'b0;
    wire ctx_ready;
    logic [127:0] ctx_data = '0;

    logic ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
    wire ring_out_valid;
    wire [31:0] ring_out_data;

    wire [3:0] wm_awvalid;
    logic [3:0] wm_awready = 4'h0;
    wire [63:0] wm_awaddr [4];
    wire [7:0] wm_awlen [4];
    wire [2:0] wm_awsize [4];
    wire [1:0] wm_awburst [4];
    wire [4:0] wm_awid [4];
    wire [3:0] wm_wvalid;
    logic [3:0] wm_wready = 4'h0;
    wire [255:0] wm_wdata [4];
    wire [31:0] wm_wstrb [4];
    wire [3:0] wm_wlast;
    logic [3:0] wm_bvalid = 4'h0;
    wire [3:0] wm_bready;
    logic [4:0] wm_bid [4];
    logic [1:0] wm_bresp [4];

    wire cmpl_valid;
    logic cmpl_ready = 1'b0;
    wire [127:0] cmpl_data;

    logic fence_req_valid = 1'b0;
    wire fence_req_ready;
    logic [52:0] fence_req_data = '0;
    wire fence_rel_valid;
    logic fence_rel_ready = 1'b0;
    wire [43:0] fence_rel_data;

    logic [575:0] pt_in = '0;
    wire [575:0] pt_out;

    wpe dut (
        .clk_core(clk_core),
        .clk_ring(clk_ring),
        .rst_core_n(rst_core_n),
        .rst_ring_n(rst_ring_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .pl0_tvalid(pl_tvalid[0]),
        .pl0_tready(pl_tready[0]),
        .pl0_tdata(pl_tdata[0]),
        .pl0_tlast(pl_tlast[0]),
        .pl0_tuser(pl_tuser[0]),
        .pl1_tvalid(pl_tvalid[1]),
        .pl1_tready(pl_tready[1]),
        .pl1_tdata(pl_tdata[1]),
        .pl1_tlast(pl_tlast[1]),
        .pl1_tuser(pl_tuser[1]),
        .pl2_tvalid(pl_tvalid[2]),
        .pl2_tready(pl_tready[2]),
        .pl2_tdata(pl_tdata[2]),
        .pl2_tlast(pl_tlast[2]),
        .pl2_tuser(pl_tuser[2]),
        .pl3_tvalid(pl_tvalid[3]),
        .pl3_tready(pl_tready[3]),
        .pl3_tdata(pl_tdata[3]),
        .pl3_tlast(pl_tlast[3]),
        .pl3_tuser(pl_tuser[3]),
        .ctx_valid(ctx_valid),
        .ctx_ready(ctx_ready),
        .ctx_data(ctx_data),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .wm0_awvalid(wm_awvalid[0]),
        .wm0_awready(wm_awready[0]),
        .wm0_awaddr(wm_awaddr[0]),
        .wm0_awlen(wm_awlen[0]),
        .wm0_awsize(wm_awsize[0]),
        .wm0_awburst(wm_awburst[0]),
        .wm0_awid(wm_awid[0]),
        .wm0_wvalid(wm_wvalid[0]),
        .wm0_wready(wm_wready[0]),
        .wm0_wdata(wm_wdata[0]),
        .wm0_wstrb(wm_wstrb[0]),
        .wm0_wlast(wm_wlast[0]),
        .wm0_bvalid(wm_bvalid[0]),
        .wm0_bready(wm_bready[0]),
        .wm0_bid(wm_bid[0]),
        .wm0_bresp(wm_bresp[0]),
        .wm1_awvalid(wm_awvalid[1]),
        .wm1_awready(wm_awready[1]),
        .wm1_awaddr(wm_awaddr[1]),
        .wm1_awlen(wm_awlen[1]),
        .wm1_awsize(wm_awsize[1]),
        .wm1_awburst(wm_awburst[1]),
        .wm1_awid(wm_awid[1]),
        .wm1_wvalid(wm_wvalid[1]),
        .wm1_wready(wm_wready[1]),
        .wm1_wdata(wm_wdata[1]),
        .wm1_wstrb(wm_wstrb[1]),
        .wm1_wlast(wm_wlast[1]),
        .wm1_bvalid(wm_bvalid[1]),
        .wm1_bready(wm_bready[1]),
        .wm1_bid(wm_bid[1]),
        .wm1_bresp(wm_bresp[1]),
        .wm2_awvalid(wm_awvalid[2]),
        .wm2_awready(wm_awready[2]),
        .wm2_awaddr(wm_awaddr[2]),
        .wm2_awlen(wm_awlen[2]),
        .wm2_awsize(wm_awsize[2]),
        .wm2_awburst(wm_awburst[2]),
        .wm2_awid(wm_awid[2]),
        .wm2_wvalid(wm_wvalid[2]),
        .wm2_wready(wm_wready[2]),
        .wm2_wdata(wm_wdata[2]),
        .wm2_wstrb(wm_wstrb[2]),
        .wm2_wlast(wm_wlast[2]),
        .wm2_bvalid(wm_bvalid[2]),
        .wm2_bready(wm_bready[2]),
        .wm2_bid(wm_bid[2]),
        .wm2_bresp(wm_bresp[2]),
        .wm3_awvalid(wm_awvalid[3]),
        .wm3_awready(wm_awready[3]),
        .wm3_awaddr(wm_awaddr[3]),
        .wm3_awlen(wm_awlen[3]),
        .wm3_awsize(wm_awsize[3]),
        .wm3_awburst(wm_awburst[3]),
        .wm3_awid(wm_awid[3]),
        .wm3_wvalid(wm_wvalid[3]),
        .wm3_wready(wm_wready[3]),
        .wm3_wdata(wm_wdata[3]),
        .wm3_wstrb(wm_wstrb[3]),
        .wm3_wlast(wm_wlast[3]),
        .wm3_bvalid(wm_bvalid[3]),
        .wm3_bready(wm_bready[3]),
        .wm3_bid(wm_bid[3]),
        .wm3_bresp(wm_bresp[3]),
        .cmpl_valid(cmpl_valid),
        .cmpl_ready(cmpl_ready),
        .cmpl_data(cmpl_data),
        .fence_req_valid(fence_req_valid),
        .fence_req_ready(fence_req_ready),
        .fence_req_data(fence_req_data),
        .fence_rel_valid(fence_rel_valid),
        .fence_rel_ready(fence_rel_ready),
        .fence_rel_data(fence_rel_data),
        .pt_in(pt_in),
        .pt_out(pt_out)
    );

    // Run control
    string test_name = "workload";
    int seed = 1;
    int errors = 0;
    longint cycle = 0;
    longint ring_cycle = 0;
    bit case_mode = 1'b0;
    localparam longint WATCHDOG_CYCLES = 400000;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
        end
        if (errors == 20) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic int urange(int low, int high);
        if (high <= low) begin
            return low;
        end
        return low + int'($urandom % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'($urandom % 100) < percent;
    endfunction

    // Message generations
    // A generation is one context write and everything that follows from it. Buffers are given out
    // from a rising address so that no two generations ever share a 4 KB page, and the page map
    // then names the owner of any written address.
    localparam int MAX_GENS = 8192;
    localparam int GEN_PENDING = 0;
    localparam int GEN_LIVE = 1;
    localparam int GEN_CLOSED = 2;
    localparam int GEN_LOST = 3;
    localparam int GEN_REJECTED = 4;

    int gen_count = 0;
    logic [7:0] gen_id [MAX_GENS];
    bit gen_epoch [MAX_GENS];
    int gen_qp [MAX_GENS];
    int gen_length [MAX_GENS];
    longint gen_base [MAX_GENS];
    logic [11:0] gen_tag [MAX_GENS];
    logic [31:0] gen_imm [MAX_GENS];
    bit gen_imm_flag [MAX_GENS];
    bit gen_error [MAX_GENS];
    int gen_pred [MAX_GENS];
    int gen_state [MAX_GENS];
    int gen_acked [MAX_GENS];
    longint gen_ctx_cycle [MAX_GENS];
    longint gen_close_cycle [MAX_GENS];
    longint gen_last_ack_cycle [MAX_GENS];
    bit gen_has_record [MAX_GENS];
    logic [127:0] gen_record [MAX_GENS];
    bit gen_error_seen [MAX_GENS];
    bit gen_offered [MAX_GENS];
    bit gen_late [MAX_GENS];

    int live_gen [256];
    bit id_busy [256];
    bit id_epoch [256];
    int qp_last [int];
    int page_owner [longint];
    bit beat_written [longint];
    bit beat_acked [longint];
    longint next_region = 64'h0000_0010_0000_0000;

    function automatic longint alloc_base(int length, int slack_beats);
        longint base;
        base = next_region + 32 * longint'(slack_beats);
        next_region += (longint'((32 * slack_beats + length + 4095) / 4096) + 1) * 4096;
        return base;
    endfunction

    function automatic int new_gen(logic [7:0] id, bit epoch, int qp, longint base, int length, bit imm_flag,
                                   logic [31:0] imm);
        int g;
        g = gen_count;
        gen_count++;
        if (gen_count >= MAX_GENS) begin
            fail("generation table full");
            gen_count = MAX_GENS - 1;
        end
        gen_id[g] = id;
        gen_epoch[g] = epoch;
        gen_qp[g] = qp;
        gen_length[g] = length;
        gen_base[g] = base;
        gen_tag[g] = 12'(g + 1);
        gen_imm[g] = imm;
        gen_imm_flag[g] = imm_flag;
        gen_error[g] = 1'b0;
        gen_pred[g] = -1;
        gen_state[g] = GEN_PENDING;
        gen_acked[g] = 0;
        gen_ctx_cycle[g] = -1;
        gen_close_cycle[g] = -1;
        gen_has_record[g] = 1'b0;
        gen_error_seen[g] = 1'b0;
        gen_offered[g] = 1'b0;
        gen_late[g] = 1'b0;
        return g;
    endfunction

    function automatic int message_beats(int g);
        return (gen_length[g] + 31) / 32;
    endfunction

    // Counters as the bench sees them
    longint count_beats_in [4];
    int count_drops [4][8];
    int count_beat_errors [4];
    int count_bresp_errors [4];
    int count_records = 0;
    int count_releases = 0;
    int count_ctx_rejects = 0;
    int bresp_backlog [4];

    function automatic void clear_counts();
        for (int p = 0; p < 4; p++) begin
            count_beats_in[p] = 0;
            count_beat_errors[p] = 0;
            count_bresp_errors[p] = 0;
            bresp_backlog[p] = 0;
            for (int c = 0; c < 8; c++) begin
                count_drops[p][c] = 0;
            end
        end
        count_records = 0;
        count_releases = 0;
        count_ctx_rejects = 0;
    endfunction

    // Plane senders
    typedef struct {
        logic [66:0] tuser;
        int beats;
        int good;
        bit poison;
        int gap;
        int pause_at;
        int pause;
        int g;
        logic [11:0] tag;
    } chunk_item_t;

    chunk_item_t plane_q [4][$];
    chunk_item_t plane_cur [4];
    bit plane_busy [4];
    int plane_beat [4];
    int plane_gap [4];
    int plane_valid_pct = 100;
    real plane_rate = 1.0;
    real plane_credit [4];
    int ctx_margin = 0;
    bit check_tready_high = 1'b0;
    longint beats_window = 0;
    longint window_stalled = 0;
    longint window_idle = 0;
    bit window_open = 1'b0;

    function automatic bit chunk_may_start(chunk_item_t item);
        if (item.g < 0) begin
            return 1'b1;
        end
        if (gen_state[item.g] == GEN_PENDING) begin
            return 1'b0;
        end
        return cycle >= gen_ctx_cycle[item.g] + ctx_margin;
    endfunction

    function automatic logic [255:0] sender_data(int p);
        longint offset;
        bit poison;
        offset = longint'(plane_cur[p].tuser[31:14]) + 32 * longint'(plane_beat[p]);
        poison = plane_cur[p].poison || plane_beat[p] >= plane_cur[p].good;
        return beat_pattern(plane_cur[p].tag, offset, poison);
    endfunction

    // Context writer
    typedef struct {
        logic [127:0] word;
        int g;
        bit accept;
        int gap;
    } ctx_item_t;

    ctx_item_t ctx_q [$];
    ctx_item_t ctx_cur;
    int ctx_gap = 0;
    int ctx_valid_pct = 100;

    // Fence requester and tracking
    typedef struct {
        logic [52:0] data;
        int after_g;
        int gap;
    } fence_item_t;

    fence_item_t fence_q [$];
    fence_item_t fence_cur;
    int fence_gap = 0;
    bit fence_offered = 1'b0;
    int fence_first_await = -1;
    int fence_valid_pct = 100;

    int fence_state [int];
    int fence_await [int];
    int fence_qp [int];
    longint fence_accept_cycle [int];
    int qp_fences [int][$];
    bit fence_expected [int];
    bit fence_deadline_check = 1'b0;
    int fence_deadline = 200;
    bit fence_capacity_check = 1'b0;
    bit fence_hold_expected = 1'b0;

    // Record and release consumers
    int cmpl_ready_pct = 100;
    bit cmpl_hold = 1'b0;
    int rel_ready_pct = 100;
    logic cmpl_valid_last = 1'b0;
    logic cmpl_ready_last = 1'b0;
    logic [127:0] cmpl_data_last;
    logic rel_valid_last = 1'b0;
    logic rel_ready_last = 1'b0;
    logic [43:0] rel_data_last;

    // Host-side AXI slaves
    typedef struct {
        longint addr;
        int len;
        logic [4:0] id;
    } aw_item_t;

    typedef struct {
        logic [255:0] data;
        logic [31:0] strb;
        bit last;
    } w_item_t;

    typedef struct {
        longint addr;
        int len;
        logic [4:0] id;
        longint ready_at;
        bit held;
        logic [1:0] resp;
        int mark;
    } b_item_t;

    typedef struct {
        longint low;
        longint high;
        logic [1:0] resp;
    } error_range_t;

    aw_item_t aw_q [4][$];
    w_item_t w_q [4][$];
    b_item_t b_q [4][$];
    b_item_t b_cur [4];
    int w_index [4];
    longint b_order [4][32];
    int awready_pct = 100;
    int wready_pct = 100;
    int b_latency_min = 64;
    int b_latency_max = 64;
    int bresp_error_pct = 0;
    bit b_hold = 1'b0;
    error_range_t error_ranges [$];
    int aw_starts [longint];
    longint mark_cycle [int];
    logic [3:0] aw_stall_last = 4'h0;
    logic [3:0] w_stall_last = 4'h0;
    logic [63:0] awaddr_last [4];
    logic [255:0] wdata_last [4];

    function automatic logic [1:0] pick_bresp(longint addr);
        foreach (error_ranges[i]) begin
            if (addr >= error_ranges[i].low && addr < error_ranges[i].high) begin
                return error_ranges[i].resp;
            end
        end
        if (bresp_error_pct > 0 && chance(bresp_error_pct)) begin
            return chance(50) ? 2'b10 : 2'b11;
        end
        return 2'b00;
    endfunction

    // B responses held by the bench are let go by address range
    function automatic void release_b(longint low, longint high);
        for (int m = 0; m < 4; m++) begin
            for (int i = 0; i < b_q[m].size(); i++) begin
                if (b_q[m][i].held && b_q[m][i].addr >= low && b_q[m][i].addr < high) begin
                    b_q[m][i].held = 1'b0;
                    b_q[m][i].ready_at = cycle;
                end
            end
        end
    endfunction

    function automatic void release_all_b();
        release_b(0, 64'h7FFF_FFFF_FFFF_FFFF);
    endfunction

    function automatic int held_b_count();
        int count;
        count = 0;
        for (int m = 0; m < 4; m++) begin
            for (int i = 0; i < b_q[m].size(); i++) begin
                if (b_q[m][i].held) begin
                    count++;
                end
            end
        end
        return count;
    endfunction

    // Write check
    function automatic void check_write(int m, longint addr, logic [255:0] data, logic [31:0] strb);
        longint page;
        longint offset;
        int g;
        logic [31:0] expected_strb;
        logic [255:0] expected;
        page = addr >> 12;
        if (!page_owner.exists(page)) begin
            fail($sformatf("master %0d wrote 0x%h, outside every message buffer", m, addr));
            return;
        end
        g = page_owner[page];
        if (gen_state[g] != GEN_LIVE) begin
            fail($sformatf("master %0d wrote 0x%h of ID %0d epoch %0d in state %0d (not outstanding)", m, addr,
                           gen_id[g], gen_epoch[g], gen_state[g]));
            return;
        end
        if (addr < gen_base[g] || addr >= gen_base[g] + gen_length[g]) begin
            fail($sformatf("master %0d wrote 0x%h outside [0x%h, +%0d) of ID %0d", m, addr, gen_base[g],
                           gen_length[g], gen_id[g]));
            return;
        end
        if (gen_offered[g] && !gen_late[g]) begin
            fail($sformatf("master %0d wrote 0x%h of ID %0d after its record was offered", m, addr, gen_id[g]));
            gen_late[g] = 1'b1;
        end
        offset = addr - gen_base[g];
        expected_strb = strobe_at(offset, gen_length[g]);
        if (strb !== expected_strb) begin
            fail($sformatf("master %0d wrote 0x%h with strobes %h, expected %h", m, addr, strb, expected_strb));
        end
        expected = beat_pattern(gen_tag[g], offset, 1'b0);
        for (int k = 0; k < 32; k++) begin
            if (expected_strb[k] && data[8*k +: 8] !== expected[8*k +: 8]) begin
                fail($sformatf("master %0d wrote 0x%h lane %0d as %h, expected %h (ID %0d)", m, addr, k / 4,
                               data[32*(k/4) +: 32], expected[32*(k/4) +: 32], gen_id[g]));
                break;
            end
        end
        beat_written[addr >> 5] = 1'b1;
    endfunction

    function automatic void acknowledge_burst(longint addr, int len, logic [4:0] id, logic [1:0] resp);
        longint page;
        int g;
        g = -1;
        page = addr >> 12;
        if (page_owner.exists(page)) begin
            g = page_owner[page];
        end
        if (g >= 0 && gen_state[g] == GEN_LIVE && gen_offered[g] && !gen_late[g]) begin
            fail($sformatf("B response for 0x%h of ID %0d after its record was offered", addr, gen_id[g]));
            gen_late[g] = 1'b1;
        end
        for (int k = 0; k <= len; k++) begin
            longint beat;
            beat = (addr >> 5) + k;
            if (beat_written.exists(beat) && !beat_acked.exists(beat)) begin
                beat_acked[beat] = 1'b1;
                if (g >= 0) begin
                    gen_acked[g]++;
                    gen_last_ack_cycle[g] = cycle;
                end
            end
        end
        if (resp != 2'b00) begin
            if (g >= 0) begin
                gen_error[g] = 1'b1;
            end
        end
    endfunction

    // Record check
    function automatic void check_record(logic [127:0] data);
        int id;
        int g;
        logic [127:0] expected;
        id = int'(data[7:0]);
        g = live_gen[id];
        if (g < 0 || gen_state[g] != GEN_LIVE || gen_epoch[g] != data[8]) begin
            fail($sformatf("record %h for ID %0d epoch %0d, which is not outstanding", data, id, data[8]));
            return;
        end
        if (case_mode) begin
            if (!gen_has_record[g]) begin
                fail($sformatf("record %h for ID %0d, for which the model expects none", data, id));
            end
            expected = gen_record[g];
        end else begin
            expected = make_record(gen_id[g], gen_epoch[g], gen_qp[g], gen_length[g], gen_imm[g], gen_imm_flag[g],
                                   gen_error[g]);
        end
        if (data !== expected) begin
            fail($sformatf("record of ID %0d is %h, expected %h", id, data, expected));
        end
        if (gen_acked[g] != message_beats(g)) begin
            fail($sformatf("record of ID %0d left with %0d of %0d beats acknowledged", id, gen_acked[g],
                           message_beats(g)));
        end
        if (gen_pred[g] >= 0 && gen_state[gen_pred[g]] == GEN_LIVE) begin
            fail($sformatf("record of ID %0d left before its predecessor ID %0d on queue pair %0d", id,
                           gen_id[gen_pred[g]], gen_qp[g]));
        end
        gen_error_seen[g] = data[81];
        gen_state[g] = GEN_CLOSED;
        gen_close_cycle[g] = cycle;
        live_gen[id] = -1;
        id_busy[id] = 1'b0;
        count_records++;
    endfunction

    // Every write of a message is answered before its record is offered
    function automatic void record_offered(logic [127:0] data);
        int g;
        g = live_gen[int'(data[7:0])];
        if (g >= 0 && gen_state[g] == GEN_LIVE && gen_epoch[g] == data[8]) begin
            gen_offered[g] = 1'b1;
        end
    endfunction

    function automatic void check_release(logic [43:0] data);
        int tag;
        int g;
        tag = int'(data[23:0]);
        if (!fence_state.exists(tag) || fence_state[tag] != 1) begin
            fail($sformatf("release of operation tag %0d, which is not waiting", tag));
            return;
        end
        if (fence_qp[tag] != int'(data[43:24])) begin
            fail($sformatf("release of tag %0d names queue pair %0d, expected %0d", tag, data[43:24], fence_qp[tag]));
        end
        g = fence_await[tag];
        if (g >= 0 && gen_state[g] == GEN_LIVE) begin
            fail($sformatf("tag %0d released while ID %0d epoch %0d is still outstanding", tag, gen_id[g],
                           gen_epoch[g]));
        end
        if (case_mode && !fence_expected.exists(tag)) begin
            fail($sformatf("release of tag %0d, which the model does not expect", tag));
        end
        if (qp_fences[fence_qp[tag]].size() == 0 || qp_fences[fence_qp[tag]][0] != tag) begin
            fail($sformatf("tag %0d released ahead of an older fence of queue pair %0d", tag, fence_qp[tag]));
        end else begin
            void'(qp_fences[fence_qp[tag]].pop_front());
        end
        fence_state[tag] = 2;
        count_releases++;
    endfunction

    function automatic int waiting_fences();
        int count;
        count = 0;
        foreach (fence_state[tag]) begin
            if (fence_state[tag] == 1 && fence_await[tag] >= 0 && gen_state[fence_await[tag]] == GEN_LIVE) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int open_fences();
        int count;
        count = 0;
        foreach (fence_state[tag]) begin
            count += int'(fence_state[tag] == 1);
        end
        return count;
    endfunction

    function automatic void accept_fence(logic [52:0] data, int await_g);
        int tag;
        int qp;
        tag = int'(data[23:0]);
        qp = int'(data[43:24]);
        // An entry may be freed once its wait is over, with its release still to leave
        if (qp_fences.exists(qp)) begin
            foreach (qp_fences[qp][k]) begin
                int older;
                older = qp_fences[qp][k];
                if (fence_await[older] >= 0 && gen_state[fence_await[older]] == GEN_LIVE) begin
                    fail($sformatf("fence tag %0d accepted while queue pair %0d still waits with tag %0d", tag, qp,
                                   older));
                end
            end
        end
        if (fence_capacity_check && waiting_fences() >= FENCE_ENTRIES) begin
            fail($sformatf("fence tag %0d accepted with %0d entries waiting", tag, waiting_fences()));
        end
        fence_state[tag] = 1;
        fence_await[tag] = await_g;
        fence_qp[tag] = qp;
        fence_accept_cycle[tag] = cycle;
        qp_fences[qp].push_back(tag);
    endfunction

    function automatic int fence_target(logic [52:0] data);
        int g;
        g = live_gen[int'(data[51:44])];
        if (g >= 0 && gen_state[g] == GEN_LIVE && gen_epoch[g] == data[52]) begin
            return g;
        end
        return -1;
    endfunction

    function automatic void check_fence_deadlines();
        foreach (fence_state[tag]) begin
            longint since;
            int g;
            if (fence_state[tag] != 1) begin
                continue;
            end
            g = fence_await[tag];
            since = fence_accept_cycle[tag];
            if (g >= 0) begin
                if (gen_state[g] == GEN_LIVE) begin
                    continue;
                end
                if (gen_close_cycle[g] > since) begin
                    since = gen_close_cycle[g];
                end
            end
            if (cycle - since > fence_deadline) begin
                fail($sformatf("tag %0d not released %0d cycles after its message's record", tag, cycle - since));
                fence_state[tag] = 3;
            end
        end
    endfunction

    function automatic void accept_ctx(ctx_item_t item);
        int g;
        int pred_g;
        logic [127:0] word;
        g = item.g;
        word = item.word;
        if (!item.accept) begin
            count_ctx_rejects++;
            return;
        end
        if (g < 0) begin
            return;
        end
        pred_g = -1;
        if (word[127]) begin
            pred_g = live_gen[int'(word[126:119])];
            if (pred_g >= 0 && gen_state[pred_g] != GEN_LIVE) begin
                pred_g = -1;
            end
        end
        gen_pred[g] = pred_g;
        gen_state[g] = GEN_LIVE;
        gen_ctx_cycle[g] = cycle;
        live_gen[gen_id[g]] = g;
        for (longint page = gen_base[g] >> 12; page <= (gen_base[g] + gen_length[g] - 1) >> 12; page++) begin
            page_owner[page] = g;
        end
    endfunction

    // Everything the core side of the bench held is lost with a core reset
    function automatic void core_reset_scoreboard();
        for (int g = 0; g < gen_count; g++) begin
            if (gen_state[g] == GEN_LIVE || gen_state[g] == GEN_PENDING) begin
                gen_state[g] = GEN_LOST;
            end
        end
        for (int id = 0; id < 256; id++) begin
            live_gen[id] = -1;
            id_busy[id] = 1'b0;
        end
        qp_last.delete();
        for (int p = 0; p < 4; p++) begin
            plane_q[p].delete();
            plane_busy[p] = 1'b0;
        end
        ctx_q.delete();
        fence_q.delete();
        fence_offered = 1'b0;
        foreach (fence_state[tag]) begin
            if (fence_state[tag] == 1) begin
                fence_state[tag] = 4;
            end
        end
        qp_fences.delete();
        for (int m = 0; m < 4; m++) begin
            aw_q[m].delete();
            w_q[m].delete();
            b_q[m].delete();
            w_index[m] = 0;
            for (int i = 0; i < 32; i++) begin
                b_order[m][i] = 0;
            end
        end
        clear_counts();
    endfunction

    // Core-side port models
    // Handshakes are taken first, in a fixed order (B, AW and W, records, releases, fences, contexts,
    // planes), so that a record accepted in the same cycle as a write or a release is seen in one way.
    logic [575:0] pt_history [3];
    int core_reset_age = 0;
    int quiet_cycles = 0;
    logic [3:0] tready_seen_low = 4'h0;

    always @(posedge clk_core) begin
        bit activity;
        int bresp_error_counts [4];
        cycle <= cycle + 1;
        activity = 1'b0;

        // pass-through, two stages and no reset
        if (cycle > 5 && pt_out !== pt_history[2]) begin
            fail("pt_out differs from pt_in two cycles earlier");
        end
        pt_history[2] = pt_history[1];
        pt_history[1] = pt_history[0];
        for (int k = 0; k < 18; k++) begin
            pt_history[0][32*k +: 32] = $urandom;
        end
        pt_in <= pt_history[0];

        if (!rst_core_n) begin
            core_reset_age++;
            if (core_reset_age > 4) begin
                if (pl_tready != 4'h0 || ctx_ready || fence_req_ready) begin
                    fail("a core-side ready is high during core reset");
                end
                if (wm_awvalid != 4'h0 || wm_wvalid != 4'h0 || cmpl_valid || fence_rel_valid) begin
                    fail("a core-side valid is high during core reset");
                end
            end
            if (core_reset_age == 1) begin
                core_reset_scoreboard();
            end
            pl_tvalid <= 4'h0;
            ctx_valid <= 1'b0;
            fence_req_valid <= 1'b0;
            wm_bvalid <= 4'h0;
            wm_awready <= 4'h0;
            wm_wready <= 4'h0;
            cmpl_ready <= 1'b0;
            fence_rel_ready <= 1'b0;
            cmpl_valid_last <= 1'b0;
            rel_valid_last <= 1'b0;
            aw_stall_last <= 4'h0;
            w_stall_last <= 4'h0;
            quiet_cycles <= 0;
        end else begin
            core_reset_age = 0;

            // B channel
            bresp_error_counts = '{default: 0};
            for (int m = 0; m < 4; m++) begin
                if (wm_bvalid[m] && wm_bready[m]) begin
                    activity = 1'b1;
                    acknowledge_burst(b_cur[m].addr, b_cur[m].len, b_cur[m].id, b_cur[m].resp);
                    if (b_cur[m].mark != 0) begin
                        mark_cycle[b_cur[m].mark] = cycle;
                    end
                    if (b_cur[m].resp != 2'b00) begin
                        bresp_error_counts[b_cur[m].id[4:3]] += 1;
                    end
                    wm_bvalid[m] <= 1'b0;
                end
            end

            // BRESP_ERRORS takes one error response per cycle, and at most 15 wait their turn
            for (int p = 0; p < 4; p++) begin
                int waiting;
                waiting = bresp_backlog[p] + bresp_error_counts[p];
                if (waiting > 0) begin
                    count_bresp_errors[p]++;
                    bresp_backlog[p] = waiting > 16 ? 15 : waiting - 1;
                end
            end

            // AW and W channels
            for (int m = 0; m < 4; m++) begin
                if (aw_stall_last[m] && (!wm_awvalid[m] || wm_awaddr[m] !== awaddr_last[m])) begin
                    fail($sformatf("master %0d dropped or changed AW before awready", m));
                end
                if (w_stall_last[m] && (!wm_wvalid[m] || wm_wdata[m] !== wdata_last[m])) begin
                    fail($sformatf("master %0d dropped or changed W before wready", m));
                end
                aw_stall_last[m] <= wm_awvalid[m] && !wm_awready[m];
                awaddr_last[m] <= wm_awaddr[m];
                w_stall_last[m] <= wm_wvalid[m] && !wm_wready[m];
                wdata_last[m] <= wm_wdata[m];
                if (wm_awvalid[m] && wm_awready[m]) begin
                    aw_item_t aw;
                    activity = 1'b1;
                    aw.addr = longint'(wm_awaddr[m]);
                    aw.len = int'(wm_awlen[m]);
                    aw.id = wm_awid[m];
                    if (wm_awaddr[m][4:0] != 5'h0 || wm_awsize[m] != AXI_SIZE_32_BYTES || wm_awburst[m] != AXI_BURST_INCR) begin
                        fail($sformatf("master %0d AW 0x%h size %0d burst %0d", m, wm_awaddr[m], wm_awsize[m],
                                       wm_awburst[m]));
                    end
                    if (wm_awlen[m] > 8'd7 || wm_awaddr[m][9:8] != 2'(m)) begin
                        fail($sformatf("master %0d AW 0x%h len %0d breaks the granule rule", m, wm_awaddr[m],
                                       wm_awlen[m]));
                    end
                    if ((aw.addr >> 8) != ((aw.addr + 32 * longint'(aw.len)) >> 8)) begin
                        fail($sformatf("master %0d AW 0x%h len %0d crosses a granule", m, wm_awaddr[m], wm_awlen[m]));
                    end
                    aw_q[m].push_back(aw);
                    if (aw_starts.exists(aw.addr)) begin
                        aw_starts[aw.addr]++;
                    end else begin
                        aw_starts[aw.addr] = 1;
                    end
                end
                if (wm_wvalid[m] && wm_wready[m]) begin
                    w_item_t w;
                    activity = 1'b1;
                    w.data = wm_wdata[m];
                    w.strb = wm_wstrb[m];
                    w.last = wm_wlast[m];
                    w_q[m].push_back(w);
                end
                while (aw_q[m].size() > 0 && w_q[m].size() > 0) begin
                    aw_item_t aw;
                    w_item_t w;
                    aw = aw_q[m][0];
                    w = w_q[m].pop_front();
                    check_write(m, aw.addr + 32 * longint'(w_index[m]), w.data, w.strb);
                    if (w.last != (w_index[m] == aw.len)) begin
                        fail($sformatf("master %0d wlast %0d on beat %0d of a %0d-beat burst", m, w.last, w_index[m],
                                       aw.len + 1));
                    end
                    w_index[m]++;
                    if (w_index[m] > aw.len) begin
                        b_item_t b;
                        longint ready;
                        b.addr = aw.addr;
                        b.len = aw.len;
                        b.id = aw.id;
                        b.held = b_hold;
                        b.resp = pick_bresp(aw.addr);
                        b.mark = 0;
                        ready = cycle + longint'(urange(b_latency_min, b_latency_max));
                        if (ready < b_order[m][aw.id]) begin
                            ready = b_order[m][aw.id];
                        end
                        b_order[m][aw.id] = ready;
                        b.ready_at = ready;
                        b_q[m].push_back(b);
                        void'(aw_q[m].pop_front());
                        w_index[m] = 0;
                    end
                end
            end

            // records
            if (cmpl_valid_last && !cmpl_ready_last && (!cmpl_valid || cmpl_data !== cmpl_data_last)) begin
                fail("cmpl_valid fell or cmpl_data changed before cmpl_ready");
            end
            if (cmpl_valid) begin
                record_offered(cmpl_data);
            end
            if (cmpl_valid && cmpl_ready) begin
                activity = 1'b1;
                check_record(cmpl_data);
            end
            cmpl_valid_last <= cmpl_valid;
            cmpl_ready_last <= cmpl_ready;
            cmpl_data_last <= cmpl_data;

            // releases
            if (rel_valid_last && !rel_ready_last && (!fence_rel_valid || fence_rel_data !== rel_data_last)) begin
                fail("fence_rel_valid fell or fence_rel_data changed before fence_rel_ready");
            end
            if (fence_rel_valid && fence_rel_ready) begin
                activity = 1'b1;
                check_release(fence_rel_data);
            end
            rel_valid_last <= fence_rel_valid;
            rel_ready_last <= fence_rel_ready;
            rel_data_last <= fence_rel_data;

            // fence requests
            if (fence_req_valid && !fence_offered) begin
                fence_offered = 1'b1;
                fence_first_await = fence_target(fence_req_data);
            end
            if (fence_req_valid && fence_req_ready) begin
                activity = 1'b1;
                accept_fence(fence_req_data, fence_first_await);
                fence_offered = 1'b0;
                fence_req_valid <= 1'b0;
            end

            // context writes
            if (ctx_valid && ctx_ready) begin
                activity = 1'b1;
                accept_ctx(ctx_cur);
                ctx_valid <= 1'b0;
            end

            // plane beats
            for (int p = 0; p < 4; p++) begin
                if (check_tready_high && !pl_tready[p]) begin
                    tready_seen_low[p] = 1'b1;
                end
                if (window_open && pl_tvalid[p] && !pl_tready[p]) begin
                    window_stalled++;
                end
                if (window_open && !pl_tvalid[p]) begin
                    window_idle++;
                end
                if (pl_tvalid[p] && pl_tready[p]) begin
                    activity = 1'b1;
                    count_beats_in[p]++;
                    if (window_open) begin
                        beats_window++;
                    end
                    plane_beat[p]++;
                    if (plane_beat[p] >= plane_cur[p].beats) begin
                        plane_busy[p] = 1'b0;
                    end
                end
            end

            if (fence_deadline_check) begin
                check_fence_deadlines();
            end

            // next B per master
            for (int m = 0; m < 4; m++) begin
                bit busy_now;
                busy_now = wm_bvalid[m] && !wm_bready[m];
                if (!busy_now) begin
                    bit found;
                    int pick;
                    logic [31:0] id_seen;
                    found = 1'b0;
                    pick = 0;
                    id_seen = '0;
                    for (int i = 0; i < b_q[m].size(); i++) begin
                        if (!id_seen[b_q[m][i].id] && !b_q[m][i].held && b_q[m][i].ready_at <= cycle) begin
                            found = 1'b1;
                            pick = i;
                            break;
                        end
                        id_seen[b_q[m][i].id] = 1'b1;
                    end
                    if (found) begin
                        b_cur[m] = b_q[m][pick];
                        b_q[m].delete(pick);
                        wm_bvalid[m] <= 1'b1;
                        wm_bid[m] <= b_cur[m].id;
                        wm_bresp[m] <= b_cur[m].resp;
                    end else begin
                        wm_bvalid[m] <= 1'b0;
                    end
                end
                wm_awready[m] <= chance(awready_pct);
                wm_wready[m] <= chance(wready_pct);
            end

            // consumers
            cmpl_ready <= !cmpl_hold && chance(cmpl_ready_pct);
            fence_rel_ready <= chance(rel_ready_pct);

            // next fence request
            if (!fence_req_valid || fence_req_ready) begin
                if (fence_gap > 0) begin
                    fence_gap--;
                    fence_req_valid <= 1'b0;
                end else if (fence_q.size() > 0 && (fence_q[0].after_g < 0 || (gen_state[fence_q[0].after_g] != GEN_PENDING
                             && cycle >= gen_ctx_cycle[fence_q[0].after_g]))) begin
                    if (fence_q[0].gap > 0) begin
                        fence_gap = fence_q[0].gap;
                        fence_q[0].gap = 0;
                        fence_req_valid <= 1'b0;
                    end else if (chance(fence_valid_pct)) begin
                        fence_cur = fence_q.pop_front();
                        fence_req_valid <= 1'b1;
                        fence_req_data <= fence_cur.data;
                    end else begin
                        fence_req_valid <= 1'b0;
                    end
                end else begin
                    fence_req_valid <= 1'b0;
                end
            end

            // next context write
            if (!ctx_valid || ctx_ready) begin
                if (ctx_gap > 0) begin
                    ctx_gap--;
                    ctx_valid <= 1'b0;
                end else if (ctx_q.size() > 0) begin
                    if (ctx_q[0].gap > 0) begin
                        ctx_gap = ctx_q[0].gap;
                        ctx_q[0].gap = 0;
                        ctx_valid <= 1'b0;
                    end else if (chance(ctx_valid_pct)) begin
                        ctx_cur = ctx_q.pop_front();
                        ctx_valid <= 1'b1;
                        ctx_data <= ctx_cur.word;
                    end else begin
                        ctx_valid <= 1'b0;
                    end
                end else begin
                    ctx_valid <= 1'b0;
                end
            end

            // next beat per plane
            for (int p = 0; p < 4; p++) begin
                bit hold;
                hold = pl_tvalid[p] && !pl_tready[p];
                if (!hold) begin
                    if (!plane_busy[p] && plane_q[p].size() > 0 && chunk_may_start(plane_q[p][0])) begin
                        plane_cur[p] = plane_q[p].pop_front();
                        plane_busy[p] = 1'b1;
                        plane_beat[p] = 0;
                        plane_gap[p] = plane_cur[p].gap;
                    end
                    plane_credit[p] += plane_rate;
                    if (plane_credit[p] > 2.0) begin
                        plane_credit[p] = 2.0;
                    end
                    if (plane_busy[p] && plane_beat[p] == plane_cur[p].pause_at && plane_cur[p].pause > 0) begin
                        plane_cur[p].pause--;
                        pl_tvalid[p] <= 1'b0;
                    end else if (plane_busy[p] && plane_gap[p] > 0) begin
                        plane_gap[p]--;
                        pl_tvalid[p] <= 1'b0;
                    end else if (plane_busy[p] && plane_credit[p] >= 1.0 && chance(plane_valid_pct)) begin
                        plane_credit[p] -= 1.0;
                        pl_tvalid[p] <= 1'b1;
                        pl_tdata[p] <= sender_data(p);
                        pl_tlast[p] <= plane_beat[p] == plane_cur[p].beats - 1;
                        pl_tuser[p] <= plane_cur[p].tuser;
                    end else begin
                        pl_tvalid[p] <= 1'b0;
                    end
                end
            end

            if (activity) begin
                quiet_cycles <= 0;
            end else begin
                quiet_cycles <= quiet_cycles + 1;
            end
        end

        if (cycle > WATCHDOG_CYCLES) begin
            $display("BENCH FAIL: watchdog at cycle %0d in run %s", cycle, test_name);
            $finish;
        end
    end

    // Ring controller
    // Frames on ring_out are split into header and data words by the one rule of the ring: a valid
    // word right after a header is its data word.
    typedef struct {
        logic [31:0] header;
        logic [31:0] data;
        bit complete;
        longint ring_cycle;
    } frame_t;

    frame_t ring_rx [$];
    bit rx_expect_data = 1'b0;
    logic [31:0] rx_header;
    logic [7:0] ring_node_id = 8'h0;
    int ring_reset_age = 0;

    longint ring_in_cycle = 0;
    longint ring_out_cycle = 0;
    logic ring_in_valid_last = 1'b0;
    bit ring_strict = 1'b1;

    always @(posedge clk_ring) begin
        ring_cycle <= ring_cycle + 1;
        if (ring_in_valid && !ring_in_valid_last) begin
            ring_in_cycle = ring_cycle;
        end
        ring_in_valid_last <= ring_in_valid;
        if (ring_out_valid && !rx_expect_data) begin
            ring_out_cycle = ring_cycle;
        end
        if (!rst_ring_n) begin
            ring_reset_age++;
            if (ring_reset_age > 4 && ring_out_valid) begin
                fail("ring_out_valid is high during ring reset");
            end
            rx_expect_data = 1'b0;
        end else begin
            ring_reset_age = 0;
            if (ring_out_valid) begin
                if (!rx_expect_data) begin
                    rx_header = ring_out_data;
                    rx_expect_data = 1'b1;
                end else begin
                    frame_t frame;
                    frame.header = rx_header;
                    frame.data = ring_out_data;
                    frame.complete = 1'b1;
                    frame.ring_cycle = ring_cycle;
                    ring_rx.push_back(frame);
                    rx_expect_data = 1'b0;
                end
            end else if (rx_expect_data) begin
                frame_t frame;
                frame.header = rx_header;
                frame.data = '0;
                frame.complete = 1'b0;
                frame.ring_cycle = ring_cycle;
                ring_rx.push_back(frame);
                rx_expect_data = 1'b0;
            end
        end
    end

    task automatic ring_send(logic [31:0] header, logic [31:0] data);
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = header;
        @(negedge clk_ring);
        ring_in_data = data;
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    // Sends ENUMERATE with ID 1 and expects it back with ID 2 after exactly three cycles of the node
    task automatic ring_enumerate(output bit ok);
        longint sent;
        ok = 1'b0;
        ring_rx.delete();
        sent = ring_cycle;
        ring_send({4'h1, 4'h0, 8'h01, 16'h0}, 32'h0);
        for (int t = 0; t < 40; t++) begin
            @(posedge clk_ring);
            if (ring_rx.size() > 0) begin
                frame_t frame;
                frame = ring_rx.pop_front();
                if (frame.complete && frame.header == {4'h1, 4'h0, 8'h02, 16'h0}) begin
                    ok = 1'b1;
                    ring_node_id = 8'h01;
                    if (ring_out_cycle - ring_in_cycle != 3) begin
                        fail($sformatf("ENUMERATE passed the node in %0d ring cycles, expected 3",
                                       ring_out_cycle - ring_in_cycle));
                    end
                end else if (ring_strict) begin
                    fail($sformatf("ENUMERATE came back as %h %h", frame.header, frame.data));
                end
                return;
            end
        end
    endtask

    task automatic ring_setup();
        bit ok;
        ring_enumerate(ok);
        if (!ok) begin
            fail("ring node did not take its ID");
        end
    endtask

    // One register access. A request that comes back unserved is sent again, a few times.
    task automatic ring_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                               output logic [3:0] status, output bit answered, input int attempts = 4,
                               input int patience = 120);
        logic [3:0] command;
        command = write ? 4'h3 : 4'h2;
        answered = 1'b0;
        rdata = '0;
        status = 4'hF;
        for (int attempt = 0; attempt < attempts && !answered; attempt++) begin
            bit unserved;
            unserved = 1'b0;
            ring_rx.delete();
            ring_send({command, 4'h0, ring_node_id, addr}, wdata);
            for (int t = 0; t < patience && !unserved; t++) begin
                @(posedge clk_ring);
                while (ring_rx.size() > 0) begin
                    frame_t frame;
                    frame = ring_rx.pop_front();
                    if (frame.header[31:28] == (write ? 4'hB : 4'hA) && frame.header[23:16] == ring_node_id
                        && frame.header[15:0] == addr) begin
                        if (!frame.complete) begin
                            fail("ring answer without its data word");
                        end
                        rdata = frame.data;
                        status = frame.header[27:24];
                        answered = 1'b1;
                        return;
                    end else if (frame.header[31:28] == command) begin
                        unserved = 1'b1;
                    end else if (ring_strict) begin
                        fail($sformatf("unexpected ring frame %h %h", frame.header, frame.data));
                    end
                end
            end
            repeat (8) @(posedge clk_ring);
        end
    endtask

    task automatic ring_read(logic [15:0] addr, output logic [31:0] value, output logic [3:0] status);
        bit answered;
        ring_access(1'b0, addr, 32'h0, value, status, answered);
        if (!answered) begin
            fail($sformatf("ring read of 0x%h got no answer", addr));
        end
    endtask

    task automatic ring_write(logic [15:0] addr, logic [31:0] value, output logic [3:0] status);
        bit answered;
        logic [31:0] readback;
        ring_access(1'b1, addr, value, readback, status, answered);
        if (!answered) begin
            fail($sformatf("ring write of 0x%h got no answer", addr));
        end
    endtask

    task automatic expect_register(logic [15:0] addr, longint expected, string name);
        logic [31:0] value;
        logic [3:0] status;
        ring_read(addr, value, status);
        if (status != 4'h0) begin
            fail($sformatf("%s (0x%h) read with status %0d", name, addr, status));
        end else if (longint'(value) != expected) begin
            fail($sformatf("%s (0x%h) reads %0d, expected %0d", name, addr, value, expected));
        end
    endtask

    // Counters through the ring against the bench's own counts
    task automatic check_counters();
        expect_register(REG_RECORDS, count_records, "RECORDS");
        expect_register(REG_FENCE_RELEASES, count_releases, "FENCE_RELEASES");
        expect_register(REG_CTX_REJECTS, count_ctx_rejects, "CTX_REJECTS");
        for (int p = 0; p < 4; p++) begin
            expect_register(reg_beats_in(p), count_beats_in[p], $sformatf("BEATS_IN_%0d", p));
            expect_register(reg_beat_errors(p), count_beat_errors[p], $sformatf("BEAT_ERRORS_%0d", p));
            expect_register(reg_bresp_errors(p), count_bresp_errors[p], $sformatf("BRESP_ERRORS_%0d", p));
            for (int c = 1; c < 7; c++) begin
                expect_register(reg_drops(p, c), count_drops[p][c], $sformatf("DROPS_%0d_%0d", p, c));
            end
        end
    endtask

    // Waiting
    function automatic bit bench_pending();
        for (int p = 0; p < 4; p++) begin
            if (plane_busy[p] || plane_q[p].size() > 0) begin
                return 1'b1;
            end
        end
        if (ctx_q.size() > 0 || ctx_valid || fence_q.size() > 0 || (fence_req_valid && !fence_hold_expected)) begin
            return 1'b1;
        end
        for (int m = 0; m < 4; m++) begin
            if (wm_bvalid[m] || aw_q[m].size() > 0) begin
                return 1'b1;
            end
            // a response behind a held one of the same ID cannot leave yet
            begin
                logic [31:0] held_ids;
                held_ids = '0;
                for (int i = 0; i < b_q[m].size(); i++) begin
                    if (b_q[m][i].held) begin
                        held_ids[b_q[m][i].id] = 1'b1;
                    end else if (!held_ids[b_q[m][i].id]) begin
                        return 1'b1;
                    end
                end
            end
        end
        return 1'b0;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk_core);
    endtask

    // Waits stop_cycle the bench has nothing left to send and no port has moved for a while
    task automatic drain(int quiet = 100, int limit = 40000);
        longint start;
        start = cycle;
        forever begin
            @(negedge clk_core);
            if (!bench_pending() && quiet_cycles >= quiet) begin
                return;
            end
            if (cycle - start > limit) begin
                fail($sformatf("no drain within %0d cycles: %0d %0d %0d %0d chunks queued, %0d contexts, %0d fences, %0d held B",
                               limit, plane_q[0].size() + plane_busy[0], plane_q[1].size() + plane_busy[1],
                               plane_q[2].size() + plane_busy[2], plane_q[3].size() + plane_busy[3],
                               ctx_q.size() + ctx_valid, fence_q.size() + fence_req_valid, held_b_count()));
                for (int m = 0; m < 4; m++) begin
                    $display("  master %0d: %0d AW and %0d W waiting, %0d B queued, bvalid %0d", m, aw_q[m].size(),
                             w_q[m].size(), b_q[m].size(), wm_bvalid[m]);
                end
                $display("  quiet for %0d cycles", quiet_cycles);
                return;
            end
        end
    endtask

    task automatic wait_ready(int limit = 2000);
        longint start;
        start = cycle;
        while (!(pl_tready == 4'hF && ctx_ready)) begin
            @(negedge clk_core);
            if (cycle - start > limit) begin
                fail("ports not ready after reset");
                return;
            end
        end
    endtask

    // Resets
    task automatic pulse_reset(bit core, bit ring, real length_ns);
        if (core) begin
            rst_core_n = 1'b0;
        end
        if (ring) begin
            rst_ring_n = 1'b0;
        end
        #(length_ns);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
    endtask

    task automatic start_up();
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        #100;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        wait_ready();
        ring_setup();
    endtask

    // Traffic generation
    localparam int CHUNK_GOOD = 0;
    localparam int CHUNK_SHORT = 1;
    localparam int CHUNK_LONG = 2;
    localparam int CHUNK_BAD_EPOCH = 3;
    localparam int CHUNK_BAD_INDEX = 4;
    localparam int CHUNK_BAD_OFFSET = 5;
    localparam int CHUNK_BAD_LAST = 6;
    localparam int CHUNK_BAD_IMM = 7;
    localparam int CHUNK_NO_CONTEXT = 8;


    function automatic int pick_free_id(int limit);
        int tries;
        for (tries = 0; tries < 64; tries++) begin
            int id;
            id = urange(0, limit - 1);
            if (!id_busy[id]) begin
                return id;
            end
        end
        for (int id = 0; id < limit; id++) begin
            if (!id_busy[id]) begin
                return id;
            end
        end
        return -1;
    endfunction

    // Context of a new message, linked to the last message of its queue pair
    function automatic int open_message(int id, int qp, int length, longint base, bit imm_flag);
        int g;
        int pred_g;
        bit epoch;
        ctx_item_t item;
        epoch = ~id_epoch[id];
        id_epoch[id] = epoch;
        g = new_gen(8'(id), epoch, qp, base, length, imm_flag, $urandom);
        pred_g = qp_last.exists(qp) ? qp_last[qp] : -1;
        if (pred_g >= 0 && !(gen_state[pred_g] == GEN_LIVE || gen_state[pred_g] == GEN_PENDING)) begin
            pred_g = -1;
        end
        qp_last[qp] = g;
        id_busy[id] = 1'b1;
        item.word = make_ctx(8'(id), epoch, base, length, chunk_count(length), qp,
                             pred_g >= 0 ? gen_id[pred_g] : 8'h0, pred_g >= 0);
        item.g = g;
        item.accept = 1'b1;
        item.gap = 0;
        ctx_q.push_back(item);
        return g;
    endfunction

    int pause_pct = 0;

    function automatic chunk_item_t make_chunk(int g, int index, int kind);
        chunk_item_t item;
        int count;
        int beats;
        bit last;
        count = chunk_count(gen_length[g]);
        beats = chunk_beats(gen_length[g], index);
        last = index == count - 1;
        item.tuser = make_tuser(gen_id[g], gen_epoch[g], index, 4096 * index, last, last && gen_imm_flag[g],
                                gen_imm[g]);
        item.beats = beats;
        item.good = beats;
        item.poison = 1'b0;
        item.gap = 0;
        item.pause_at = 0;
        item.pause = 0;
        if (pause_pct > 0 && beats > 16 && chance(pause_pct)) begin
            item.pause_at = urange(8, beats - 8);
            item.pause = urange(100, 300);
        end
        item.g = g;
        item.tag = gen_tag[g];
        case (kind)
            CHUNK_SHORT: item.beats = urange(1, beats - 1);
            CHUNK_LONG: item.beats = beats + urange(1, 8);
            CHUNK_BAD_EPOCH: item.tuser[66] = ~gen_epoch[g];
            CHUNK_BAD_INDEX: begin
                item.tuser[13:8] = 6'(urange(count, 63));
                item.tuser[31:14] = 18'(4096 * int'(item.tuser[13:8]));
            end
            CHUNK_BAD_OFFSET: item.tuser[31:14] = 18'(4096 * index + 32 * urange(1, 127));
            CHUNK_BAD_LAST: item.tuser[32] = ~last;
            CHUNK_BAD_IMM: item.tuser[33] = 1'b1;
            CHUNK_NO_CONTEXT: item.tuser[7:0] = 8'(urange(250, 255));
            default: ;
        endcase
        if (kind >= CHUNK_BAD_EPOCH) begin
            item.poison = 1'b1;
        end
        return item;
    endfunction

    function automatic int drop_cause(int kind);
        case (kind)
            CHUNK_BAD_EPOCH: return int'(CAUSE_EPOCH);
            CHUNK_BAD_INDEX: return int'(CAUSE_CHUNK_INDEX);
            CHUNK_BAD_OFFSET: return int'(CAUSE_OFFSET);
            CHUNK_BAD_LAST: return int'(CAUSE_FINAL_FLAGS);
            CHUNK_BAD_IMM: return int'(CAUSE_FINAL_FLAGS);
            CHUNK_NO_CONTEXT: return int'(CAUSE_NO_CONTEXT);
            default: return 0;
        endcase
    endfunction

    // Queues the chunks of a message on random planes of the mask. A faulty copy is queued right
    // before a good chunk of the same message on the same plane, so the message is still
    // outstanding when the faulty copy is looked up and its outcome does not depend on timing.
    int fault_pct = 0;
    int fault_kinds [$];

    function automatic void send_message(int g, logic [3:0] plane_mask, int rotate);
        int count;
        int order [$];
        count = chunk_count(gen_length[g]);
        for (int i = 0; i < count; i++) begin
            order.push_back(i);
        end
        order.shuffle();
        foreach (order[k]) begin
            int p;
            int index;
            index = order[k];
            if (rotate >= 0) begin
                p = (k + rotate) % 4;
                while (!plane_mask[p]) begin
                    p = (p + 1) % 4;
                end
            end else begin
                do begin
                    p = urange(0, 3);
                end while (!plane_mask[p]);
            end
            if (fault_pct > 0 && fault_kinds.size() > 0 && chance(fault_pct)) begin
                int kind;
                chunk_item_t bad;
                kind = fault_kinds[urange(0, fault_kinds.size() - 1)];
                if (kind == CHUNK_BAD_IMM && index == count - 1) begin
                    kind = CHUNK_BAD_LAST;
                end
                if (kind == CHUNK_SHORT && chunk_beats(gen_length[g], index) < 2) begin
                    kind = CHUNK_LONG;
                end
                bad = make_chunk(g, index, kind);
                plane_q[p].push_back(bad);
                if (kind == CHUNK_SHORT || kind == CHUNK_LONG) begin
                    count_beat_errors[p]++;
                end else begin
                    count_drops[p][drop_cause(kind)]++;
                end
            end
            plane_q[p].push_back(make_chunk(g, index, CHUNK_GOOD));
        end
    endfunction

    function automatic int queued_beats(int p);
        int total;
        total = 0;
        for (int i = 0; i < plane_q[p].size(); i++) begin
            total += plane_q[p][i].beats;
        end
        return total;
    endfunction

    function automatic int min_queued_beats();
        int low;
        low = queued_beats(0);
        for (int p = 1; p < 4; p++) begin
            if (queued_beats(p) < low) begin
                low = queued_beats(p);
            end
        end
        return low;
    endfunction

    function automatic int live_count();
        int total;
        total = 0;
        for (int id = 0; id < 256; id++) begin
            total += id_busy[id];
        end
        return total;
    endfunction

    // Random messages stop_cycle the given cycle. Lengths are drawn between the bounds, and the sender
    // keeps about `depth` beats queued per plane.
    int id_limit = 250;
    int qp_count = 8;
    int max_live = 96;

    task automatic random_traffic(longint stop_cycle, int length_min, int length_max, int depth, int rotate_mode);
        while (cycle < stop_cycle) begin
            if (min_queued_beats() < depth && live_count() < max_live) begin
                int id;
                int g;
                int length;
                id = pick_free_id(id_limit);
                if (id >= 0) begin
                    length = urange(length_min, length_max);
                    g = open_message(id, urange(0, qp_count - 1), length, alloc_base(length, urange(0, 127)), chance(30));
                    send_message(g, 4'hF, rotate_mode == 0 ? urange(0, 3) : -1);
                end else begin
                    @(negedge clk_core);
                end
            end else begin
                @(negedge clk_core);
            end
        end
    endtask

    function automatic void reset_bench_state();
        for (int id = 0; id < 256; id++) begin
            live_gen[id] = -1;
            id_busy[id] = 1'b0;
            id_epoch[id] = 1'b1;
        end
        for (int p = 0; p < 4; p++) begin
            plane_busy[p] = 1'b0;
            plane_credit[p] = 0.0;
            pl_tdata[p] = '0;
            pl_tuser[p] = '0;
        end
        for (int m = 0; m < 4; m++) begin
            w_index[m] = 0;
            wm_bid[m] = '0;
            wm_bresp[m] = '0;
        end
        clear_counts();
    endfunction

    // End-of-run checks: everything sent has completed, every fence was released, and the counters agree
    task automatic final_checks(bit all_complete = 1'b1);
        drain();
        if (held_b_count() > 0) begin
            fail($sformatf("%0d B responses still held at the end", held_b_count()));
        end
        if (all_complete) begin
            for (int g = 0; g < gen_count; g++) begin
                if (gen_state[g] == GEN_LIVE) begin
                    fail($sformatf("ID %0d epoch %0d (length %0d) never completed, %0d of %0d beats acknowledged",
                                   gen_id[g], gen_epoch[g], gen_length[g], gen_acked[g], message_beats(g)));
                end
            end
        end
        foreach (fence_state[tag]) begin
            if (fence_state[tag] == 1 && (all_complete || fence_await[tag] < 0 || gen_state[fence_await[tag]] != GEN_LIVE)) begin
                fail($sformatf("fence tag %0d never released", tag));
            end
        end
        if (fence_req_valid) begin
            fail("a fence request is still waiting at fence_req_ready");
        end
        check_counters();
        summary();
    endtask

    function automatic void summary();
        int closed;
        longint beats;
        closed = 0;
        for (int g = 0; g < gen_count; g++) begin
            closed += int'(gen_state[g] == GEN_CLOSED);
        end
        beats = count_beats_in[0] + count_beats_in[1] + count_beats_in[2] + count_beats_in[3];
        $display("run %s: %0d of %0d messages completed, %0d beats since the last core reset, %0d fences released, cycle %0d",
                 test_name, closed, gen_count, beats, fence_state.size(), cycle);
    endfunction

    `include "wpe_tb_tests.svh"

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        reset_bench_state();
        run_test(test_name);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
        end
        $finish;
    end

endmodule
