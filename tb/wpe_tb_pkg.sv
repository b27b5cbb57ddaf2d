// Data pattern, field functions and case-file codes shared by the testbench
package wpe_tb_pkg;

    // Case file operations, in bits 255:248 of every word
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_CTX = 8'h01;
    localparam logic [7:0] OP_CHUNK = 8'h02;
    localparam logic [7:0] OP_FENCE = 8'h03;
    localparam logic [7:0] OP_WAIT = 8'h04;
    localparam logic [7:0] OP_DRAIN = 8'h05;
    localparam logic [7:0] OP_BHOLD = 8'h06;
    localparam logic [7:0] OP_CHOLD = 8'h07;
    localparam logic [7:0] OP_ERRRANGE = 8'h08;
    localparam logic [7:0] OP_EXP_RECORD = 8'h10;
    localparam logic [7:0] OP_EXP_SPAN = 8'h11;
    localparam logic [7:0] OP_EXP_RELEASE = 8'h12;
    localparam logic [7:0] OP_EXP_COUNTER = 8'h13;

    // Register addresses
    localparam logic [15:0] REG_ID_VERSION = 16'h000;
    localparam logic [15:0] REG_CONFIG = 16'h004;
    localparam logic [15:0] REG_FENCE_ENTRIES = 16'h008;
    localparam logic [15:0] REG_RECORDS = 16'h00C;
    localparam logic [15:0] REG_FENCE_RELEASES = 16'h010;
    localparam logic [15:0] REG_CTX_REJECTS = 16'h014;

    function automatic logic [15:0] reg_beats_in(int plane);
        return 16'h100 + 16'(plane * 16'h40);
    endfunction

    function automatic logic [15:0] reg_beat_errors(int plane);
        return 16'h104 + 16'(plane * 16'h40);
    endfunction

    function automatic logic [15:0] reg_bresp_errors(int plane);
        return 16'h108 + 16'(plane * 16'h40);
    endfunction

    function automatic logic [15:0] reg_drops(int plane, int cause);
        return 16'h120 + 16'(plane * 16'h40) + 16'(cause * 4);
    endfunction

    // Beat data
    // Every 32-bit lane holds the message tag over the word index in the message, so a beat
    // written to the wrong place or for the wrong message never matches. Poisoned beats invert the tag.
    function automatic logic [255:0] beat_pattern(logic [11:0] tag, longint offset, bit poison);
        logic [255:0] data;
        logic [11:0] lane_tag;
        lane_tag = poison ? ~tag : tag;
        for (int k = 0; k < 8; k++) begin
            data[32*k +: 32] = {lane_tag, 20'((offset >> 2) + k)};
        end
        return data;
    endfunction

    function automatic logic [31:0] strobe_at(longint offset, longint length);
        longint remaining;
        remaining = length - offset;
        if (remaining >= 32) begin
            return 32'hFFFF_FFFF;
        end
        if (remaining <= 0) begin
            return 32'h0;
        end
        return 32'((64'd1 << remaining) - 1);
    endfunction

    function automatic int chunk_beats(int length, int index);
        int bytes;
        bytes = length - 4096 * index;
        if (bytes > 4096) begin
            bytes = 4096;
        end
        return (bytes + 31) / 32;
    endfunction

    function automatic int chunk_count(int length);
        return (length + 4095) / 4096;
    endfunction

    // Field packing
    function automatic logic [66:0] make_tuser(logic [7:0] id, bit epoch, int index, int offset, bit last,
                                               bit imm_flag, logic [31:0] imm);
        logic [66:0] tuser;
        tuser = '0;
        tuser[7:0] = id;
        tuser[13:8] = 6'(index);
        tuser[31:14] = 18'(offset);
        tuser[32] = last;
        tuser[33] = imm_flag;
        tuser[65:34] = imm;
        tuser[66] = epoch;
        return tuser;
    endfunction

    function automatic logic [127:0] make_ctx(logic [7:0] id, bit epoch, longint base, int length, int count,
                                              int qp, logic [7:0] pred_id, bit pred_valid);
        logic [127:0] word;
        word = '0;
        word[7:0] = id;
        word[8] = epoch;
        word[72:9] = base;
        word[91:73] = 19'(length);
        word[98:92] = 7'(count);
        word[118:99] = 20'(qp);
        word[126:119] = pred_id;
        word[127] = pred_valid;
        return word;
    endfunction

    function automatic logic [127:0] make_record(logic [7:0] id, bit epoch, int qp, int length, logic [31:0] imm,
                                                 bit imm_flag, bit error);
        logic [127:0] word;
        word = '0;
        word[7:0] = id;
        word[8] = epoch;
        word[28:9] = 20'(qp);
        word[47:29] = 19'(length);
        word[79:48] = imm_flag ? imm : 32'h0;
        word[80] = imm_flag;
        word[81] = error;
        return word;
    endfunction

    function automatic logic [52:0] make_fence(logic [23:0] tag, int qp, logic [7:0] id, bit epoch);
        return {epoch, id, 20'(qp), tag};
    endfunction

endpackage
