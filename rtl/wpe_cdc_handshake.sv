// Four-phase request and acknowledge between the ring node (clk_ring) and the register block
// (clk_core). The request fields stay still in the ring node while req is high, and the answer
// stays still in the core hold registers while ack is high, so each side samples the other's
// data only behind its own synchronizer. Each side also watches the other domain's reset: the
// ring gives up with status 3 when the core is in reset, and the core side drops ack and goes
// idle during a ring reset, so neither side ever waits on a domain held in reset.
module wpe_cdc_handshake
    import wpe_pkg::*;
(
    input  logic                       ring_clk,
    input  logic                       ring_rst_n,
    input  logic                       core_rst_in_ring_n,
    input  logic                       ring_request,
    input  logic                       ring_write,
    input  logic [15:0]                ring_addr,
    input  logic [REG_WRITE_WIDTH-1:0] ring_wdata,
    output logic                       ring_done,
    output logic [1:0]                 ring_status,
    output logic [31:0]                ring_rdata,

    input  logic                       core_clk,
    input  logic                       core_rst_n,
    input  logic                       ring_rst_in_core_n,
    output logic                       core_access_valid,
    output logic                       core_access_write,
    output logic [15:0]                core_access_addr,
    output logic [REG_WRITE_WIDTH-1:0] core_access_wdata,
    input  logic                       core_access_done,
    input  logic [1:0]                 core_access_status,
    input  logic [31:0]                core_access_rdata
);

    localparam logic [1:0] STATUS_CORE_RESET = 2'd3;

    typedef enum logic [1:0] {
        RING_RELEASE,
        RING_IDLE,
        RING_WAIT
    } ring_state_t;

    typedef enum logic [1:0] {
        CORE_READY,
        CORE_ACCESS,
        CORE_WAIT_DONE,
        CORE_ACK
    } core_state_t;

    ring_state_t ring_state;
    core_state_t core_state;

    logic        req;
    logic        ack;
    logic        req_synced;
    logic        ack_synced;
    logic        core_side_reset_n;

    logic [1:0]  hold_status;
    logic [31:0] hold_rdata;

    // Crossing synchronizers
    wpe_sync req_sync (
        .clk      (core_clk),
        .data_in  (req),
        .data_out (req_synced)
    );

    wpe_sync ack_sync (
        .clk      (ring_clk),
        .data_in  (ack),
        .data_out (ack_synced)
    );

    // Ring side
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_state <= RING_RELEASE;
            req <= 1'b0;
            ring_done <= 1'b0;
        end else begin
            ring_done <= 1'b0;
            case (ring_state)
                RING_RELEASE: begin
                    if (!ack_synced) begin
                        ring_state <= RING_IDLE;
                    end
                end
                RING_IDLE: begin
                    if (ring_request && !core_rst_in_ring_n) begin
                        ring_done <= 1'b1;
                        ring_state <= RING_RELEASE;
                    end else if (ring_request) begin
                        req <= 1'b1;
                        ring_state <= RING_WAIT;
                    end
                end
                RING_WAIT: begin
                    if (ack_synced || !core_rst_in_ring_n) begin
                        req <= 1'b0;
                        ring_done <= 1'b1;
                        ring_state <= RING_RELEASE;
                    end
                end
                default: begin
                    ring_state <= RING_RELEASE;
                end
            endcase
        end
    end

    // An acknowledge that got through wins over a core reset seen in the same cycle,
    // because the access behind it has been done.
    always_ff @(posedge ring_clk) begin
        if (ring_state == RING_WAIT && ack_synced) begin
            ring_status <= hold_status;
            ring_rdata <= hold_rdata;
        end else if (ring_state != RING_RELEASE && !core_rst_in_ring_n) begin
            ring_status <= STATUS_CORE_RESET;
            ring_rdata <= '0;
        end
    end

    // Core side
    assign core_side_reset_n = core_rst_n & ring_rst_in_core_n;

    // The core side leaves reset ready for a request. With resets of the minimum length the ring
    // has dropped any request it gave up on long before, so a request seen now is a new one.
    always_ff @(posedge core_clk) begin
        if (!core_side_reset_n) begin
            core_state <= CORE_READY;
            ack <= 1'b0;
            core_access_valid <= 1'b0;
        end else begin
            core_access_valid <= 1'b0;
            case (core_state)
                CORE_READY: begin
                    if (req_synced) begin
                        core_access_valid <= 1'b1;
                        core_state <= CORE_ACCESS;
                    end
                end
                CORE_ACCESS: begin
                    core_state <= CORE_WAIT_DONE;
                end
                CORE_WAIT_DONE: begin
                    if (core_access_done) begin
                        ack <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                CORE_ACK: begin
                    if (!req_synced) begin
                        ack <= 1'b0;
                        core_state <= CORE_READY;
                    end
                end
            endcase
        end
    end

    // Request fields, taken once req is seen
    always_ff @(posedge core_clk) begin
        if (core_state == CORE_READY && req_synced) begin
            core_access_write <= ring_write;
            core_access_addr <= ring_addr;
            core_access_wdata <= ring_wdata;
        end
    end

    // Answer held for the ring side
    always_ff @(posedge core_clk) begin
        if (core_state == CORE_WAIT_DONE && core_access_done) begin
            hold_status <= core_access_status;
            hold_rdata <= core_access_rdata;
        end
    end

endmodule
