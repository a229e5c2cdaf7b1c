// Scan flush testbench of the top netlist

`timescale 1ns / 1ps

module scan_flush_top_tb;

    localparam int PERIOD_NS = 40;
    localparam int CHAINS = 11;

    logic pix_clk = 1'b0;
    logic mcu_clk = 1'b0;
    logic [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire mcu_req_ready;
    wire mcu_rsp_valid;
    wire [31:0] mcu_rsp_data;
    wire mcu_rsp_error;
    wire mcu_irq;

    // Functional inputs are held idle and both resets released
    moorhen_hist dut (
        .pix_clk(pix_clk),
        .pix_rst_n(1'b1),
        .pix_valid(1'b0),
        .pix_sof(1'b0),
        .pix_eol(1'b0),
        .pix_eof(1'b0),
        .pix_data0(30'd0),
        .pix_data1(30'd0),
        .pkt_valid(1'b0),
        .pkt_sop(1'b0),
        .pkt_eop(1'b0),
        .pkt_data(8'd0),
        .mcu_clk(mcu_clk),
        .mcu_rst_n(1'b1),
        .mcu_req_valid(1'b0),
        .mcu_req_ready(mcu_req_ready),
        .mcu_req_addr(11'd0),
        .mcu_rsp_valid(mcu_rsp_valid),
        .mcu_rsp_ready(1'b0),
        .mcu_rsp_data(mcu_rsp_data),
        .mcu_rsp_error(mcu_rsp_error),
        .mcu_irq(mcu_irq),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Run both clocks in phase at the tester rate
    always #(PERIOD_NS / 2) pix_clk = ~pix_clk;
    always #(PERIOD_NS / 2) mcu_clk = ~mcu_clk;

    initial begin
        $display("scan_flush_tb: pix_clk and mcu_clk period %0d ns", PERIOD_NS);
    end

    scan_shifter #(
        .CHAINS(CHAINS)
    ) shifter (
        .clk(pix_clk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
