// Scan shift through every chain of a wpe gate netlist
`timescale 1ns / 1ps

module scan_tb;

    localparam int CHAINS = 8;
    localparam int RING_CHAIN = 7;

    // Both clocks run in step at the 10 ns shift period. scan_en and test_mode are held high,
    // as in the shift mode's constraints. scan_en alone makes every flop take SI and opens every
    // clock gate. test_mode hands each domain its reset pin in place of the synchronizer output,
    // so the resets stay at the pins (held inactive) instead of following the bits that shift
    // through the synchronizer flops.
    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    `include "chains.svh"

    int unsigned margin = 200;
    int unsigned seed = 1;
    int unsigned cycles;
    int unsigned state [CHAINS];
    int unsigned replay [CHAINS];
    int unsigned compared [CHAINS];
    int unsigned wrong [CHAINS];
    int unsigned unknown [CHAINS];
    int unsigned reported;
    bit expected;
    int unsigned length;
    int unsigned total_wrong;

    // xorshift32 per chain, seeded apart
    function automatic int unsigned next_state(int unsigned value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    initial begin
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 200;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        cycles = LONGEST_CHAIN + margin;
        for (int k = 0; k < CHAINS; k++) begin
            state[k] = next_state(seed * 32'h9e3779b9 + k * 32'h85ebca6b + 1);
            replay[k] = state[k];
            compared[k] = 0;
            wrong[k] = 0;
            unknown[k] = 0;
        end
        reported = 0;
        $display("scan shift: %0d cycles at 10 ns, longest chain %0d flops, seed %0d", cycles, LONGEST_CHAIN, seed);

        for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
            for (int k = 0; k < CHAINS; k++) begin
                state[k] = next_state(state[k]);
                scan_in[k] = state[k][0];
            end
            #5 clock = 1'b1;
            #5 clock = 1'b0;

            // After the rising edge of this cycle, scan_out shows the bit that entered
            // chain length - 1 cycles earlier. A second copy of each generator, started
            // that much later, replays the bits.
            for (int k = 0; k < CHAINS; k++) begin
                length = chain_length(k);
                if (length == 0 || cycle + 1 < length) begin
                    continue;
                end
                replay[k] = next_state(replay[k]);
                expected = replay[k][0] ^ CHAIN_INVERTS[k];
                compared[k]++;
                // A two-state simulator starts every flop and memory word at a random value
                // here, so an open or floating scan path shows up as wrong bits.
                if ($isunknown(scan_out[k])) begin
                    unknown[k]++;
                end else if (scan_out[k] !== expected) begin
                    wrong[k]++;
                end else begin
                    continue;
                end
                if (reported < 20) begin
                    reported++;
                    $display("wrong bit: chain %0d cycle %0d scan_out %b, expected %b (bit %0d of scan_in)",
                             k, cycle, scan_out[k], expected, cycle + 1 - length);
                end
            end
        end

        total_wrong = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("chain %0d: %5d flops on %s, %s, %0d bits compared, %0d wrong, %0d unknown",
                     k, chain_length(k), k == RING_CHAIN ? "clk_ring" : "clk_core",
                     CHAIN_INVERTS[k] ? "inverting" : "non-inverting", compared[k], wrong[k], unknown[k]);
            total_wrong += wrong[k] + unknown[k];
            if (compared[k] < margin) begin
                total_wrong++;
                $display("chain %0d: only %0d bits compared", k, compared[k]);
            end
        end
        if (total_wrong != 0) begin
            $display("SCAN SHIFT FAIL: %0d wrong or unknown bits", total_wrong);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
