// Probe bench of the top level with its tiles

`timescale 1ps / 1ps

module top_probe_tb;

    localparam longint PIX_PERIOD = 7272;
    localparam longint MCU_PERIOD = 20000;
    localparam longint PIX0 = 1000;
    localparam logic [29:0] GRAY = {10'd512, 10'd512, 10'd512};

    logic        pix_clk = 1'b0;
    logic        mcu_clk = 1'b0;
    logic        pix_rst_n = 1'b0;
    logic        mcu_rst_n = 1'b0;
    logic        pix_valid = 1'b0;
    logic        pix_sof = 1'b0;
    logic        pix_eol = 1'b0;
    logic        pix_eof = 1'b0;
    logic [29:0] pix_data0 = '0;
    logic [29:0] pix_data1 = '0;
    logic        mcu_req_valid = 1'b0;
    logic [10:0] mcu_req_addr = '0;
    logic        mcu_rsp_ready = 1'b1;
    logic        mcu_req_ready;
    logic        mcu_rsp_valid;
    logic [31:0] mcu_rsp_data;
    logic        mcu_rsp_error;
    logic        mcu_irq;
    logic [10:0] scan_out;

    moorhen_hist u_dut (
        .pix_clk      (pix_clk),
        .pix_rst_n    (pix_rst_n),
        .pix_valid    (pix_valid),
        .pix_sof      (pix_sof),
        .pix_eol      (pix_eol),
        .pix_eof      (pix_eof),
        .pix_data0    (pix_data0),
        .pix_data1    (pix_data1),
        .pkt_valid    (1'b0),
        .pkt_sop      (1'b0),
        .pkt_eop      (1'b0),
        .pkt_data     (8'd0),
        .mcu_clk      (mcu_clk),
        .mcu_rst_n    (mcu_rst_n),
        .mcu_req_valid(mcu_req_valid),
        .mcu_req_ready(mcu_req_ready),
        .mcu_req_addr (mcu_req_addr),
        .mcu_rsp_valid(mcu_rsp_valid),
        .mcu_rsp_ready(mcu_rsp_ready),
        .mcu_rsp_data (mcu_rsp_data),
        .mcu_rsp_error(mcu_rsp_error),
        .mcu_irq      (mcu_irq),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (11'd0),
        .scan_out     (scan_out)
    );

    // Run the pixel clock
    initial begin
        #(PIX0);
        forever begin
            pix_clk = 1'b1;
            #(PIX_PERIOD / 2);
            pix_clk = 1'b0;
            #(PIX_PERIOD / 2);
        end
    end

    // Run the mcu clock and sample the ports 1 ps before each rising edge
    longint mcu_stretch = 0;
    longint mcu_edges = 0;
    longint mcu_time = 0;
    longint edge_times[$];
    int     mcu0 = 1234;
    logic        s_ready;
    logic        s_valid;
    logic        s_rsp_valid;
    logic        s_rsp_ready;
    logic        s_rsp_error;
    logic [31:0] s_rsp_data;
    logic        s_irq;
    event        mcu_ev;

    initial begin
        void'($value$plusargs("mcu0=%d", mcu0));
        #(mcu0 - 1);
        forever begin
            s_ready     = mcu_req_ready;
            s_valid     = mcu_req_valid;
            s_rsp_valid = mcu_rsp_valid;
            s_rsp_ready = mcu_rsp_ready;
            s_rsp_error = mcu_rsp_error;
            s_rsp_data  = mcu_rsp_data;
            s_irq       = mcu_irq;
            #1;
            mcu_clk = 1'b1;
            mcu_edges++;
            mcu_time = $time;
            edge_times.push_back($time);
            ->mcu_ev;
            #(MCU_PERIOD / 2);
            mcu_clk = 1'b0;
            #(MCU_PERIOD / 2 - 1 + mcu_stretch);
            mcu_stretch = 0;
        end
    end

    // Record the swap and the pixel side's view of the mcu reset
    longint swap_time = 0;
    longint mcu_up_rise = 0;

    always @(posedge u_dut.tile_swap[0]) begin
        swap_time = $time;
    end

    always @(posedge u_dut.mcu_up) begin
        mcu_up_rise = $time;
    end

    function automatic longint phase_of(input longint t);
        longint p;
        p = (t - PIX0) % PIX_PERIOD;
        if (p < 0) begin
            p += PIX_PERIOD;
        end
        return p;
    endfunction

    // Count mcu rising edges with t1 < t <= t2
    function automatic int edges_between(input longint t1, input longint t2);
        int count = 0;
        for (int i = edge_times.size() - 1; i >= 0; i--) begin
            if (edge_times[i] <= t1) begin
                break;
            end
            if (edge_times[i] <= t2) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic wait_ready();
        do begin
            @(mcu_ev);
        end while (!s_ready);
    endtask

    task automatic pix_cycles(input int n);
        repeat (n) @(posedge pix_clk);
    endtask

    task automatic read(input logic [10:0] addr, output logic [31:0] data, output logic error);
        @(mcu_ev);
        #1;
        mcu_req_valid = 1'b1;
        mcu_req_addr  = addr;
        do begin
            @(mcu_ev);
        end while (!(s_valid && s_ready));
        #1;
        mcu_req_valid = 1'b0;
        do begin
            @(mcu_ev);
        end while (!(s_rsp_valid && s_rsp_ready));
        data  = s_rsp_data;
        error = s_rsp_error;
    endtask

    // Send a frame of n pairs in one line, sampled from the next pix edge on
    task automatic send_frame(input int n, input logic [29:0] pixel, output longint close_time);
        @(posedge pix_clk);
        #100;
        for (int i = 0; i < n; i++) begin
            pix_valid = 1'b1;
            pix_sof   = (i == 0);
            pix_eol   = (i == n - 1);
            pix_eof   = (i == n - 1);
            pix_data0 = pixel;
            pix_data1 = pixel;
            close_time = $time - 100 + PIX_PERIOD;
            @(posedge pix_clk);
            #100;
        end
        pix_valid = 1'b0;
        pix_sof   = 1'b0;
        pix_eol   = 1'b0;
        pix_eof   = 1'b0;
    endtask

    // Release both resets and wait until the port takes requests
    task automatic bring_up();
        #300000;
        pix_rst_n = 1'b1;
        mcu_rst_n = 1'b1;
        wait_ready();
        pix_cycles(300);
    endtask

    // Sweep the acceptance phase of single reads
    task automatic test_latency(input logic [10:0] addr, input string kind);
        longint phases[$];
        longint t_next;
        longint stretch;
        longint accept_time;
        longint accept_edge;
        longint phase;
        int     cycles;
        logic   responded;
        logic   error;
        logic [31:0] data;

        for (longint p = 0; p <= 1500; p++) phases.push_back(p);
        for (longint p = 1510; p < PIX_PERIOD - 1500; p += 10) phases.push_back(p);
        for (longint p = PIX_PERIOD - 1500; p < PIX_PERIOD; p++) phases.push_back(p);

        wait_ready();
        foreach (phases[i]) begin
            t_next  = mcu_time + MCU_PERIOD;
            stretch = phases[i] - phase_of(t_next);
            if (stretch < 0) begin
                stretch += PIX_PERIOD;
            end
            mcu_stretch = stretch;
            #1;
            mcu_req_valid = 1'b1;
            mcu_req_addr  = addr;
            @(mcu_ev);
            accept_time = mcu_time;
            accept_edge = mcu_edges;
            phase = phase_of(accept_time);
            if (!(s_valid && s_ready) || phase != phases[i]) begin
                $display("ERROR: latency setup missed phase %0d (got %0d, accepted %0d)", phases[i], phase, s_valid && s_ready);
            end
            #1;
            mcu_req_valid = 1'b0;
            responded = 1'b0;
            do begin
                @(mcu_ev);
                if (s_rsp_valid && s_rsp_ready) begin
                    responded = 1'b1;
                    error = s_rsp_error;
                    data = s_rsp_data;
                end
            end while (!s_ready);
            cycles = int'(mcu_edges - accept_edge);
            $display("LAT %s phase %0d cycles %0d ns %0d responded %0d error %0d data %0d",
                     kind, phase, cycles, (mcu_time - accept_time) / 1000, responded, error, data);
        end
    endtask

    // Hold the request valid and take reads back to back on a steady clock
    task automatic test_free(input logic [10:0] addr, input string kind, input int count);
        longint accept_time;
        longint accept_edge;

        wait_ready();
        #1;
        mcu_req_valid = 1'b1;
        mcu_req_addr  = addr;
        do begin
            @(mcu_ev);
        end while (!(s_valid && s_ready));
        for (int i = 0; i < count; i++) begin
            accept_time = mcu_time;
            accept_edge = mcu_edges;
            do begin
                @(mcu_ev);
            end while (!s_ready);
            $display("FREE %s phase %0d cycles %0d", kind, phase_of(accept_time), mcu_edges - accept_edge);
        end
        #1;
        mcu_req_valid = 1'b0;
    endtask

    // Single reads after an idle gap on a steady clock
    task automatic test_idle(input logic [10:0] addr, input string kind, input int count);
        longint accept_time;
        longint accept_edge;
        logic   error;

        wait_ready();
        for (int i = 0; i < count; i++) begin
            repeat (2 + (i * 7) % 23) @(mcu_ev);
            #1;
            mcu_req_valid = 1'b1;
            mcu_req_addr  = addr;
            @(mcu_ev);
            if (!(s_valid && s_ready)) $display("ERROR: idle read not accepted");
            accept_time = mcu_time;
            accept_edge = mcu_edges;
            #1;
            mcu_req_valid = 1'b0;
            error = 1'b1;
            do begin
                @(mcu_ev);
                if (s_rsp_valid && s_rsp_ready) error = s_rsp_error;
            end while (!s_ready);
            $display("FREE %s phase %0d cycles %0d error %0d", kind, phase_of(accept_time), mcu_edges - accept_edge, error);
        end
    endtask

    // Fall of pix_rst_n before an mcu edge, request presented at one edge
    task automatic test_reset();
        longint offsets[$] = '{19000, 15000, 10000, 5000, 1000, 100, 1};
        longint fall_time;
        longint edge0;
        string  trace;
        int     accepts;
        int     responses;
        int     first_low;

        foreach (offsets[o]) begin
            for (int present = 0; present <= 5; present++) begin
                wait_ready();
                repeat (3) @(mcu_ev);
                edge0 = mcu_edges;
                fall_time = mcu_time + MCU_PERIOD - offsets[o];
                fork
                    begin
                        #(MCU_PERIOD - offsets[o]);
                        pix_rst_n = 1'b0;
                    end
                join_none
                #1;
                mcu_req_valid = (present == 1);
                mcu_req_addr  = 11'h020;
                trace = "";
                accepts = 0;
                responses = 0;
                first_low = 0;
                for (int k = 1; k <= 8; k++) begin
                    @(mcu_ev);
                    trace = {trace, $sformatf(" E%0d:rdy=%0d", k, s_ready)};
                    if (!s_ready && first_low == 0) begin
                        first_low = k;
                    end
                    if (s_valid && s_ready) begin
                        accepts++;
                        trace = {trace, "/ACCEPT"};
                    end
                    if (s_rsp_valid && s_rsp_ready) begin
                        responses++;
                        trace = {trace, $sformatf("/RSP(err=%0d,data=%0d)", s_rsp_error, s_rsp_data)};
                    end
                    #1;
                    mcu_req_valid = (present == k + 1);
                end
                $display("RESET offset_before_E1 %0d ps present_at E%0d accepts %0d responses %0d ready_first_low E%0d pix_phase_of_fall %0d |%s",
                         offsets[o], present, accepts, responses, first_low, phase_of(fall_time), trace);
                #(300000);
                pix_rst_n = 1'b1;
            end
        end
    endtask

    // mcu_rst_n low for 200 ns across a close, released r after the close
    task automatic test_irq_mcu();
        longint plan_start;
        longint close_time;
        longint release_time;
        longint set_time;
        logic   risen;

        for (longint r = -20000; r <= 240000; r += 500) begin
            @(posedge pix_clk);
            plan_start = $time;
            close_time = plan_start + 39 * PIX_PERIOD;
            release_time = close_time + r;
            fork
                begin
                    #(release_time - 200000 - plan_start);
                    mcu_rst_n = 1'b0;
                    #200000;
                    mcu_rst_n = 1'b1;
                end
            join_none
            repeat (38) @(posedge pix_clk);
            #100;
            pix_valid = 1'b1;
            pix_sof = 1'b1;
            pix_eol = 1'b1;
            pix_eof = 1'b1;
            @(posedge pix_clk);
            if ($time != close_time) $display("ERROR: close at %0d, planned %0d", $time, close_time);
            #100;
            pix_valid = 1'b0;
            pix_sof = 1'b0;
            pix_eol = 1'b0;
            pix_eof = 1'b0;
            risen = 1'b0;
            set_time = 0;
            while ($time < close_time + 1600000) begin
                @(mcu_ev);
                if (mcu_time > release_time && s_irq && !risen) begin
                    risen = 1'b1;
                    set_time = mcu_time - MCU_PERIOD;
                end
            end
            $display("IRQMCU release_after_close %0d ps swap_after_close %0d ps swap_after_release %0d ps edges_release_to_swap %0d mcu_up_rise_after_release %0d ps irq %0d set_edges_after_close %0d",
                     r, swap_time - close_time, swap_time - release_time,
                     edges_between(release_time, swap_time), mcu_up_rise - release_time,
                     risen, risen ? edges_between(close_time, set_time) : -1);
            pix_cycles(120);
        end
    endtask

    // Same as test_irq_mcu with the release placed at a chosen time after an mcu edge
    task automatic test_irq_mcu_phase();
        longint releases[$] = '{60000, 80000, 83000, 84000, 85000, 86000, 90000, 95000, 97000,
                                100000, 103000, 104000, 110000, 120000, 124000};
        longint plan_start;
        longint close_time;
        longint release_time;
        longint set_time;
        longint stretch;
        logic   risen;

        foreach (releases[i]) begin
            for (longint after_edge = 500; after_edge < MCU_PERIOD; after_edge += 1000) begin
                @(mcu_ev);
                @(posedge pix_clk);
                plan_start = $time;
                close_time = plan_start + 39 * PIX_PERIOD;
                release_time = close_time + releases[i];
                stretch = (release_time - mcu_time - MCU_PERIOD - after_edge) % MCU_PERIOD;
                if (stretch < 0) stretch += MCU_PERIOD;
                mcu_stretch = stretch;
                fork
                    begin
                        #(release_time - 200000 - plan_start);
                        mcu_rst_n = 1'b0;
                        #200000;
                        mcu_rst_n = 1'b1;
                    end
                join_none
                repeat (38) @(posedge pix_clk);
                #100;
                pix_valid = 1'b1;
                pix_sof = 1'b1;
                pix_eol = 1'b1;
                pix_eof = 1'b1;
                @(posedge pix_clk);
                #100;
                pix_valid = 1'b0;
                pix_sof = 1'b0;
                pix_eol = 1'b0;
                pix_eof = 1'b0;
                risen = 1'b0;
                set_time = 0;
                while ($time < close_time + 1600000) begin
                    @(mcu_ev);
                    if (mcu_time > release_time && s_irq && !risen) begin
                        risen = 1'b1;
                        set_time = mcu_time - MCU_PERIOD;
                    end
                end
                $display("IRQMCU release_after_close %0d ps release_after_mcu_edge %0d ps swap_after_close %0d ps swap_after_release %0d ps edges_release_to_swap %0d irq %0d set_edges_after_close %0d",
                         releases[i], release_time - edge_times[edge_times.size() - 1 - edges_between(release_time, 64'h7fffffffffffffff)],
                         swap_time - close_time, swap_time - release_time,
                         edges_between(release_time, swap_time),
                         risen, risen ? edges_between(close_time, set_time) : -1);
                pix_cycles(120);
            end
        end
    endtask

    // pix_rst_n falls f after a close
    task automatic test_irq_pix();
        longint plan_start;
        longint close_time;
        longint fall_time;
        longint set_time;
        logic   irq_at_fall;
        logic   request_at_fall;
        logic   risen;
        logic   dropped;
        logic [31:0] data;
        logic   error;
        int     edges_after_fall;

        for (longint f = 100000; f <= 230000; f += 250) begin
            @(posedge pix_clk);
            plan_start = $time;
            close_time = plan_start + 9 * PIX_PERIOD;
            fall_time = close_time + f;
            fork
                begin
                    #(fall_time - plan_start);
                    pix_rst_n = 1'b0;
                    irq_at_fall = mcu_irq;
                    request_at_fall = u_dut.irq_request;
                end
            join_none
            repeat (8) @(posedge pix_clk);
            #100;
            pix_valid = 1'b1;
            pix_sof = 1'b1;
            pix_eol = 1'b1;
            pix_eof = 1'b1;
            @(posedge pix_clk);
            #100;
            pix_valid = 1'b0;
            pix_sof = 1'b0;
            pix_eol = 1'b0;
            pix_eof = 1'b0;
            risen = 1'b0;
            dropped = 1'b0;
            set_time = 0;
            while ($time < fall_time + 300000) begin
                @(mcu_ev);
                if (mcu_time > fall_time) begin
                    if (s_irq && !risen) begin
                        risen = 1'b1;
                        set_time = mcu_time - MCU_PERIOD;
                    end
                    if (irq_at_fall && !s_irq) begin
                        dropped = 1'b1;
                    end
                end
            end
            pix_rst_n = 1'b1;
            wait_ready();
            if (!mcu_irq && risen) dropped = 1'b1;
            read(11'h400, data, error);
            edges_after_fall = risen && !irq_at_fall ? edges_between(fall_time, set_time) : -1;
            $display("IRQPIX fall_after_close %0d ps fall_after_swap %0d ps event_level_at_fall %0d irq_at_fall %0d irq_set_after_fall %0d set_edge_after_fall %0d irq_lost %0d frame_after_reset %08x error %0d",
                     f, fall_time - swap_time, request_at_fall, irq_at_fall, risen && !irq_at_fall,
                     edges_after_fall, dropped, data, error);
            pix_cycles(300);
        end
    endtask

    // pix_rst_n falls d after a bin read is accepted
    task automatic test_read_reset();
        longint close_time;
        longint accept_time;
        longint fall_time;
        longint taken_time;
        logic   error;
        logic [31:0] data;
        int     accepted_edge;
        int     response_edge;

        for (longint d = 250; d <= 300000; d += 500) begin
            send_frame(3, GRAY, close_time);
            pix_cycles(80);
            wait_ready();
            #1;
            mcu_req_valid = 1'b1;
            mcu_req_addr  = 11'h020;
            @(mcu_ev);
            if (!(s_valid && s_ready)) $display("ERROR: read_reset request not accepted");
            accept_time = mcu_time;
            accepted_edge = int'(mcu_edges);
            fall_time = accept_time + d;
            fork
                begin
                    #(d);
                    pix_rst_n = 1'b0;
                end
            join_none
            #1;
            mcu_req_valid = 1'b0;
            do begin
                @(mcu_ev);
            end while (!(s_rsp_valid && s_rsp_ready));
            taken_time = mcu_time;
            response_edge = int'(mcu_edges) - accepted_edge;
            error = s_rsp_error;
            data = s_rsp_data;
            wait ($time >= fall_time);
            $display("READRST fall_after_accept %0d ps in_flight %0d taken_edge %0d error %0d data %0d",
                     d, fall_time < taken_time, response_edge, error, data);
            #300000;
            pix_rst_n = 1'b1;
            wait_ready();
            pix_cycles(300);
        end
    endtask

    // Unused bits of FRAME and INFO
    task automatic test_bits();
        longint close_time;
        logic [31:0] data;
        logic error;

        for (int frame = 0; frame < 3; frame++) begin
            send_frame(2, GRAY, close_time);
            pix_cycles(400);
        end
        read(11'h400, data, error);
        $display("BITS FRAME %08x error %0d bits_31_19 %0d", data, error, data[31:19]);
        read(11'h403, data, error);
        $display("BITS INFO %08x error %0d bits_31_16 %0d", data, error, data[31:16]);
    endtask

    // Tile reset length for a 200 ns port pulse
    longint tile_fall = 0;
    longint tile_rise = 0;
    int     tile_edges_low = 0;

    always @(negedge u_dut.pix_rst) tile_fall = $time;
    always @(posedge u_dut.pix_rst) tile_rise = $time;

    task automatic test_reset_length();
        longint start;
        longint port_fall;
        int     edges;
        int     gated_edges;

        for (int i = 0; i < 40; i++) begin
            @(posedge pix_clk);
            #(50 + i * 181);
            port_fall = $time;
            pix_rst_n = 1'b0;
            #200000;
            pix_rst_n = 1'b1;
            wait (u_dut.pix_rst);
            #1;
            // Count pix_clk edges with t_fall < t <= t_rise
            edges = int'((tile_rise - PIX0) / PIX_PERIOD - (tile_fall - PIX0) / PIX_PERIOD);
            gated_edges = 0;
            foreach (gate_times[g]) begin
                if (gate_times[g] > tile_fall && gate_times[g] <= tile_rise) gated_edges++;
            end
            gate_times.delete();
            $display("RSTLEN port_low 200000 ps port_fall_phase %0d tile_low %0d ps tile_edges_low %0d tile_release_phase %0d tile_gate_edges_low %0d",
                     phase_of(port_fall), tile_rise - tile_fall, edges, phase_of(tile_rise), gated_edges);
            wait_ready();
            pix_cycles(20);
        end
    endtask

    longint gate_times[$];

    always @(posedge u_dut.tile_clk[0]) begin
        gate_times.push_back($time);
    end

    string test;

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "latency";
        bring_up();
        $display("probe: test %s mcu0 %0d", test, mcu0);
        case (test)
            "latency": begin
                test_latency(11'h020, "bin");
                test_latency(11'h403, "status");
            end
            "free": begin
                test_free(11'h120, "bin", 1200);
                test_free(11'h401, "status", 600);
            end
            "idle": begin
                test_idle(11'h220, "bin", 1000);
                test_idle(11'h402, "status", 1000);
            end
            "reset": test_reset();
            "irq_mcu": test_irq_mcu();
            "irq_mcu_phase": test_irq_mcu_phase();
            "irq_pix": test_irq_pix();
            "read_reset": test_read_reset();
            "bits": test_bits();
            "reset_length": test_reset_length();
            default: $display("ERROR: unknown test %s", test);
        endcase
        $display("probe: done at %0d ps", $time);
        $finish;
    end

endmodule
