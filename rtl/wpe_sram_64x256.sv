// 64-word by 256-bit single-port SRAM (fakeram7_64x256)
module wpe_sram_64x256 (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    fakeram7_64x256 memory (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
