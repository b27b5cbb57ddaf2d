// Behavioural model of fakeram7_64x256 with the pins of its LEF
module fakeram7_64x256 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [5:0]   addr_in,
    input      [255:0] wd_in,
    output reg [255:0] rd_out
);

    // No initial contents: the gate-level runs fill the array randomly, and the
    // design must clear whatever it relies on.
    reg [255:0] mem [0:63];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
