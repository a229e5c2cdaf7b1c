// Root clock gate probe
// Bind a probe into every gate cell. Only the four root gates report, found by
// their instance names (g_tile[N] and u_root_gate), which the RTL and the
// mutant netlist keep. The gate-level builds of the sign-off command inline
// the cells, so there no gate reports and the run fails.
module root_gate_probe (
  input wire GCLK
);

  int tile = -1;

  // Take the tile number from the instance name
  initial begin
    string path;
    int number;
    path = $sformatf("%m");
    number = -1;
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_tile[" && path[i + 8] == "]") begin
        number = int'(path[i + 7]) - 48;
      end
    end
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_root_gate" && number >= 0 && number < 4) begin
        tile = number;
      end
    end

    // Follow only a root gate, since the local gates are many
    if (tile >= 0) begin
      moorhen_hist_tb.gate_found[tile] = 1'b1;
      forever begin
        @(posedge GCLK);
        moorhen_hist_tb.root_gate_edge(tile);
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 root_gate_probe root_gate_probe (.GCLK(GCLK));
