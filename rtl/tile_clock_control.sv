// Root clock gates of the tiles

module tile_clock_control #(
    parameter int TILES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             pixel_ready,
    input  logic             slot_ahead,
    input  logic             config_active,
    input  logic [TILES-1:0] read_active,
    input  logic [TILES-1:0] tile_busy,
    output logic [TILES-1:0] tile_clk
);

    // Keep the clock for six cycles after the last activity
    // A slot seen one stage after pixel_input reaches the tile input
    // register five edges later and needs three more edges behind it.
    localparam logic [2:0] HOLD = 3'd6;

    for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
        logic       activity;
        logic [2:0] hold;
        logic       enable;

        assign activity = slot_ahead || config_active || read_active[tile]
                          || tile_busy[tile] || !pixel_ready;

        // Run the tile clock through reset and the clear after it
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                hold   <= HOLD;
                enable <= 1'b1;
            end else begin
                if (activity) begin
                    hold <= HOLD;
                end else if (hold != 3'd0) begin
                    hold <= hold - 3'd1;
                end
                enable <= activity || hold != 3'd0;
            end
        end

        clock_gate u_root_gate (
            .clk        (clk),
            .enable     (enable),
            .test_enable(scan_en),
            .gated_clk  (tile_clk[tile])
        );
    end

endmodule
