// Four-state reset check
`timescale 1ns/1ps
module reset_x_tb;
  reg pix_clk = 1'b0;
  reg mcu_clk = 1'b0;
`ifdef XCHECK_NO_RESET
  reg pix_rst_n = 1'b1;
  reg mcu_rst_n = 1'b1;
`else
  reg pix_rst_n = 1'b0;
  reg mcu_rst_n = 1'b0;
`endif
  reg pix_valid = 1'b0;
  reg pix_sof = 1'b0;
  reg pix_eol = 1'b0;
  reg pix_eof = 1'b0;
  reg [29:0] pix_data0 = 30'd0;
  reg [29:0] pix_data1 = 30'd0;
  reg pkt_valid = 1'b0;
  reg pkt_sop = 1'b0;
  reg pkt_eop = 1'b0;
  reg [7:0] pkt_data = 8'd0;
  reg mcu_req_valid = 1'b0;
  reg [10:0] mcu_req_addr = 11'd0;
  reg mcu_rsp_ready = 1'b0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [10:0] scan_in = 11'd0;
  wire mcu_req_ready;
  wire mcu_rsp_valid;
  wire [31:0] mcu_rsp_data;
  wire mcu_rsp_error;
  wire mcu_irq;
  wire [10:0] scan_out;
  integer errors = 0;
  integer cycle;

  always #3.636 pix_clk = ~pix_clk;
  always #10.0 mcu_clk = ~mcu_clk;

  moorhen_hist dut (
    .pix_clk(pix_clk), .pix_rst_n(pix_rst_n), .pix_valid(pix_valid), .pix_sof(pix_sof),
    .pix_eol(pix_eol), .pix_eof(pix_eof), .pix_data0(pix_data0), .pix_data1(pix_data1),
    .pkt_valid(pkt_valid), .pkt_sop(pkt_sop), .pkt_eop(pkt_eop), .pkt_data(pkt_data),
    .mcu_clk(mcu_clk), .mcu_rst_n(mcu_rst_n), .mcu_req_valid(mcu_req_valid),
    .mcu_req_ready(mcu_req_ready), .mcu_req_addr(mcu_req_addr), .mcu_rsp_valid(mcu_rsp_valid),
    .mcu_rsp_ready(mcu_rsp_ready), .mcu_rsp_data(mcu_rsp_data), .mcu_rsp_error(mcu_rsp_error),
    .mcu_irq(mcu_irq), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // check one control output
  task check_known(input [255:0] name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        $display("XCHECK FAIL %0s is %b at %0t", name, value, $time);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    $display("XCHECK resets asserted");

    // hold both resets for the specified minimum
    #200;
    pix_rst_n = 1'b1;
    mcu_rst_n = 1'b1;
    $display("XCHECK resets released at %0t", $time);

    // wait out the clear after reset, checking every mcu cycle
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge mcu_clk);
      check_known("mcu_req_ready", mcu_req_ready);
      check_known("mcu_rsp_valid", mcu_rsp_valid);
      check_known("mcu_rsp_error", mcu_rsp_error);
      check_known("mcu_irq", mcu_irq);
      check_known("u_tile0.status_busy", dut.\u_tile0.status_busy );
      check_known("u_tile1.status_busy", dut.\u_tile1.status_busy );
      check_known("u_tile2.status_busy", dut.\u_tile2.status_busy );
      check_known("u_tile3.status_busy", dut.\u_tile3.status_busy );
      check_known("u_tile0.status_ready", dut.\u_tile0.status_ready );
      check_known("u_tile1.status_ready", dut.\u_tile1.status_ready );
      check_known("u_tile2.status_ready", dut.\u_tile2.status_ready );
      check_known("u_tile3.status_ready", dut.\u_tile3.status_ready );
      check_known("u_tile0.status_swap", dut.\u_tile0.status_swap );
      check_known("u_tile0.read_data_valid", dut.\u_tile0.read_data_valid );
    end
    $display("XCHECK checked 200 mcu cycles after release");
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", errors);
    end
    $finish;
  end
endmodule
