// Register ring node. Words pass through three registers (port, middle, output), so every
// frame we do not consume leaves exactly three clk_ring cycles after it came in. We act on a
// header when it sits in the middle stage with its data word right behind it, which lets us
// take a READ or WRITE off the ring in one step or renumber an ENUMERATE in flight. The answer
// goes out once both inner stages are empty and the output stage holds no header, so it never
// displaces or splits a passing frame, and is never read as a lone header's data word.
module wpe_ring_node
    import wpe_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       ring_in_valid,
    input  logic [31:0]                ring_in_data,
    output logic                       ring_out_valid,
    output logic [31:0]                ring_out_data,

    output logic                       access_request,
    output logic                       access_write,
    output logic [15:0]                access_addr,
    output logic [REG_WRITE_WIDTH-1:0] access_wdata,
    input  logic                       access_done,
    input  logic [1:0]                 access_status,
    input  logic [31:0]                access_rdata
);

    localparam logic [3:0] CMD_ENUMERATE = 4'h1;
    localparam logic [3:0] CMD_READ = 4'h2;
    localparam logic [3:0] CMD_WRITE = 4'h3;
    localparam logic [3:0] ANSWER_FLAG = 4'h8;

    typedef enum logic [1:0] {
        NODE_IDLE,
        NODE_BUSY,
        NODE_ANSWER,
        NODE_SEND_DATA
    } node_state_t;

    node_state_t state;

    logic        port_valid;
    logic        port_header;
    logic [31:0] port_data;
    logic        middle_valid;
    logic        middle_header;
    logic [31:0] middle_data;

    logic        id_valid;
    logic [7:0]  node_id;

    logic [3:0]  request_command;
    logic [1:0]  answer_status;
    logic [31:0] answer_data;

    logic [3:0]  middle_command;
    logic [7:0]  middle_id;
    logic        frame_complete;
    logic        enumerate_here;
    logic        request_here;
    logic        consume;
    logic        insert_answer;
    logic        out_header;
    logic [31:0] answer_header;
    logic [31:0] enumerated_header;

    // Header decode in the middle stage
    assign middle_command = middle_data[31:28];
    assign middle_id = middle_data[23:16];
    assign frame_complete = middle_valid & middle_header & port_valid & ~port_header;

    assign enumerate_here = frame_complete & (middle_command == CMD_ENUMERATE) & ~id_valid;
    assign request_here = (middle_command == CMD_READ) | (middle_command == CMD_WRITE);
    assign consume = frame_complete & request_here & id_valid & (middle_id == node_id) & (state == NODE_IDLE);
    assign insert_answer = (state == NODE_ANSWER) & ~port_valid & ~middle_valid & ~out_header;

    assign enumerated_header = {middle_data[31:24], middle_id + 8'd1, middle_data[15:0]};
    assign answer_header = {request_command | ANSWER_FLAG, 2'b00, answer_status, node_id, access_addr};

    // Port and middle stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_header <= 1'b0;
            port_data <= '0;
            middle_valid <= 1'b0;
            middle_header <= 1'b0;
            middle_data <= '0;
        end else begin
            port_valid <= ring_in_valid;
            port_header <= ring_in_valid & ~(port_valid & port_header);
            port_data <= ring_in_data;
            middle_valid <= port_valid & ~consume;
            middle_header <= port_header;
            middle_data <= port_data;
        end
    end

    // Output stage. out_header is set while ring_out holds a header: a passing one, our answer
    // header or a renumbered ENUMERATE header.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
            out_header <= 1'b0;
        end else if (insert_answer) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= answer_header;
            out_header <= 1'b1;
        end else if (state == NODE_SEND_DATA) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= answer_data;
            out_header <= 1'b0;
        end else if (enumerate_here) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= enumerated_header;
            out_header <= 1'b1;
        end else begin
            ring_out_valid <= middle_valid & ~consume;
            ring_out_data <= middle_data;
            out_header <= middle_valid & middle_header & ~consume;
        end
    end

    // Node ID
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            id_valid <= 1'b0;
            node_id <= '0;
        end else if (enumerate_here) begin
            id_valid <= 1'b1;
            node_id <= middle_id;
        end
    end

    // Request capture
    always_ff @(posedge clk) begin
        if (consume) begin
            request_command <= middle_command;
            access_write <= middle_command == CMD_WRITE;
            access_addr <= middle_data[15:0];
            access_wdata <= port_data[REG_WRITE_WIDTH-1:0];
        end
    end

    // Answer capture
    always_ff @(posedge clk) begin
        if (state == NODE_BUSY && access_done) begin
            answer_status <= access_status;
            answer_data <= access_rdata;
        end
    end

    // Access sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= NODE_IDLE;
        end else begin
            case (state)
                NODE_IDLE: begin
                    if (consume) begin
                        state <= NODE_BUSY;
                    end
                end
                NODE_BUSY: begin
                    if (access_done) begin
                        state <= NODE_ANSWER;
                    end
                end
                NODE_ANSWER: begin
                    if (insert_answer) begin
                        state <= NODE_SEND_DATA;
                    end
                end
                default: begin
                    state <= NODE_IDLE;
                end
            endcase
        end
    end

    assign access_request = state == NODE_BUSY;

endmodule
