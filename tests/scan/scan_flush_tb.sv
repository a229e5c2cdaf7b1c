// Scan flush testbench of the tile netlist

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int PERIOD_NS = 40;
    localparam int CHAINS = 2;

    logic pix_clk = 1'b0;
    logic [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire [31:0] read_data;
    wire read_data_valid;
    wire status_busy;
    wire status_ready;
    wire status_swap;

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

    initial begin
        $display("scan_flush_tb: pix_clk period %0d ns", PERIOD_NS);
    end

    scan_shifter #(
        .CHAINS(CHAINS)
    ) shifter (
        .clk(pix_clk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
