// Active-low reset synchronized into one clock domain
module wpe_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic rst_sync_n;

    // Both edges of the reset are synchronized, because no kit scan flop has an
    // asynchronous clear. Test mode hands the pin straight to the domain for scan.
    wpe_sync reset_sync (
        .clk      (clk),
        .data_in  (rst_in_n),
        .data_out (rst_sync_n)
    );

    assign rst_out_n = test_mode ? rst_in_n : rst_sync_n;

endmodule
