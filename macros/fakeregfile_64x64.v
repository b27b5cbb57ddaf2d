// Behavioural model of fakeregfile_64x64 with the pins of its LEF
module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    // No initial contents: the gate-level runs fill the array randomly, and the
    // design must clear whatever it relies on.
    reg [63:0] mem [0:63];

    // Read before write, so a read of the word being written returns the old word.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
