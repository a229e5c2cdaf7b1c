// Probe bench of one tile

`timescale 1ps / 1ps

module tile_probe_tb;

    localparam longint PERIOD = 7272;

    logic        pix_clk = 1'b0;
    logic        pix_rst_n = 1'b0;
    logic        stream_valid = 1'b0;
    logic        stream_close = 1'b0;
    logic [10:0] stream_xpair = '0;
    logic [11:0] stream_y = '0;
    logic [29:0] stream_data0 = '0;
    logic [29:0] stream_data1 = '0;
    logic        cfg_valid = 1'b0;
    logic [3:0]  cfg_addr = '0;
    logic [31:0] cfg_data = '0;
    logic        cfg_copy = 1'b0;
    logic        read_valid = 1'b0;
    logic [7:0]  read_addr = '0;
    logic        read_data_valid;
    logic [31:0] read_data;
    logic        status_busy;
    logic        status_ready;
    logic        status_swap;
    logic [1:0]  scan_out;
    int          cycle = 0;
    int          errors = 0;

    hist_tile #(.WINDOWS(4)) u_tile (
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

    initial begin
        #1000;
        forever begin
            pix_clk = 1'b1;
            #(PERIOD / 2);
            pix_clk = 1'b0;
            #(PERIOD / 2);
        end
    end

    // Count edges and record the answers at each edge
    int answer_cycle[$];
    logic [31:0] answer_data[$];

    always @(posedge pix_clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge pix_clk) begin
        #1;
        if (read_data_valid) begin
            answer_cycle.push_back(cycle);
            answer_data.push_back(read_data);
        end
    end

    // Drive inputs 100 ps after an edge, so they are sampled at the next one
    task automatic step();
        @(posedge pix_clk);
        #100;
    endtask

    task automatic idle_inputs();
        stream_valid = 1'b0;
        stream_close = 1'b0;
        cfg_valid = 1'b0;
        cfg_copy = 1'b0;
        read_valid = 1'b0;
    endtask

    task automatic cfg_write(input logic [3:0] addr, input logic [31:0] data);
        step();
        cfg_valid = 1'b1;
        cfg_addr = addr;
        cfg_data = data;
        step();
        idle_inputs();
    endtask

    task automatic copy();
        step();
        cfg_copy = 1'b1;
        step();
        idle_inputs();
    endtask

    // Send n slots of a pixel at (0, 0), then let them settle
    task automatic slots(input int n, input logic [29:0] pixel0, input logic [29:0] pixel1);
        step();
        for (int i = 0; i < n; i++) begin
            stream_valid = 1'b1;
            stream_xpair = 11'(i);
            stream_y = '0;
            stream_data0 = pixel0;
            stream_data1 = pixel1;
            step();
        end
        idle_inputs();
        repeat (20) step();
    endtask

    // Close the frame and wait for the swap and the clear
    task automatic close_frame();
        step();
        stream_close = 1'b1;
        step();
        idle_inputs();
        wait (status_swap);
        repeat (300) step();
    endtask

    // Read one bin and return its answer
    task automatic read_bin(input logic [7:0] addr, output logic [31:0] data);
        int start;
        step();
        answer_cycle.delete();
        answer_data.delete();
        read_valid = 1'b1;
        read_addr = addr;
        step();
        start = cycle;
        read_valid = 1'b0;
        repeat (10) step();
        if (answer_data.size() != 1) begin
            $display("ERROR: %0d answers to one read of bin %0d", answer_data.size(), addr);
            errors++;
            data = 32'hDEAD_BEEF;
        end else begin
            data = answer_data[0];
        end
    endtask

    task automatic reset_tile();
        pix_rst_n = 1'b0;
        repeat (30) step();
        pix_rst_n = 1'b1;
        wait (status_ready);
        repeat (20) step();
    endtask

    // Busy while one input is in the pipeline
    task automatic test_busy();
        string names[5] = '{"slot", "cfg_write", "copy", "read", "close"};
        int    sample_cycle;
        string trace;
        string write_trace;
        string valid_trace;
        string active_trace;
        int    first_high;
        int    last_high;

        foreach (names[n]) begin
            repeat (40) step();
            if (status_busy) $display("ERROR: busy before %s", names[n]);
            // Drive the input for one cycle
            case (names[n])
                "slot": begin stream_valid = 1'b1; stream_data0 = {10'd512, 10'd512, 10'd512}; stream_data1 = stream_data0; end
                "cfg_write": begin cfg_valid = 1'b1; cfg_addr = 4'd5; cfg_data = 32'd512; end
                "copy": cfg_copy = 1'b1;
                "read": begin read_valid = 1'b1; read_addr = 8'd3; end
                "close": stream_close = 1'b1;
            endcase
            answer_cycle.delete();
            @(posedge pix_clk);
            sample_cycle = cycle;
            #100;
            idle_inputs();
            first_high = -1;
            last_high = -1;
            trace = "";
            write_trace = "";
            valid_trace = "";
            active_trace = "";
            for (int k = 1; k <= 300; k++) begin
                @(posedge pix_clk);
                #1;
                if (status_busy) begin
                    if (first_high < 0) first_high = k;
                    last_high = k;
                end
                if (k <= 16) begin
                    trace = {trace, status_busy ? "1" : "0"};
                    write_trace = {write_trace, (u_tile.g_lane[0].g_set[0].bank.sum_write || u_tile.g_lane[0].g_set[1].bank.sum_write) ? "1" : "0"};
                    valid_trace = {valid_trace, read_data_valid ? "1" : "0"};
                    active_trace = {active_trace, u_tile.pipeline_active ? "1" : "0"};
                end
            end
            $display("BUSY %-9s sampled at edge 0: busy high after edges %0d to %0d; after edges 1..16: busy %s pipeline_active %s lane0 SRAM write %s read_data_valid %s",
                     names[n], first_high, last_high, trace, active_trace, write_trace, valid_trace);
        end
    endtask

    // Watch the internal pipeline_active next to status_busy for one slot and one read
    int pa_first = -1;
    int pa_last = -1;

    // CONTROL bin offset above 511
    task automatic test_offset();
        logic [31:0] data;
        logic [31:0] bin_count[64];

        // source 1 (R), shift 0, offset 1000
        cfg_write(4'd0, (32'd1000 << 6) | (32'd0 << 3) | 32'd1);
        copy();
        slots(1, {10'd1010, 10'd0, 10'd0}, {10'd500, 10'd0, 10'd0});
        close_frame();
        for (int b = 0; b < 64; b++) begin
            read_bin(8'(b), data);
            bin_count[b] = data;
        end
        $display("OFFSET offset 1000 shift 0: R=1010 -> unsigned bin 10, signed bin 63; R=500 -> unsigned bin 0, signed bin 63");
        for (int b = 0; b < 64; b++) if (bin_count[b] != 0) $display("OFFSET   bin %0d = %0d", b, bin_count[b]);
        if (bin_count[10] != 1 || bin_count[0] != 1 || bin_count[63] != 0) begin
            $display("ERROR: offset 1000 not taken unsigned");
            errors++;
        end

        // source 1 (R), shift 2, offset 512
        cfg_write(4'd0, (32'd512 << 6) | (32'd2 << 3) | 32'd1);
        copy();
        slots(1, {10'd600, 10'd0, 10'd0}, {10'd1023, 10'd0, 10'd0});
        close_frame();
        for (int b = 0; b < 64; b++) begin
            read_bin(8'(b), data);
            bin_count[b] = data;
        end
        $display("OFFSET offset 512 shift 2: R=600 -> unsigned bin 22, signed bin 63; R=1023 -> unsigned bin 63, signed bin 63");
        for (int b = 0; b < 64; b++) if (bin_count[b] != 0) $display("OFFSET   bin %0d = %0d", b, bin_count[b]);
        if (bin_count[22] != 1 || bin_count[63] != 1) begin
            $display("ERROR: offset 512 not taken unsigned");
            errors++;
        end
    endtask

    // Fill bin_count 0 to 7 with 2 (b + 1) counts in the readable set
    task automatic fill_known();
        // source 1 (R), shift 4, offset 0
        cfg_write(4'd0, (32'd0 << 6) | (32'd4 << 3) | 32'd1);
        copy();
        for (int b = 0; b < 8; b++) begin
            slots(b + 1, {10'(b * 16), 10'd0, 10'd0}, {10'(b * 16), 10'd0, 10'd0});
        end
        close_frame();
    endtask

    // Second read_valid g cycles after the first
    task automatic test_back_to_back();
        int first;
        string result;

        fill_known();
        for (int gap = 1; gap <= 8; gap++) begin
            repeat (20) step();
            answer_cycle.delete();
            answer_data.delete();
            read_valid = 1'b1;
            read_addr = 8'd3;
            @(posedge pix_clk);
            first = cycle;
            #100;
            read_valid = 1'b0;
            repeat (gap - 1) step();
            read_valid = 1'b1;
            read_addr = 8'd5;
            step();
            read_valid = 1'b0;
            repeat (16) step();
            result = "";
            foreach (answer_cycle[i]) result = {result, $sformatf(" edge+%0d:%0d", answer_cycle[i] - first, answer_data[i])};
            $display("B2B gap %0d: second read_valid sampled %0d edges after the first; expected 8 at edge+6 and 12 at edge+%0d; answers%s %s",
                     gap, gap, gap + 6, result,
                     (answer_cycle.size() == 2 && answer_cycle[0] - first == 6 && answer_data[0] == 8
                      && answer_cycle[1] - first == gap + 6 && answer_data[1] == 12) ? "RIGHT" : "WRONG");
        end
        // Check the edge at which read_data_valid is high against the second read
        repeat (20) step();
        read_valid = 1'b1;
        read_addr = 8'd3;
        step();
        read_valid = 1'b0;
        while (!read_data_valid) begin
            @(posedge pix_clk);
            #100;
        end
        // read_data_valid is high now, so a read_valid driven now is sampled with it
        $display("B2B check: read_data_valid high at %0d ps, next read_valid driven in that cycle", $time);
    endtask

    // Short resets mid-frame with a read in flight
    task automatic test_short_reset(input int low_cycles);
        logic [31:0] data;
        int          wrong;
        int          nonzero;
        int          ready_cycle;
        int          release_cycle;

        // Dirty state: a configuration other than reset, counts in both sets
        fill_known();
        slots(5, {10'd1023, 10'd0, 10'd0}, {10'd1023, 10'd0, 10'd0});
        close_frame();
        cfg_write(4'd0, (32'd100 << 6) | (32'd0 << 3) | 32'd1);

        // Reset mid-traffic: slots flowing and a read in flight
        step();
        stream_valid = 1'b1;
        stream_data0 = {10'd1023, 10'd0, 10'd0};
        stream_data1 = stream_data0;
        read_valid = 1'b1;
        read_addr = 8'd3;
        step();
        read_valid = 1'b0;
        step();
        pix_rst_n = 1'b0;
        repeat (low_cycles) step();
        pix_rst_n = 1'b1;
        release_cycle = cycle;
        stream_valid = 1'b0;
        wait (status_ready);
        ready_cycle = cycle;
        repeat (5) step();

        // Every bin of the readable set reads 0
        nonzero = 0;
        for (int b = 0; b < 256; b++) begin
            read_bin(8'(b), data);
            if (data != 0) nonzero++;
        end

        // A frame with the reset configuration (luma, shift 4): R=1023 gives luma 215, bin 13
        slots(3, {10'd1023, 10'd0, 10'd0}, {10'd1023, 10'd0, 10'd0});
        close_frame();
        wrong = 0;
        for (int b = 0; b < 256; b++) begin
            read_bin(8'(b), data);
            if (data != ((b == 13) ? 32'd6 : 32'd0)) begin
                wrong++;
                $display("SHORTRST   bin %0d = %0d", b, data);
            end
        end

        // The other set after one more frame: gray gives bin 32
        slots(2, {10'd512, 10'd512, 10'd512}, {10'd512, 10'd512, 10'd512});
        close_frame();
        for (int b = 0; b < 256; b++) begin
            read_bin(8'(b), data);
            if (data != ((b == 32) ? 32'd4 : 32'd0)) begin
                wrong++;
                $display("SHORTRST   bin %0d = %0d", b, data);
            end
        end
        $display("SHORTRST low %0d edges: ready %0d cycles after release, nonzero bin_count before first swap %0d, wrong bin_count in the next two frames %0d %s",
                 low_cycles, ready_cycle - release_cycle, nonzero, wrong, (nonzero == 0 && wrong == 0) ? "RIGHT" : "WRONG");
        if (nonzero != 0 || wrong != 0) errors++;
    endtask

    string test;

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "busy";
        reset_tile();
        $display("probe: tile test %s", test);
        case (test)
            "busy": test_busy();
            "offset": test_offset();
            "back_to_back": test_back_to_back();
            "short_reset": begin
                test_short_reset(1);
                test_short_reset(2);
                test_short_reset(28);
            end
            default: begin
                $display("ERROR: unknown test %s", test);
                errors++;
            end
        endcase
        $display("probe: tile test %s done, %0d errors", test, errors);
        $finish;
    end

endmodule
