// Tile clock gate probe
// Bind a probe into every gate cell. The gates inside a tile (u_tile0 to
// u_tile3) report their edges while the stream is quiet. Instance names are
// the same in the RTL and the flattened mutant netlist, apart from the
// escape characters, which are dropped.
module tile_gate_probe (
  input wire GCLK
);

  int tile = -1;
  bit read_path = 1'b0;
  string name = "";
  int last_read = -1;

  // Find the first place of a part in a text, or -1
  function automatic int place(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string text, string part);
    return place(text, part) >= 0;
  endfunction

  // Take the tile number and the gate's name from the instance path
  initial begin
    string path;
    int start;
    path = $sformatf("%m");
    start = -1;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_tile" && path[i + 6] >= "0" && path[i + 6] <= "3"
          && path[i + 7] == ".") begin
        tile = int'(path[i + 6]) - 48;
        start = i + 8;
      end
    end

    // Keep the part between the tile and the probe itself
    if (tile >= 0) begin
      for (int i = start; i < path.len(); i++) begin
        if (path[i] != "\\" && path[i] != " ") begin
          name = {name, string'(path[i])};
        end
      end
      if (contains(name, ".tile_gate_probe")) begin
        name = name.substr(0, place(name, ".tile_gate_probe") - 1);
      end

      // The read path serves bin reads, which need no stream
      read_path = contains(name, "request_gate") || contains(name, "data_gate")
                  || contains(name, "select_gate") || contains(name, "result_gate");
      moorhen_hist_tb.tile_gate_found(tile, read_path);

      // Follow the gate only while the stream is quiet
      forever begin
        wait (moorhen_hist_tb.stream_quiet);
        @(posedge GCLK);
        last_read = moorhen_hist_tb.tile_gate_edge(tile, name, read_path, last_read);
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 tile_gate_probe tile_gate_probe (.GCLK(GCLK));
