// Scan flush testbench of the tile netlist

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int PERIOD_NS = 40;
    localparam int EXTRA_BITS = 64;
    localparam int MAX_BITS = 4096;

    logic pix_clk = 1'b0;
    logic [1:0] scan_in = 2'b00;
    wire [1:0] scan_out;
    wire [31:0] read_data;
    wire read_data_valid;
    wire status_busy;
    wire status_ready;
    wire status_swap;

    int length [2];
    bit invert [2];
    bit pattern [2][MAX_BITS];
    int total;
    int errors = 0;
    int checked [2] = '{0, 0};

    // Functional inputs are held idle and the reset released
    hist_tile dut (
        .cfg_copy(1'b0),
        .cfg_valid(1'b0),
        .pix_clk(pix_clk),
        .pix_rst_n(1'b1),
        .read_data_valid(read_data_valid),
        .read_valid(1'b0),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .status_busy(status_busy),
        .status_ready(status_ready),
        .status_swap(status_swap),
        .stream_close(1'b0),
        .stream_valid(1'b0),
        .cfg_addr(4'd0),
        .cfg_data(32'd0),
        .read_addr(8'd0),
        .read_data(read_data),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .stream_data0(30'd0),
        .stream_data1(30'd0),
        .stream_xpair(11'd0),
        .stream_y(12'd0)
    );

    always #(PERIOD_NS / 2) pix_clk = ~pix_clk;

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
        for (int chain = 0; chain < 2; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
                $display("scan_flush_tb: FAIL no +chain%0d length", chain);
                $finish;
            end
            invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
        end
        total = (length[0] > length[1] ? length[0] : length[1]) + EXTRA_BITS;
        if (total > MAX_BITS) begin
            $display("scan_flush_tb: FAIL chains longer than %0d bits", MAX_BITS - EXTRA_BITS);
            $finish;
        end
        fill(0, 16'hACE1);
        fill(1, 16'h5A3C);
        $display("scan_flush_tb: shifting %0d bits at %0d ns", total, PERIOD_NS);

        // Drive and sample on the falling edge, away from the shift edge
        for (int cycle = 0; cycle <= total; cycle++) begin
            @(negedge pix_clk);
            for (int chain = 0; chain < 2; chain++) begin
                if (cycle >= length[chain]) begin
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
                        if (errors < 10) begin
                            $display("scan_flush_tb: chain %0d bit %0d came out as %b, expected %b", chain,
                                     cycle - length[chain], scan_out[chain],
                                     pattern[chain][cycle - length[chain]] ^ invert[chain]);
                        end
                        errors++;
                    end
                    checked[chain]++;
                end
            end
            if (cycle < total) begin
                scan_in = {pattern[1][cycle], pattern[0][cycle]};
            end
            if (cycle % 256 == 0) begin
                $display("scan_flush_tb: cycle %0d of %0d", cycle, total);
            end
        end

        $display("scan_flush_tb: checked %0d bits of chain 0 and %0d of chain 1, %0d wrong", checked[0],
                 checked[1], errors);
        if (errors == 0 && checked[0] >= EXTRA_BITS && checked[1] >= EXTRA_BITS) begin
            $display("scan_flush_tb: PASS");
        end else begin
            $display("scan_flush_tb: FAIL");
        end
        $finish;
    end

endmodule
