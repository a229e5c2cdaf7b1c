// Top-level smoke test with the real tile

`timescale 1ps / 1ps

module top_real_tile_smoke_tb;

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
    logic        mcu_req_ready;
    logic [10:0] mcu_req_addr = '0;
    logic        mcu_rsp_valid;
    logic [31:0] mcu_rsp_data;
    logic        mcu_rsp_error;
    logic        mcu_irq;
    logic [10:0] scan_out;
    int          cycle = 0;
    int          release_cycle = 0;
    int          errors = 0;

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
        .mcu_rsp_ready(1'b1),
        .mcu_rsp_data (mcu_rsp_data),
        .mcu_rsp_error(mcu_rsp_error),
        .mcu_irq      (mcu_irq),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (11'd0),
        .scan_out     (scan_out)
    );

    always #3636 pix_clk = !pix_clk;
    initial begin
        #1234;
        forever #10000 mcu_clk = !mcu_clk;
    end
    always @(posedge pix_clk) begin
        cycle <= cycle + 1;
    end

    int slots_sent = 0;

    always @(posedge pix_clk) begin
        if (u_dut.tile_valid[0]) begin
            slots_sent++;
        end
    end

    task automatic read(input logic [10:0] addr, output logic [31:0] data, output logic error);
        @(negedge mcu_clk);
        mcu_req_valid = 1'b1;
        mcu_req_addr  = addr;
        do begin
            @(posedge mcu_clk);
        end while (!mcu_req_ready);
        #1;
        mcu_req_valid = 1'b0;
        do begin
            @(posedge mcu_clk);
        end while (!mcu_rsp_valid);
        data  = mcu_rsp_data;
        error = mcu_rsp_error;
    endtask

    logic [31:0] data;
    logic        error;
    int          total;

    initial begin
        #300000;
        pix_rst_n = 1'b1;
        release_cycle = cycle;
        mcu_rst_n = 1'b1;
        wait (u_dut.pixel_ready);
        $display("smoke: pixel side ready %0d cycles after the reset release", cycle - release_cycle);
        if (cycle - release_cycle > 278) begin
            $display("ERROR: ready later than pairs are taken");
            errors++;
        end
        repeat (30) @(negedge pix_clk);

        // One frame of 4 lines of 8 pairs, all pixels gray
        for (int line = 0; line < 4; line++) begin
            for (int pair = 0; pair < 8; pair++) begin
                @(negedge pix_clk);
                pix_valid = 1'b1;
                pix_sof   = line == 0 && pair == 0;
                pix_eol   = pair == 7;
                pix_eof   = line == 3 && pair == 7;
                pix_data0 = {10'd512, 10'd512, 10'd512};
                pix_data1 = {10'd512, 10'd512, 10'd512};
            end
        end
        @(negedge pix_clk);
        pix_valid = 1'b0;
        repeat (400) @(negedge pix_clk);

        read(11'h400, data, error);
        $display("smoke: FRAME %08x error %0d irq %0d", data, error, mcu_irq);
        if (data != 32'h0004_0001) begin
            $display("ERROR: FRAME after one frame");
            errors++;
        end
        total = 0;
        for (int tile = 0; tile < 4; tile++) begin
            for (int bin = 0; bin < 256; bin++) begin
                read(11'((tile << 8) | bin), data, error);
                if (data != 0) begin
                    $display("smoke: tile %0d bin %0d = %0d", tile, bin, data);
                end
                if (tile == 0) begin
                    total += data;
                end
            end
        end
        $display("smoke: tile 0 counted %0d pixels of %0d slots", total, slots_sent);
        if (total != 64) begin
            $display("ERROR: tile 0 counted %0d of 64 pixels", total);
            errors++;
        end
        read(11'h403, data, error);
        $display("smoke: INFO %08x", data);
        if (errors == 0) begin
            $display("smoke: PASS");
        end else begin
            $display("smoke: FAIL");
        end
        $finish;
    end

endmodule
