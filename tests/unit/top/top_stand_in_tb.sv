// Top-level unit test with the tile stand-in

`timescale 1ps / 1ps

module top_stand_in_tb;

    localparam int PIX_HALF = 3636;
    localparam int MCU_HALF = 10000;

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
    logic        pkt_valid = 1'b0;
    logic        pkt_sop = 1'b0;
    logic        pkt_eop = 1'b0;
    logic [7:0]  pkt_data = '0;
    logic        mcu_req_valid = 1'b0;
    logic        mcu_req_ready;
    logic [10:0] mcu_req_addr = '0;
    logic        mcu_rsp_valid;
    logic        mcu_rsp_ready = 1'b1;
    logic [31:0] mcu_rsp_data;
    logic        mcu_rsp_error;
    logic        mcu_irq;
    logic [10:0] scan_out;

    int          cycle = 0;
    int          errors = 0;
    int          checks = 0;
    string       test_name;

    moorhen_hist u_dut (
        .pix_clk      (pix_clk),
        .pix_rst_n    (pix_rst_n),
        .pix_valid    (pix_valid),
        .pix_sof      (pix_sof),
        .pix_eol      (pix_eol),
        .pix_eof      (pix_eof),
        .pix_data0    (pix_data0),
        .pix_data1    (pix_data1),
        .pkt_valid    (pkt_valid),
        .pkt_sop      (pkt_sop),
        .pkt_eop      (pkt_eop),
        .pkt_data     (pkt_data),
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

    // Run both clocks, the mcu clock at a phase from the command line
    initial begin
        int phase;
        if (!$value$plusargs("mcu_phase=%d", phase)) begin
            phase = 1234;
        end
        #(phase);
        forever #(MCU_HALF) mcu_clk = !mcu_clk;
    end

    always #(PIX_HALF) pix_clk = !pix_clk;

    always @(posedge pix_clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        $display("ERROR %0t ps (cycle %0d): %s", $time, cycle, message);
        errors++;
    endtask

    // -----------------------------------------------------------------
    // Clock gating checker on every tile

    localparam int HISTORY = 16;

    logic [3:0]  tile_activity;
    logic [3:0]  tile_busy;
    int          edge_count [4];
    logic        check_gating = 1'b0;

    assign tile_activity[0] = u_dut.tile_valid[0] || u_dut.tile_close[0] || u_dut.tile_cfg_valid[0]
                              || u_dut.tile_cfg_copy[0] || u_dut.read_valid[0];
    assign tile_activity[1] = u_dut.tile_valid[1] || u_dut.tile_close[1] || u_dut.tile_cfg_valid[1]
                              || u_dut.tile_cfg_copy[1] || u_dut.read_valid[1];
    assign tile_activity[2] = u_dut.tile_valid[2] || u_dut.tile_close[2] || u_dut.tile_cfg_valid[2]
                              || u_dut.tile_cfg_copy[2] || u_dut.read_valid[2];
    assign tile_activity[3] = u_dut.tile_valid[3] || u_dut.tile_close[3] || u_dut.tile_cfg_valid[3]
                              || u_dut.tile_cfg_copy[3] || u_dut.read_valid[3];
    assign tile_busy = u_dut.tile_busy;
    assign edge_count[0] = u_dut.u_tile0.edge_count;
    assign edge_count[1] = u_dut.u_tile1.edge_count;
    assign edge_count[2] = u_dut.u_tile2.edge_count;
    assign edge_count[3] = u_dut.u_tile3.edge_count;

    // Cycle n is the cycle that ends with edge n. Each bit records whether
    // the tile clock had that edge, and whether the tile inputs held
    // something to capture at it.
    logic [HISTORY-1:0] edge_history [4];
    logic [HISTORY-1:0] capture_history [4];
    logic [HISTORY-1:0] busy_history [4];
    int                 last_edge [4];
    int                 quiet_cycles [4];
    int                 gated_edges [4];

    always @(negedge pix_clk) begin
        for (int tile = 0; tile < 4; tile++) begin
            logic had_edge;
            had_edge = edge_count[tile] != last_edge[tile];
            last_edge[tile] = edge_count[tile];
            edge_history[tile]    = {edge_history[tile][HISTORY-2:0], had_edge};
            capture_history[tile] = {capture_history[tile][HISTORY-2:0], tile_activity[tile]};
            busy_history[tile]    = {busy_history[tile][HISTORY-2:0], tile_busy[tile]};
            quiet_cycles[tile]    = had_edge ? 0 : quiet_cycles[tile] + 1;
            if (had_edge) begin
                gated_edges[tile]++;
            end

            if (check_gating && pix_rst_n) begin
                // Inputs seen four negedges ago were captured three edges ago;
                // that edge needs two edges before it and three after it
                if (capture_history[tile][4]) begin
                    checks++;
                    if (edge_history[tile][5:0] != 6'b111111) begin
                        fail($sformatf("tile %0d captured on a clock that was not running, edges %06b",
                                       tile, edge_history[tile][5:0]));
                    end
                end
                if (busy_history[tile][2] && !edge_history[tile][0]) begin
                    fail($sformatf("tile %0d clock stopped while busy", tile));
                end
            end
        end
    end

    initial begin
        for (int tile = 0; tile < 4; tile++) begin
            edge_history[tile]    = '0;
            capture_history[tile] = '0;
            busy_history[tile]    = '0;
            last_edge[tile]       = 0;
            quiet_cycles[tile]    = 0;
            gated_edges[tile]     = 0;
        end
    end

    // -----------------------------------------------------------------
    // Pixel and packet drivers

    task automatic pix_wait(input int count);
        repeat (count) @(negedge pix_clk);
    endtask

    // Drive one pair so that it is sampled at the next edge
    task automatic pix_pair(input logic valid, input logic sof, input logic eol, input logic eof);
        @(negedge pix_clk);
        pix_valid = valid;
        pix_sof   = sof;
        pix_eol   = eol;
        pix_eof   = eof;
        pix_data0 = $urandom();
        pix_data1 = $urandom();
        @(posedge pix_clk);
        #1;
        pix_valid = 1'b0;
        pix_data0 = $urandom();
        pix_sof   = $urandom_range(0, 1);
        pix_eol   = $urandom_range(0, 1);
        pix_eof   = $urandom_range(0, 1);
    endtask

    // Send a frame and return the cycle of its last pair
    task automatic pix_frame(input int lines, input int pairs, input logic with_eof,
                             output int last_cycle);
        for (int line = 0; line < lines; line++) begin
            for (int pair = 0; pair < pairs; pair++) begin
                pix_pair(1'b1, line == 0 && pair == 0, pair == pairs - 1,
                         with_eof && line == lines - 1 && pair == pairs - 1);
                last_cycle = cycle;
            end
        end
    endtask

    function automatic logic [7:0] crc8(input logic [7:0] bytes [$]);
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

    // Send a packet writing words from register 1, return the cycle of its last byte
    task automatic pkt_send(input logic [3:0] mask, input logic [31:0] words [$], output int last_cycle);
        logic [7:0] bytes [$];
        bytes = {};
        bytes.push_back({4'd1, mask});
        foreach (words[index]) begin
            for (int part = 0; part < 4; part++) begin
                bytes.push_back(words[index][8*part +: 8]);
            end
        end
        bytes.push_back(crc8(bytes));
        foreach (bytes[index]) begin
            @(negedge pix_clk);
            pkt_valid = 1'b1;
            pkt_sop   = index == 0;
            pkt_eop   = index == bytes.size() - 1;
            pkt_data  = bytes[index];
            @(posedge pix_clk);
            #1;
            last_cycle = cycle;
            pkt_valid = 1'b0;
            pkt_sop   = 1'b0;
            pkt_eop   = 1'b0;
        end
    endtask

    // -----------------------------------------------------------------
    // Read channel agent and checker

    typedef struct {
        logic [10:0] addr;
        time         accepted;
    } request_t;

    request_t    outstanding [$];
    int          responses = 0;
    logic [31:0] last_data;
    logic        last_error;
    int          ready_edges = 0;

    always @(posedge mcu_clk) begin
        if (mcu_req_valid && mcu_req_ready) begin
            outstanding.push_back('{mcu_req_addr, $time});
        end
        if (mcu_rsp_valid && mcu_rsp_ready) begin
            responses++;
            last_data  = mcu_rsp_data;
            last_error = mcu_rsp_error;
            if (outstanding.size() == 0) begin
                fail("response without a request");
            end else begin
                void'(outstanding.pop_front());
            end
            if (mcu_rsp_error && mcu_rsp_data != 32'd0) begin
                fail("error response with data");
            end
        end
        if (mcu_req_ready) begin
            ready_edges++;
        end
    end

    // Read one word, waiting at most a bound for ready and response
    task automatic mcu_read(input logic [10:0] addr, output logic [31:0] data, output logic error);
        int count;
        int wait_edges;
        @(negedge mcu_clk);
        mcu_req_valid = 1'b1;
        mcu_req_addr  = addr;
        wait_edges = 0;
        while (!(mcu_req_ready)) begin
            @(negedge mcu_clk);
            wait_edges++;
            if (wait_edges > 2000) begin
                fail("mcu_req_ready never rose");
                mcu_req_valid = 1'b0;
                return;
            end
        end
        @(posedge mcu_clk);
        #1;
        mcu_req_valid = 1'b0;
        count = responses;
        wait_edges = 0;
        while (responses == count) begin
            @(posedge mcu_clk);
            #1;
            wait_edges++;
            if (wait_edges > 200) begin
                fail("no response");
                return;
            end
        end
        data  = last_data;
        error = last_error;
    endtask

    task automatic wait_ready();
        int wait_edges;
        wait_edges = 0;
        while (!mcu_req_ready) begin
            @(posedge mcu_clk);
            wait_edges++;
            if (wait_edges > 2000) begin
                fail("ready did not rise");
                return;
            end
        end
    endtask

    task automatic reset_both();
        pix_rst_n = 1'b0;
        mcu_rst_n = 1'b0;
        #(300000);
        pix_rst_n = 1'b1;
        #(7000);
        mcu_rst_n = 1'b1;
        wait_ready();
    endtask

    `include "top_stand_in_tests.svh"

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "boundary";
        end
        $display("top_stand_in_tb: test %s", test_name);
        case (test_name)
            "boundary": run_boundary();
            "gating":   run_gating();
            "reset":    run_reset();
            "irq":      run_irq();
            default:    fail({"unknown test ", test_name});
        endcase

        for (int tile = 0; tile < 4; tile++) begin
            if (u_dut.u_tile0.protocol_errors != 0 || u_dut.u_tile1.protocol_errors != 0
                || u_dut.u_tile2.protocol_errors != 0 || u_dut.u_tile3.protocol_errors != 0) begin
                fail("tile stand-in saw a protocol error");
                break;
            end
        end
        $display("top_stand_in_tb: %s: %0d checks, %0d errors", test_name, checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("top_stand_in_tb: %s: PASS", test_name);
        end else begin
            $display("top_stand_in_tb: %s: FAIL", test_name);
        end
        $finish;
    end

endmodule
