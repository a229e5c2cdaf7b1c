// Scan pattern source and checker

`timescale 1ns / 1ps

module scan_shifter #(
    parameter int CHAINS = 2
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int EXTRA_BITS = 64;
    localparam int MAX_BITS = 8192;

    int length [CHAINS];
    bit invert [CHAINS];
    bit pattern [CHAINS][MAX_BITS];
    int checked [CHAINS];
    int wrong [CHAINS];
    int longest = 0;
    int total;
    int errors = 0;
    bit short_check = 1'b0;
    bit found;

    // Fill each pattern from its own LFSR, with a 0011 group every 32 bits
    function automatic void fill(int chain, logic [15:0] seed);
        logic [15:0] lfsr = seed;
        for (int index = 0; index < MAX_BITS; index++) begin
            if (index % 32 < 4) begin
                pattern[chain][index] = (index % 32) >= 2;
            end else begin
                pattern[chain][index] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
        end
    endfunction

    initial begin
        scan_in = '0;

        // Read the traced lengths
        for (int chain = 0; chain < CHAINS; chain++) begin
            found = $value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]);
            if (!found || length[chain] < 1) begin
                $display("scan_flush_tb: FAIL no +chain%0d length", chain);
                $finish;
            end
            invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
            checked[chain] = 0;
            wrong[chain] = 0;
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        // Unload a whole chain behind a whole load, so that every position
        // of the longest chain is compared once on the way out
        total = 2 * longest + EXTRA_BITS;
        if (total > MAX_BITS) begin
            $display("scan_flush_tb: FAIL chains longer than %0d bits", (MAX_BITS - EXTRA_BITS) / 2);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            fill(chain, 16'hACE1 ^ 16'(chain * 16'h9E37));
        end
        $display("scan_flush_tb: shifting %0d bits through %0d chains", total, CHAINS);

        // Drive and sample on the falling edge, away from the shift edge
        for (int cycle = 0; cycle <= total; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
                        if (errors < 20) begin
                            $display("scan_flush_tb: chain %0d bit %0d came out as %b, expected %b", chain,
                                     cycle - length[chain], scan_out[chain],
                                     pattern[chain][cycle - length[chain]] ^ invert[chain]);
                        end
                        errors++;
                        wrong[chain]++;
                    end
                    checked[chain]++;
                end
            end
            if (cycle < total) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    scan_in[chain] = pattern[chain][cycle];
                end
            end
            if (cycle % 256 == 0) begin
                $display("scan_flush_tb: cycle %0d of %0d", cycle, total);
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_flush_tb: chain %0d of %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
                     checked[chain], wrong[chain]);
            if (checked[chain] < length[chain] + EXTRA_BITS) begin
                short_check = 1'b1;
            end
        end
        if (errors == 0 && !short_check) begin
            $display("scan_flush_tb: PASS");
        end else begin
            $display("scan_flush_tb: FAIL");
        end
        $finish;
    end

endmodule
