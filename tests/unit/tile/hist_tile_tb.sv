// Tile testbench against reference counts

module hist_tile_tb #(
    parameter int WINDOWS = 4
);

    logic        pix_clk = 1'b0;
    logic        pix_rst_n = 1'b1;
    logic        stream_valid = 1'b0;
    logic        stream_close = 1'b0;
    logic [10:0] stream_xpair = 11'd0;
    logic [11:0] stream_y = 12'd0;
    logic [29:0] stream_data0 = 30'd0;
    logic [29:0] stream_data1 = 30'd0;
    logic        cfg_valid = 1'b0;
    logic [3:0]  cfg_addr = 4'd0;
    logic [31:0] cfg_data = 32'd0;
    logic        cfg_copy = 1'b0;
    logic        read_valid = 1'b0;
    logic [7:0]  read_addr = 8'd0;
    logic        read_data_valid;
    logic [31:0] read_data;
    logic        status_busy;
    logic        status_ready;
    logic        status_swap;
    logic [1:0]  scan_out;

    hist_tile #(
        .WINDOWS(WINDOWS)
    ) dut (
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n),
        .stream_valid   (stream_valid),
        .stream_close   (stream_close),
        .stream_xpair   (stream_xpair),
        .stream_y       (stream_y),
        .stream_data0   (stream_data0),
        .stream_data1   (stream_data1),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .cfg_copy       (cfg_copy),
        .read_valid     (read_valid),
        .read_addr      (read_addr),
        .read_data_valid(read_data_valid),
        .read_data      (read_data),
        .status_busy    (status_busy),
        .status_ready   (status_ready),
        .status_swap    (status_swap),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (2'b00),
        .scan_out       (scan_out)
    );

    always #5 pix_clk = !pix_clk;

    int          file;
    int          cycles;
    int          expected_swaps;
    int          swaps = 0;
    int          errors = 0;
    int          reads_checked = 0;
    int          ready_cycle = -1;
    logic [31:0] expected_data [];
    bit          read_due [];
    bit          busy_due [];
    string       stimulus;

    // Apply one line per cycle and check the outputs that the line before saw
    initial begin
        int fields;
        logic [31:0] line [13];
        if (!$value$plusargs("stimulus=%s", stimulus)) begin
            $display("FAIL: no +stimulus file");
            $finish;
        end
        file = $fopen(stimulus, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %s", stimulus);
            $finish;
        end
        fields = $fscanf(file, "%d %d\n", cycles, expected_swaps);
        expected_data = new[cycles + 8];
        read_due = new[cycles + 8];
        busy_due = new[cycles + 8];
        $display("hist_tile test, WINDOWS=%0d, %0d cycles, %0d frames", WINDOWS, cycles, expected_swaps);

        #1 pix_rst_n = 1'b0;
        repeat (4) @(negedge pix_clk);
        pix_rst_n = 1'b1;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge pix_clk);
            check_outputs(cycle);
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             line[0], line[1], line[2], line[3], line[4], line[5], line[6],
                             line[7], line[8], line[9], line[10], line[11], line[12]);
            if (fields != 13) begin
                $display("FAIL: unreadable stimulus line %0d", cycle);
                $finish;
            end
            stream_valid = line[0][0];
            stream_close = line[1][0];
            stream_xpair = line[2][10:0];
            stream_y = line[3][11:0];
            stream_data0 = line[4][29:0];
            stream_data1 = line[5][29:0];
            cfg_valid = line[6][0];
            cfg_addr = line[7][3:0];
            cfg_data = line[8];
            cfg_copy = line[9][0];
            read_valid = line[10][0];
            read_addr = line[11][7:0];
            if (read_valid) begin
                read_due[cycle + 6] = 1'b1;
                expected_data[cycle + 6] = line[12];
            end
            if (stream_valid || stream_close || cfg_valid || cfg_copy || read_valid) begin
                busy_due[cycle + 2] = 1'b1;
            end
            if (cycle % 2000 == 0) begin
                $display("cycle %6d: %0d swaps, %0d reads checked, %0d errors", cycle, swaps, reads_checked, errors);
            end
        end

        @(negedge pix_clk);
        if (status_busy !== 1'b0) begin
            $display("  status_busy still high when idle");
            errors++;
        end
        if (swaps != expected_swaps) begin
            $display("  %0d swap pulses, expected %0d", swaps, expected_swaps);
            errors++;
        end
        if (ready_cycle < 250 || ready_cycle > 270) begin
            $display("  status_ready rose at cycle %0d", ready_cycle);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS: hist_tile WINDOWS=%0d, %0d reads, %0d swaps", WINDOWS, reads_checked, swaps);
        end else begin
            $display("FAIL: hist_tile WINDOWS=%0d, %0d errors", WINDOWS, errors);
        end
        $finish;
    end

    task automatic check_outputs(input int cycle);
        if (status_swap) begin
            swaps++;
        end
        if (status_ready && ready_cycle < 0) begin
            ready_cycle = cycle;
        end
        if (ready_cycle >= 0 && !status_ready) begin
            $display("  status_ready fell at cycle %0d", cycle);
            errors++;
        end
        if (busy_due[cycle] && !status_busy) begin
            $display("  status_busy low at cycle %0d after activity", cycle);
            errors++;
        end
        if (read_data_valid !== read_due[cycle]) begin
            $display("  read_data_valid %0d at cycle %0d", read_data_valid, cycle);
            errors++;
        end else if (read_data_valid) begin
            reads_checked++;
            if (read_data !== expected_data[cycle]) begin
                if (errors < 20) begin
                    $display("  read at cycle %0d returned %0d, expected %0d", cycle, read_data, expected_data[cycle]);
                end
                errors++;
            end
        end
    endtask

endmodule
