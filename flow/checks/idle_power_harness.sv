// Power window harness

`timescale 1ns / 1ps

module idle_power_harness;

  string saif_path;
  string from_text;
  string to_text;
  real from_ns;
  real to_ns;

  // Dump the design's activity over one window, then stop
  initial begin
    if ($value$plusargs("saif=%s", saif_path)
        && $value$plusargs("window_from_ns=%s", from_text)
        && $value$plusargs("window_to_ns=%s", to_text)) begin
      from_ns = from_text.atoreal();
      to_ns = to_text.atoreal();
      #(from_ns);
      $display("idle_power: activity from %0.1f ns", $realtime);
      $dumpfile(saif_path);
      $dumpvars(0, moorhen_hist_tb.dut);
      #(to_ns - from_ns);
      $display("idle_power: activity to %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

// Bind into the testbench, so that it keeps its own hierarchy
// (moorhen_hist_tb.dut) in the activity file
bind moorhen_hist_tb idle_power_harness window ();
