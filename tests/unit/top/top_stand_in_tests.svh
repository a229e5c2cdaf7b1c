// Test sequences of the top-level unit test

    // Wait until just after edge c
    task automatic wait_cycle(input int target);
        while (cycle < target) begin
            @(posedge pix_clk);
            #1;
        end
    endtask

    // -----------------------------------------------------------------
    // Packet boundary against both kinds of copy cycle

    task automatic boundary_case(input bit in_window, input int count, input int offset,
                                 inout int last_close);
        logic [31:0] words [$];
        int          length;
        int          copy_cycle;
        int          eop_cycle;
        int          close_cycle;
        int          copies;
        bit          applies;
        bit          first_new;
        bit          last_new;

        words = {};
        for (int index = 0; index < count; index++) begin
            words.push_back({8'(in_window), 8'(count), 8'(offset + 16), 8'(index)} ^ $urandom());
        end
        length = 4 * count + 2;

        if (in_window) begin
            copy_cycle = last_close + 272;
        end else begin
            copy_cycle = last_close + 272 + 40 + $urandom_range(0, 7);
        end
        eop_cycle = copy_cycle - offset;
        if (eop_cycle - length <= cycle + 2) begin
            fail("boundary case scheduled too late");
            return;
        end
        copies = u_dut.u_tile2.copy_count;

        fork
            begin
                int done;
                wait_cycle(eop_cycle - length);
                pkt_send(4'b0100, words, done);
                if (done != eop_cycle) begin
                    fail($sformatf("last byte at %0d, planned %0d", done, eop_cycle));
                end
            end
            begin
                if (in_window) begin
                    // Open inside the window, stay open past its end
                    wait_cycle(last_close + 100 - 1);
                    pix_frame(1, 250, 1'b1, close_cycle);
                end else begin
                    wait_cycle(copy_cycle - 1);
                    pix_frame(2, 16, 1'b1, close_cycle);
                end
            end
        join
        pix_wait(20);

        checks++;
        if (u_dut.u_tile2.copy_count != copies + 1) begin
            fail($sformatf("%0d copies for one frame", u_dut.u_tile2.copy_count - copies));
            return;
        end
        applies   = offset >= 8;
        first_new = u_dut.u_tile2.copy_word[copies[7:0]] == words[0];
        last_new  = u_dut.u_tile2.copy_last_word[copies[7:0]] == words[count - 1];
        if (count == 1) begin
            last_new = first_new;
        end
        if (first_new != last_new) begin
            fail($sformatf("packet of %0d words split by the copy (offset %0d)", count, offset));
        end else if (first_new != applies) begin
            string kind_name;
            string outcome;
            kind_name = in_window ? "window" : "normal";
            outcome   = first_new ? "applied" : "did not apply";
            fail($sformatf("%s copy %0d cycles after the last byte: packet %s", kind_name, offset, outcome));
        end else begin
            string kind_name;
            string outcome;
            kind_name = in_window ? "window" : "normal";
            outcome   = applies ? "this frame" : "next frame";
            $display("top_stand_in_tb: %s copy, %0d words, copy %0d cycles after the last byte: %s",
                     kind_name, count, offset, outcome);
        end
        last_close = close_cycle;

        // The next frame always has the packet
        pix_wait(300);
        copies = u_dut.u_tile2.copy_count;
        wait_cycle(last_close + 272 + 5);
        pix_frame(1, 4, 1'b1, last_close);
        pix_wait(10);
        checks++;
        if (u_dut.u_tile2.copy_word[copies[7:0]] != words[0]
            || u_dut.u_tile2.copy_last_word[copies[7:0]] != (count == 4 ? words[3] : u_dut.u_tile2.copy_last_word[copies[7:0]])) begin
            fail("packet missing from the next frame");
        end
        if (u_dut.u_tile0.copy_word[copies[7:0]] == words[0]) begin
            fail("packet written to a tile outside its mask");
        end
    endtask

    task automatic run_boundary();
        int last_close;
        reset_both();
        check_gating = 1'b1;
        $display("top_stand_in_tb: first frame");
        pix_wait(5);
        pix_frame(2, 4, 1'b1, last_close);
        pix_wait(300);
        for (int kind = 0; kind < 2; kind++) begin
            for (int count = 1; count <= 4; count += 3) begin
                for (int offset = 5; offset <= 10; offset++) begin
                    boundary_case(kind == 1, count, offset, last_close);
                end
            end
        end
    endtask

    // -----------------------------------------------------------------
    // Random traffic with the clock gating checker, then idle

    task automatic run_gating();
        int   last_close;
        int   end_cycle;
        logic [31:0] data;
        logic error;

        reset_both();
        check_gating = 1'b1;
        end_cycle = cycle + 30000;
        $display("top_stand_in_tb: random traffic until cycle %0d", end_cycle);
        fork
            begin
                while (cycle < end_cycle) begin
                    int lines;
                    int pairs;
                    lines = $urandom_range(1, 4);
                    pairs = $urandom_range(1, 40);
                    pix_frame(lines, pairs, $urandom_range(0, 9) != 0, last_close);
                    if ($urandom_range(0, 4) == 0) begin
                        pix_pair(1'b1, 1'b0, 1'b0, $urandom_range(0, 1));
                    end
                    pix_wait($urandom_range(0, 700));
                end
            end
            begin
                while (cycle < end_cycle) begin
                    logic [31:0] words [$];
                    int done;
                    words = {};
                    repeat ($urandom_range(1, 4)) begin
                        words.push_back($urandom());
                    end
                    pkt_send(4'($urandom_range(0, 15)), words, done);
                    pix_wait($urandom_range(0, 400));
                end
            end
            begin
                while (cycle < end_cycle) begin
                    mcu_read(11'($urandom_range(0, 11'h404)), data, error);
                    #($urandom_range(0, 2000000));
                end
            end
        join

        $display("top_stand_in_tb: idle");
        pix_wait(400);
        for (int tile = 0; tile < 4; tile++) begin
            checks++;
            if (quiet_cycles[tile] < 100) begin
                fail($sformatf("tile %0d clock still running in idle", tile));
            end
        end
        for (int index = 0; index < 500; index++) begin
            @(negedge pix_clk);
            pix_data0 = $urandom();
            pix_data1 = $urandom();
            pix_sof   = $urandom_range(0, 1);
            pix_eof   = $urandom_range(0, 1);
            pkt_data  = $urandom();
        end
        for (int tile = 0; tile < 4; tile++) begin
            checks++;
            if (quiet_cycles[tile] < 500) begin
                fail($sformatf("tile %0d clock ran in idle", tile));
            end
            $display("top_stand_in_tb: tile %0d had %0d clock edges in %0d cycles", tile,
                     gated_edges[tile], cycle);
        end
    endtask

    // -----------------------------------------------------------------
    // Resets of either domain at every phase of a read

    int          pairs_readable = 0;
    logic [31:0] frame_value = 32'd0;
    int          pix_resets = 0;
    bit          reset_running = 1'b0;

    function automatic logic [31:0] expected_value(input logic [10:0] addr, output logic error);
        error = 1'b0;
        if (!addr[10]) begin
            return 32'(pairs_readable) + {24'd0, addr[7:0]};
        end
        case (addr)
            11'h400: return frame_value;
            11'h401: return 32'd0;
            11'h402: return 32'd0;
            11'h403: return 32'h0000_4044;
            default: begin
                error = 1'b1;
                return 32'd0;
            end
        endcase
    endfunction

    typedef struct {
        logic [10:0] addr;
        logic [31:0] value;
        logic        error;
        int          epoch;
        int          accept_edge;
    } check_t;

    int mcu_edge = 0;
    int pix_assert_edge = -1000;
    int response_edge = 0;
    int mcu_down_cycles = 0;

    check_t pending_checks [$];
    int     error_responses = 0;
    int     dropped_requests = 0;
    int     served_responses = 0;

    // Check every response against the value at acceptance or now
    always @(posedge mcu_clk) begin
        mcu_edge++;
        if (!mcu_rsp_valid) begin
            response_edge = mcu_edge;
        end
        if (test_name == "reset" && reset_running) begin
            if (mcu_req_valid && mcu_req_ready) begin
                check_t item;
                item.addr        = mcu_req_addr;
                item.value       = expected_value(mcu_req_addr, item.error);
                item.epoch       = pix_resets;
                item.accept_edge = mcu_edge;
                pending_checks.push_back(item);
            end
            if (mcu_rsp_valid && mcu_rsp_ready && pending_checks.size() != 0) begin
                check_t item;
                logic [31:0] value_now;
                logic error_now;
                item = pending_checks.pop_front();
                value_now = expected_value(item.addr, error_now);
                checks++;
                if (mcu_rsp_error && !item.error) begin
                    error_responses++;
                end else if (!mcu_rsp_error) begin
                    served_responses++;
                end
                // The response register was set at the edge before it was seen
                if (item.accept_edge <= pix_assert_edge + 3 && response_edge >= pix_assert_edge + 3
                    && !mcu_rsp_error) begin
                    fail($sformatf("read %03x outstanding when the mcu side saw the pixel reset answered without error",
                                   item.addr));
                end
                if (mcu_rsp_error) begin
                    if (!item.error && item.epoch == pix_resets) begin
                        fail($sformatf("error response for %03x without a pixel reset", item.addr));
                    end
                end else if (item.error) begin
                    fail($sformatf("unmapped %03x answered without error", item.addr));
                end else if (mcu_rsp_data != item.value && mcu_rsp_data != value_now) begin
                    fail($sformatf("read %03x returned %08x, expected %08x or %08x", item.addr,
                                   mcu_rsp_data, item.value, value_now));
                end
            end
            if (mcu_irq) begin
                fail("mcu_irq rose without a swap");
            end
        end
    end

    // Check mcu_req_ready against the pixel reset
    int pix_down_edges = 1000;
    int ready_late_edges = 0;

    always @(posedge mcu_clk) begin
        if (test_name == "reset" && reset_running) begin
            if (!pix_rst_n) begin
                pix_down_edges++;
            end
            if (!pix_rst_n && pix_down_edges > 3 && mcu_req_ready) begin
                fail("mcu_req_ready high more than 3 edges into a pixel reset");
            end
            if (u_dut.pixel_ready && mcu_rst_n && !mcu_req_ready && mcu_rsp_valid == 1'b0
                && pending_checks.size() == 0) begin
                ready_late_edges++;
                if (ready_late_edges > 8) begin
                    fail("mcu_req_ready late after the pixel side became ready");
                    ready_late_edges = -1000;
                end
            end else begin
                ready_late_edges = 0;
            end
        end
    end

    // The pixel side drops a read once it sees mcu_rst_n
    always @(posedge pix_clk) begin
        mcu_down_cycles = mcu_rst_n ? 0 : mcu_down_cycles + 1;
        if (test_name == "reset" && mcu_down_cycles > 3 && u_dut.read_valid != 4'd0) begin
            fail("tile read issued while the mcu side is in reset");
        end
    end

    task automatic reset_case(input int kind, input int offset, input logic [10:0] addr);
        int   accepted;
        logic [31:0] data;
        logic error;
        logic [10:0] next_addr;

        accepted = responses + outstanding.size();
        fork
            begin
                // Hold a request until it is taken
                @(negedge mcu_clk);
                mcu_req_valid = 1'b1;
                mcu_req_addr  = addr;
                while (!(mcu_req_ready)) begin
                    @(negedge mcu_clk);
                end
                @(posedge mcu_clk);
                #1;
                mcu_req_valid = 1'b0;
            end
            begin
                int hold;
                while (responses + outstanding.size() == accepted) begin
                    @(posedge mcu_clk);
                    #1;
                end
                #(offset);
                hold = 200000 + $urandom_range(0, 30000);
                if (kind == 0 || kind == 2) begin
                    pix_rst_n = 1'b0;
                    pix_assert_edge = mcu_edge;
                    pix_resets++;
                    pix_down_edges = 0;
                    pairs_readable = 0;
                    frame_value = 32'd0;
                end
                if (kind == 1 || kind == 2 || kind == 3) begin
                    mcu_rst_n = 1'b0;
                    #1;
                    dropped_requests += outstanding.size();
                    outstanding = {};
                    pending_checks = {};
                    checks++;
                    if (mcu_req_ready || mcu_rsp_valid || mcu_irq) begin
                        fail("mcu outputs not cleared at once by mcu_rst_n");
                    end
                end
                if (kind == 3) begin
                    hold = 25000 + $urandom_range(0, 20000);
                end
                if (kind == 2) begin
                    #(hold);
                    if ($urandom_range(0, 1)) begin
                        pix_rst_n = 1'b1;
                        #($urandom_range(0, 40000));
                        mcu_rst_n = 1'b1;
                    end else begin
                        mcu_rst_n = 1'b1;
                        #($urandom_range(0, 40000));
                        pix_rst_n = 1'b1;
                    end
                end else begin
                    #(hold);
                    pix_rst_n = 1'b1;
                    mcu_rst_n = 1'b1;
                end
            end
        join

        // A request held from the release is taken at the first ready edge
        next_addr = {1'b0, 2'(offset), 8'($urandom())};
        mcu_read(next_addr, data, error);
        checks++;
        if (error || data != expected_value(next_addr, error)) begin
            fail($sformatf("first read after reset kind %0d returned %08x error %0d", kind, data, error));
        end
        pix_wait(20);
        if (outstanding.size() != 0) begin
            fail("request left without a response");
            outstanding = {};
            pending_checks = {};
        end
    endtask

    task automatic run_reset();
        int          last_close;
        logic [31:0] data;
        logic        error;
        int          steps;

        if (!$value$plusargs("steps=%d", steps)) begin
            steps = 120;
        end
        reset_both();
        check_gating = 1'b1;
        pix_wait(5);
        pix_frame(2, 8, 1'b1, last_close);
        pix_wait(400);
        mcu_read(11'h400, data, error);
        checks++;
        if (data != 32'h0004_0001 || error) begin
            fail($sformatf("FRAME after the first frame reads %08x", data));
        end
        pairs_readable = 16;
        frame_value    = 32'h0004_0001;
        reset_running  = 1'b1;
        // Kind 3 is an mcu_rst_n pulse shorter than the specified minimum,
        // which must still never pair a new request with an old response
        for (int kind = 0; kind < 4; kind++) begin
            string kind_name;
            kind_name = kind == 0 ? "pixel" : kind == 1 ? "mcu" : kind == 2 ? "double" : "short mcu";
            $display("top_stand_in_tb: %s reset at %0d offsets", kind_name, steps);
            for (int step = 0; step < steps; step++) begin
                logic [10:0] addr;
                case (step % 4)
                    0: addr = {1'b0, 2'(step / 4), 8'($urandom())};
                    1: addr = 11'h400;
                    2: addr = 11'h403;
                    default: addr = 11'h404 + 11'($urandom_range(0, 11'h3FB));
                endcase
                reset_case(kind, step * 4100 + $urandom_range(0, 999), addr);
            end
        end
        reset_running = 1'b0;
        $display("top_stand_in_tb: %0d reads served, %0d answered with an error after a pixel reset, %0d dropped by mcu_rst_n",
                 served_responses, error_responses, dropped_requests);
        checks++;
        if (error_responses == 0 || dropped_requests == 0) begin
            fail("the resets never met a read in flight");
        end
    endtask

    // -----------------------------------------------------------------
    // Interrupt after each close, cleared by a FRAME read

    int irq_coincidences = 0;
    bit irq_must_stay = 1'b0;

    // Setting wins when a FRAME request is accepted at the event edge
    always @(posedge mcu_clk) begin
        if (irq_must_stay) begin
            checks++;
            if (!mcu_irq) begin
                fail("mcu_irq cleared at the edge of an event");
            end
        end
        irq_must_stay = u_dut.u_read_channel.pix_up && u_dut.u_read_channel.irq_seen
                        && !u_dut.u_read_channel.irq_ack && u_dut.u_read_channel.accept
                        && mcu_req_addr == 11'h400;
        if (irq_must_stay) begin
            irq_coincidences++;
        end
    end

    task automatic run_irq();
        int          last_close;
        int          edges;
        logic [31:0] data;
        logic        error;

        reset_both();
        check_gating = 1'b1;
        for (int frame = 1; frame <= 6; frame++) begin
            if (frame == 5) begin
                // Open inside the window and close after it
                wait_cycle(last_close + 100 - 1);
                pix_frame(1, 250, 1'b1, last_close);
            end else begin
                pix_wait(300);
                pix_frame(2, 5, frame != 3, last_close);
            end
            if (frame == 3) begin
                // The next first pair closes this frame, and its own last
                // pair falls inside the new window, so it is dropped
                pix_wait(300);
                pix_frame(1, 5, 1'b1, last_close);
            end
            edges = 0;
            while (!mcu_irq && edges < 60) begin
                @(posedge mcu_clk);
                #1;
                edges++;
            end
            checks++;
            if (!mcu_irq) begin
                fail("mcu_irq did not rise after a close");
            end else begin
                $display("top_stand_in_tb: mcu_irq %0d mcu edges after the last pair", edges);
            end
            if (edges > 40) begin
                fail("mcu_irq rose later than 40 mcu edges");
            end
            mcu_read(11'h400, data, error);
            @(posedge mcu_clk);
            #1;
            checks++;
            if (mcu_irq) begin
                fail("mcu_irq still high after the FRAME read");
            end
            if (data[15:0] != 16'(frame) || !data[18]) begin
                fail($sformatf("FRAME reads %08x after %0d closes", data, frame));
            end
            if (data[16] != (frame == 3) || data[17] != (frame == 5)) begin
                fail($sformatf("FRAME flags %08x after %0d closes", data, frame));
            end
            if (frame == 3) begin
                mcu_read(11'h402, data, error);
                checks++;
                if (data != 32'd1) begin
                    fail($sformatf("STREAM reads %08x after one dropped frame", data));
                end
            end
        end

        // Sweep a FRAME request across the edge at which the event arrives
        for (int delay = 0; delay < 24; delay++) begin
            pix_wait(300);
            pix_frame(1, 3, 1'b1, last_close);
            repeat (delay) @(posedge mcu_clk);
            mcu_read(11'h400, data, error);
            @(posedge mcu_clk);
            #1;
            if (mcu_irq) begin
                mcu_read(11'h400, data, error);
            end
        end
        checks++;
        if (irq_coincidences == 0) begin
            fail("no FRAME request met an interrupt event at its edge");
        end else begin
            $display("top_stand_in_tb: %0d FRAME requests met an event at their edge", irq_coincidences);
        end

        // mcu_rst_n clears mcu_irq, which then waits for the next swap
        pix_wait(300);
        pix_frame(1, 3, 1'b1, last_close);
        pix_wait(200);
        checks++;
        if (!mcu_irq) begin
            fail("mcu_irq low before the mcu reset");
        end
        mcu_rst_n = 1'b0;
        #(250000);
        mcu_rst_n = 1'b1;
        wait_ready();
        pix_wait(300);
        checks++;
        if (mcu_irq) begin
            fail("mcu_irq high after the mcu reset without a swap");
        end
        pix_frame(1, 3, 1'b1, last_close);
        pix_wait(200);
        checks++;
        if (!mcu_irq) begin
            fail("mcu_irq lost after the mcu reset");
        end
    endtask
