// Simulation model of the kit clock gate for the Verilator bench build
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input ENA,
    input SE,
    input CLK
);
    reg enable;

    // latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
