// Packet decoder unit test

`timescale 1ns / 1ps

module packet_decoder_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ready = 1'b1;
    logic        pkt_valid = 1'b0;
    logic        pkt_sop = 1'b0;
    logic        pkt_eop = 1'b0;
    logic [7:0]  pkt_data = 8'd0;
    logic [3:0]  copy_stage;
    logic        cfg_valid;
    logic [3:0]  cfg_mask;
    logic [3:0]  cfg_addr;
    logic [31:0] cfg_data;
    logic        config_active;
    logic [15:0] accepted_count;
    logic [15:0] rejected_count;

    // Copy pipeline model: input register S0 to broadcast S6 as in the top level
    logic        copy_now = 1'b0;
    logic [6:0]  copy_pipe = '0;
    int          cycle = 0;
    int          errors = 0;
    int          checks = 0;

    typedef struct packed {
        logic [3:0]  mask;
        logic [3:0]  addr;
        logic [31:0] data;
    } write_t;

    write_t      expected [$];
    int          write_slot [$];
    int          copy_slot [$];

    packet_decoder u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .ready         (ready),
        .pkt_valid     (pkt_valid),
        .pkt_sop       (pkt_sop),
        .pkt_eop       (pkt_eop),
        .pkt_data      (pkt_data),
        .copy_stage    (copy_stage),
        .cfg_valid     (cfg_valid),
        .cfg_mask      (cfg_mask),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .config_active (config_active),
        .accepted_count(accepted_count),
        .rejected_count(rejected_count)
    );

    always #5 clk = !clk;

    assign copy_stage = copy_pipe[4:1];

    always @(posedge clk) begin
        cycle     <= cycle + 1;
        copy_pipe <= {copy_pipe[5:0], copy_now};
        if (copy_pipe[5]) begin
            copy_slot.push_back(cycle + 1);
        end
    end

    // Compare every write with the expected list
    always @(posedge clk) begin
        if (rst_n && cfg_valid) begin
            write_slot.push_back(cycle + 1);
            if (expected.size() == 0) begin
                $display("ERROR cycle %0d: unexpected write addr %0d data %08x", cycle, cfg_addr, cfg_data);
                errors++;
            end else begin
                write_t want;
                want = expected.pop_front();
                checks++;
                if (want.mask !== cfg_mask || want.addr !== cfg_addr || want.data !== cfg_data) begin
                    $display("ERROR cycle %0d: write %x/%0d/%08x, expected %x/%0d/%08x", cycle,
                             cfg_mask, cfg_addr, cfg_data, want.mask, want.addr, want.data);
                    errors++;
                end
            end
        end
    end

    // Never accept into a full queue
    always @(posedge clk) begin
        if (rst_n && u_dut.accept_pulse && u_dut.queue_count == 2'(u_dut.QUEUE)) begin
            $display("ERROR cycle %0d: packet accepted into a full queue", cycle);
            errors++;
        end
    end

    // Reference CRC-8, bit-serial division by x^8 + x^2 + x + 1
    function automatic logic [7:0] reference_crc(input logic [7:0] bytes [$]);
        logic [7:0] remainder;
        remainder = 8'd0;
        foreach (bytes[index]) begin
            for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                logic feedback;
                feedback  = remainder[7] ^ bytes[index][bit_index];
                remainder = {remainder[6:0], 1'b0};
                if (feedback) begin
                    remainder = remainder ^ 8'h07;
                end
            end
        end
        return remainder;
    endfunction

    task automatic tick(input int count = 1);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // Drive one byte so that it is sampled at the next edge
    task automatic drive_byte(input logic [7:0] data, input logic sop, input logic eop);
        pkt_valid = 1'b1;
        pkt_sop   = sop;
        pkt_eop   = eop;
        pkt_data  = data;
        tick();
        pkt_valid = 1'b0;
        pkt_sop   = 1'b0;
        pkt_eop   = 1'b0;
        pkt_data  = $urandom();
    endtask

    task automatic send_bytes(input logic [7:0] bytes [$], input int gap = 0);
        foreach (bytes[index]) begin
            drive_byte(bytes[index], index == 0, index == bytes.size() - 1);
            if (gap > 0 && index != bytes.size() - 1) begin
                pkt_sop = $urandom_range(0, 1);
                pkt_eop = $urandom_range(0, 1);
                tick($urandom_range(0, gap));
                pkt_sop = 1'b0;
                pkt_eop = 1'b0;
            end
        end
    endtask

    function automatic void build_packet(output logic [7:0] bytes [$], input logic [3:0] mask,
                                         input logic [3:0] addr, input logic [31:0] words [$]);
        bytes = {};
        bytes.push_back({addr, mask});
        foreach (words[index]) begin
            for (int part = 0; part < 4; part++) begin
                bytes.push_back(words[index][8*part +: 8]);
            end
        end
        bytes.push_back(reference_crc(bytes));
    endfunction

    function automatic void expect_packet(input logic [3:0] mask, input logic [3:0] addr,
                                          input logic [31:0] words [$]);
        foreach (words[index]) begin
            expected.push_back('{mask, 4'(addr + index), words[index]});
        end
    endfunction

    task automatic good_packet(input logic [3:0] mask, input logic [3:0] addr, input int count,
                               input int gap = 0);
        logic [7:0]  bytes [$];
        logic [31:0] words [$];
        words = {};
        for (int index = 0; index < count; index++) begin
            words.push_back($urandom());
        end
        build_packet(bytes, mask, addr, words);
        expect_packet(mask, addr, words);
        send_bytes(bytes, gap);
    endtask

    task automatic drain();
        tick(30);
        if (expected.size() != 0) begin
            $display("ERROR: %0d expected writes missing", expected.size());
            errors++;
            expected = {};
        end
    endtask

    task automatic check_counts(input int accepted, input int rejected);
        checks++;
        if (accepted_count != 16'(accepted) || rejected_count != 16'(rejected)) begin
            $display("ERROR cycle %0d: counts %0d/%0d, expected %0d/%0d", cycle,
                     accepted_count, rejected_count, accepted, rejected);
            errors++;
        end
    endtask

    // Send a packet and a copy at a given offset from its last byte
    task automatic boundary_case(input int count, input int offset);
        logic [7:0]  bytes [$];
        logic [31:0] words [$];
        int          copy_cycle;
        int          early;
        int          late;

        words = {};
        for (int index = 0; index < count; index++) begin
            words.push_back($urandom());
        end
        build_packet(bytes, 4'hF, 4'd1, words);
        expect_packet(4'hF, 4'd1, words);
        write_slot = {};
        copy_slot  = {};

        fork
            begin
                send_bytes(bytes);
            end
            begin
                // The last byte is sampled at the edge after it is driven
                tick(bytes.size() - 1 + offset);
                copy_now = 1'b1;
                tick();
                copy_now = 1'b0;
            end
        join
        tick(30);

        early = 0;
        late  = 0;
        foreach (write_slot[index]) begin
            if (write_slot[index] < copy_slot[0]) begin
                early++;
            end else if (write_slot[index] > copy_slot[0]) begin
                late++;
            end
        end
        checks++;
        if (early + late != count || (offset >= 8 && early != count)
            || (offset < 8 && late != count)) begin
            $display("ERROR: %0d words, copy %0d cycles after the last byte: %0d before it, %0d after it, %0d in its slot",
                     count, offset, early, late, count - early - late);
            errors++;
        end
    endtask

    int accepted;
    int rejected;
    logic [7:0]  bytes [$];
    logic [31:0] words [$];

    initial begin
        $display("packet_decoder_tb: reset");
        tick(3);
        rst_n = 1'b1;
        tick(2);
        accepted = 0;
        rejected = 0;

        $display("packet_decoder_tb: good packets of one to four words");
        for (int count = 1; count <= 4; count++) begin
            for (int addr = 0; addr + count <= 14; addr += 3) begin
                good_packet(4'($urandom_range(1, 15)), 4'(addr), count);
                accepted++;
            end
        end
        good_packet(4'd0, 4'd10, 4);
        accepted++;
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: gaps and stray bytes between bytes");
        for (int index = 0; index < 20; index++) begin
            good_packet(4'($urandom_range(0, 15)), 4'($urandom_range(0, 10)), $urandom_range(1, 4), 3);
            accepted++;
            drive_byte(8'hA5, 1'b0, $urandom_range(0, 1));
        end
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: bad CRC");
        for (int index = 0; index < 8; index++) begin
            words = {32'h11223344, 32'h55667788};
            build_packet(bytes, 4'hF, 4'd2, words);
            bytes[bytes.size() - 1] = bytes[bytes.size() - 1] ^ (8'd1 << index);
            send_bytes(bytes);
            rejected++;
            words = {32'hCAFEF00D};
            build_packet(bytes, 4'h3, 4'd5, words);
            bytes[2] = bytes[2] ^ (8'd1 << index);
            send_bytes(bytes);
            rejected++;
        end
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: wrong lengths");
        for (int length = 2; length <= 40; length++) begin
            if (length != 6 && length != 10 && length != 14 && length != 18) begin
                bytes = {};
                bytes.push_back(8'h01);
                for (int index = 1; index < length - 1; index++) begin
                    bytes.push_back($urandom());
                end
                bytes.push_back(reference_crc(bytes));
                send_bytes(bytes);
                rejected++;
            end
        end
        drive_byte(8'h00, 1'b1, 1'b1);
        rejected++;
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: register range");
        words = {32'd1, 32'd2, 32'd3, 32'd4};
        build_packet(bytes, 4'hF, 4'd11, words);
        send_bytes(bytes);
        rejected++;
        words = {32'd1};
        build_packet(bytes, 4'hF, 4'd14, words);
        send_bytes(bytes);
        rejected++;
        good_packet(4'hF, 4'd13, 1);
        accepted++;
        good_packet(4'hF, 4'd10, 4);
        accepted++;
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: truncated packets");
        for (int cut = 1; cut < 9; cut++) begin
            words = {32'hDEADBEEF, 32'h01020304};
            build_packet(bytes, 4'h5, 4'd3, words);
            for (int index = 0; index < cut; index++) begin
                drive_byte(bytes[index], index == 0, 1'b0);
            end
            rejected++;
            good_packet(4'hA, 4'd0, 2);
            accepted++;
        end
        words = {32'h0};
        build_packet(bytes, 4'h5, 4'd3, words);
        drive_byte(bytes[0], 1'b1, 1'b0);
        drive_byte(bytes[1], 1'b0, 1'b0);
        drive_byte(8'h77, 1'b1, 1'b1);
        rejected += 2;
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: back-to-back packets keep their order");
        for (int index = 0; index < 30; index++) begin
            good_packet(4'($urandom_range(0, 15)), 4'd0, (index % 2 == 0) ? 4 : 1);
            accepted++;
        end
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: back-to-back packets around copies");
        for (int index = 0; index < 200; index++) begin
            fork
                begin
                    good_packet(4'($urandom_range(0, 15)), 4'd0, (index % 3 == 0) ? 1 : 4);
                end
                begin
                    if ($urandom_range(0, 3) == 0) begin
                        tick($urandom_range(0, 17));
                        copy_now = 1'b1;
                        tick();
                        copy_now = 1'b0;
                    end
                end
            join
            accepted++;
        end
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: deepest queue, a held commit followed by short packets");
        for (int index = 0; index < 10; index++) begin
            fork
                begin
                    good_packet(4'hF, 4'd2, 4);
                    good_packet(4'h1, 4'd0, 1);
                    good_packet(4'h2, 4'd1, 1);
                    good_packet(4'h4, 4'd3, 1);
                end
                begin
                    tick(18 - 1 + 7 - index % 4);
                    copy_now = 1'b1;
                    tick();
                    copy_now = 1'b0;
                end
            join
            accepted += 4;
        end
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: bytes ignored while not ready");
        ready = 1'b0;
        words = {32'h12345678};
        build_packet(bytes, 4'hF, 4'd0, words);
        send_bytes(bytes);
        ready = 1'b1;
        drain();
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: copy boundary at 8 cycles after the last byte");
        for (int count = 1; count <= 4; count++) begin
            for (int offset = -6; offset <= 14; offset++) begin
                boundary_case(count, offset);
                accepted++;
            end
        end
        check_counts(accepted, rejected);

        $display("packet_decoder_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("packet_decoder_tb: PASS");
        end else begin
            $display("packet_decoder_tb: FAIL");
        end
        $finish;
    end

endmodule
