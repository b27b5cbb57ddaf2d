// Behavioural model of fakeram_256x128 with the pins of its LEF
module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

    // No initial contents: the gate-level runs fill the array randomly, and the
    // design must clear whatever it relies on.
    reg [127:0] mem [0:255];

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
