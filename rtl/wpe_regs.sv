// Configuration and status registers of the core domain. An access from the ring handshake
// writes in its first cycle and reads in its second, so a write answers with the value read
// back after it. Status counters saturate and clear only with the core reset.
module wpe_regs
    import wpe_pkg::*;
(
    input  logic                                clk,
    input  logic                                rst_n,

    input  logic                                access_valid,
    input  logic                                access_write,
    input  logic [15:0]                         access_addr,
    input  logic [REG_WRITE_WIDTH-1:0]          access_wdata,
    output logic                                access_done,
    output logic [1:0]                          access_status,
    output logic [31:0]                         access_rdata,

    output logic [PLANES-1:0]                   cfg_plane_enable,

    input  logic [PLANES-1:0]                   ev_beats_in,
    input  logic [PLANES-1:0]                   ev_beat_error,
    input  logic [PLANES-1:0]                   ev_bresp_error,
    input  logic [PLANES-1:0][DROP_CAUSES-1:1]  ev_drop,
    input  logic                                ev_ctx_reject,
    input  logic                                ev_record,
    input  logic                                ev_fence_release
);

    localparam logic [31:0] ID_VERSION = 32'h5750_0100;

    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
    localparam logic [1:0] STATUS_READ_ONLY = 2'd2;

    localparam logic [5:0] INDEX_ID_VERSION = 6'd0;
    localparam logic [5:0] INDEX_CONFIG = 6'd1;
    localparam logic [5:0] INDEX_FENCE_ENTRIES = 6'd2;
    localparam logic [5:0] INDEX_RECORDS = 6'd3;
    localparam logic [5:0] INDEX_FENCE_RELEASES = 6'd4;
    localparam logic [5:0] INDEX_CTX_REJECTS = 6'd5;

    localparam logic [3:0] OFFSET_BEATS_IN = 4'd0;
    localparam logic [3:0] OFFSET_BEAT_ERRORS = 4'd1;
    localparam logic [3:0] OFFSET_BRESP_ERRORS = 4'd2;

    logic [PLANES-1:0]                  beats_in_q;
    logic [PLANES-1:0]                  beat_error_q;
    logic [PLANES-1:0]                  bresp_error_q;
    logic [PLANES-1:0][DROP_CAUSES-1:1] drop_q;
    logic                               ctx_reject_q;
    logic                               record_q;
    logic                               fence_release_q;

    logic [31:0]                        records;
    logic [31:0]                        fence_releases;
    logic [15:0]                        ctx_rejects;
    logic [PLANES-1:0][31:0]            beats_in;
    logic [PLANES-1:0][15:0]            beat_errors;
    logic [PLANES-1:0][15:0]            bresp_errors;
    logic [PLANES-1:0][DROP_CAUSES-1:1][15:0] drops;

    logic                               read_pending;
    logic                               aligned;
    logic                               global_area;
    logic                               plane_area;
    logic [5:0]                         global_index;
    logic [1:0]                         plane_index;
    logic [3:0]                         plane_offset;
    logic                               config_selected;
    logic                               global_mapped;
    logic                               plane_mapped;
    logic [31:0]                        global_value;
    logic [PLANES-1:0][31:0]            plane_values;
    logic [PLANES-1:0]                  plane_offset_mapped;
    logic                               mapped;
    logic [31:0]                        read_value;

    // Event inputs, registered once because they come from across the block
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats_in_q <= '0;
            beat_error_q <= '0;
            bresp_error_q <= '0;
            drop_q <= '0;
            ctx_reject_q <= 1'b0;
            record_q <= 1'b0;
            fence_release_q <= 1'b0;
        end else begin
            beats_in_q <= ev_beats_in;
            beat_error_q <= ev_beat_error;
            bresp_error_q <= ev_bresp_error;
            drop_q <= ev_drop;
            ctx_reject_q <= ev_ctx_reject;
            record_q <= ev_record;
            fence_release_q <= ev_fence_release;
        end
    end

    // Block-wide counters
    wpe_regs_counter #(.WIDTH(32)) records_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (record_q),
        .count       (records)
    );

    wpe_regs_counter #(.WIDTH(32)) fence_releases_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (fence_release_q),
        .count       (fence_releases)
    );

    wpe_regs_counter #(.WIDTH(16)) ctx_rejects_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (ctx_reject_q),
        .count       (ctx_rejects)
    );

    // Per-plane counters
    for (genvar p = 0; p < PLANES; p++) begin : plane_counters
        wpe_regs_counter #(.WIDTH(32)) beats_in_counter (
            .clk         (clk),
            .rst_n       (rst_n),
            .event_pulse (beats_in_q[p]),
            .count       (beats_in[p])
        );

        wpe_regs_counter #(.WIDTH(16)) beat_errors_counter (
            .clk         (clk),
            .rst_n       (rst_n),
            .event_pulse (beat_error_q[p]),
            .count       (beat_errors[p])
        );

        wpe_regs_counter #(.WIDTH(16)) bresp_errors_counter (
            .clk         (clk),
            .rst_n       (rst_n),
            .event_pulse (bresp_error_q[p]),
            .count       (bresp_errors[p])
        );

        for (genvar c = 1; c < DROP_CAUSES; c++) begin : drop_counters
            wpe_regs_counter #(.WIDTH(16)) drops_counter (
                .clk         (clk),
                .rst_n       (rst_n),
                .event_pulse (drop_q[p][c]),
                .count       (drops[p][c])
            );
        end
    end

    // Address decode
    assign aligned = (access_addr[1:0] == 2'b00) & (access_addr[15:10] == 6'd0);
    assign global_area = aligned & (access_addr[9:8] == 2'd0);
    assign plane_area = aligned & (access_addr[9:8] == 2'd1);
    assign global_index = access_addr[7:2];
    assign plane_index = access_addr[7:6];
    assign plane_offset = access_addr[5:2];
    assign config_selected = global_area & (global_index == INDEX_CONFIG);

    // Configuration
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_plane_enable <= '1;
        end else if (access_valid && access_write && config_selected) begin
            cfg_plane_enable <= access_wdata;
        end
    end

    // Read select
    always_comb begin
        global_mapped = 1'b1;
        global_value = '0;
        case (global_index)
            INDEX_ID_VERSION: global_value = ID_VERSION;
            INDEX_CONFIG: global_value[PLANES-1:0] = cfg_plane_enable;
            INDEX_FENCE_ENTRIES: global_value = 32'(FENCE_ENTRIES);
            INDEX_RECORDS: global_value = records;
            INDEX_FENCE_RELEASES: global_value = fence_releases;
            INDEX_CTX_REJECTS: global_value[15:0] = ctx_rejects;
            default: global_mapped = 1'b0;
        endcase
    end

    for (genvar p = 0; p < PLANES; p++) begin : plane_select
        always_comb begin
            plane_offset_mapped[p] = 1'b1;
            plane_values[p] = '0;
            case (plane_offset)
                OFFSET_BEATS_IN: plane_values[p] = beats_in[p];
                OFFSET_BEAT_ERRORS: plane_values[p][15:0] = beat_errors[p];
                OFFSET_BRESP_ERRORS: plane_values[p][15:0] = bresp_errors[p];
                4'd9: plane_values[p][15:0] = drops[p][1];
                4'd10: plane_values[p][15:0] = drops[p][2];
                4'd11: plane_values[p][15:0] = drops[p][3];
                4'd12: plane_values[p][15:0] = drops[p][4];
                4'd13: plane_values[p][15:0] = drops[p][5];
                4'd14: plane_values[p][15:0] = drops[p][6];
                default: plane_offset_mapped[p] = 1'b0;
            endcase
        end
    end

    assign plane_mapped = plane_area & plane_offset_mapped[plane_index];
    assign mapped = (global_area & global_mapped) | plane_mapped;
    assign read_value = global_area ? global_value : plane_values[plane_index];

    // Answer, one cycle after the write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            access_done <= 1'b0;
        end else begin
            read_pending <= access_valid;
            access_done <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            if (!mapped) begin
                access_status <= STATUS_UNMAPPED;
                access_rdata <= '0;
            end else if (access_write && !config_selected) begin
                access_status <= STATUS_READ_ONLY;
                access_rdata <= read_value;
            end else begin
                access_status <= STATUS_OK;
                access_rdata <= read_value;
            end
        end
    end

endmodule
