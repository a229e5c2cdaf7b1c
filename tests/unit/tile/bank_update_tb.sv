// Bank update unit testbench

module bank_update_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        update_valid = 1'b0;
    logic [7:0]  update_bin = 8'd0;
    logic        read_valid = 1'b0;
    logic [7:0]  read_addr = 8'd0;
    logic        clear_valid = 1'b0;
    logic [7:0]  clear_addr = 8'd0;
    logic [31:0] read_data;
    logic        active;

    longint unsigned expected [256];
    int              errors = 0;
    int              updates = 0;
    int unsigned     seed = 1;

    bank_update dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .update_valid(update_valid),
        .update_bin  (update_bin),
        .read_valid  (read_valid),
        .read_addr   (read_addr),
        .clear_valid (clear_valid),
        .clear_addr  (clear_addr),
        .read_data   (read_data),
        .active      (active)
    );

    always #5 clk = !clk;

    // Drive one update per cycle, or a bubble
    task automatic send(input logic valid, input logic [7:0] bin);
        update_valid = valid;
        update_bin = bin;
        if (valid) begin
            if (expected[bin] != 64'hFFFF_FFFF) begin
                expected[bin] = expected[bin] + 1;
            end
            updates++;
        end
        @(negedge clk);
        update_valid = 1'b0;
    endtask

    // Let the last update reach port B
    task automatic drain();
        repeat (6) @(negedge clk);
    endtask

    // Clear every word through port B
    task automatic clear_all();
        for (int addr = 0; addr < 256; addr++) begin
            clear_valid = 1'b1;
            clear_addr = 8'(addr);
            expected[addr] = 0;
            @(negedge clk);
        end
        clear_valid = 1'b0;
        drain();
    endtask

    // Read every word through port A and compare
    task automatic check_all(input string phase);
        int phase_errors = 0;
        for (int addr = 0; addr < 256; addr++) begin
            read_valid = 1'b1;
            read_addr = 8'(addr);
            @(negedge clk);
            read_valid = 1'b0;
            @(negedge clk);
            @(negedge clk);
            if (64'(read_data) != expected[addr]) begin
                if (phase_errors < 8) begin
                    $display("  mismatch in %s: bin %0d reads %0d, expected %0d", phase, addr, read_data, expected[addr]);
                end
                phase_errors++;
            end
        end
        errors += phase_errors;
        $display("%-28s %6d updates so far, %0d mismatches", phase, updates, phase_errors);
    endtask

    // Load a word directly, to start a counter near saturation
    task automatic preload(input logic [7:0] addr, input logic [31:0] value);
        dut.memory.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = value;
        expected[addr] = 64'(value);
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("bank_update test, seed %0d", seed);
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        clear_all();
        check_all("clear");

        // Same-bin runs of every length up to 40
        for (int length = 1; length <= 40; length++) begin
            logic [7:0] bin = 8'($urandom);
            for (int count = 0; count < length; count++) begin
                send(1'b1, bin);
            end
            if (length % 3 == 0) begin
                send(1'b0, 8'd0);
            end
        end
        drain();
        check_all("same-bin runs");

        // Strides 1 to 4 with and without bubbles
        for (int stride = 1; stride <= 4; stride++) begin
            for (int gap = 0; gap <= 3; gap++) begin
                logic [7:0] pattern [4];
                for (int index = 0; index < 4; index++) begin
                    pattern[index] = 8'($urandom);
                end
                for (int count = 0; count < 200; count++) begin
                    send(1'b1, pattern[count % stride]);
                    for (int bubble = 0; bubble < gap; bubble++) begin
                        if (count % (gap + 1) == 0) begin
                            send(1'b0, 8'd0);
                        end
                    end
                end
            end
        end
        drain();
        check_all("strides 1 to 4");

        // Random bins from small and full ranges, random bubbles
        for (int count = 0; count < 20000; count++) begin
            logic [7:0] bin;
            if (count < 10000) begin
                bin = 8'($urandom_range(0, 3));
            end else begin
                bin = 8'($urandom);
            end
            send($urandom_range(0, 3) != 0, bin);
        end
        drain();
        check_all("random bins");

        // Saturation at all ones
        preload(8'd7, 32'hFFFF_FFF0);
        preload(8'd9, 32'h7FFF_FFFE);
        for (int count = 0; count < 40; count++) begin
            send(1'b1, (count % 3 == 1) ? 8'd9 : 8'd7);
        end
        drain();
        check_all("saturation");

        // Clear after counting
        clear_all();
        check_all("second clear");

        if (errors == 0) begin
            $display("PASS: bank_update, %0d updates checked", updates);
        end else begin
            $display("FAIL: bank_update, %0d mismatches", errors);
        end
        $finish;
    end

endmodule
