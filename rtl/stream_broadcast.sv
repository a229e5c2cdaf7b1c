// Stream delay and per-tile broadcast

module stream_broadcast #(
    parameter int TILES = 4,
    parameter int DELAY = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   slot_valid,
    input  logic                   slot_close,
    input  logic                   slot_copy,
    input  logic [10:0]            slot_xpair,
    input  logic [11:0]            slot_y,
    input  logic [29:0]            slot_data0,
    input  logic [29:0]            slot_data1,
    input  logic                   cfg_valid,
    input  logic [TILES-1:0]       cfg_mask,
    input  logic [3:0]             cfg_addr,
    input  logic [31:0]            cfg_data,
    output logic                   slot_ahead,
    output logic [DELAY-1:0]       copy_stage,
    output logic [TILES-1:0]       tile_valid,
    output logic [TILES-1:0]       tile_close,
    output logic [10:0]            tile_xpair [TILES],
    output logic [11:0]            tile_y [TILES],
    output logic [29:0]            tile_data0 [TILES],
    output logic [29:0]            tile_data1 [TILES],
    output logic [TILES-1:0]       tile_cfg_valid,
    output logic [3:0]             tile_cfg_addr [TILES],
    output logic [31:0]            tile_cfg_data [TILES],
    output logic [TILES-1:0]       tile_cfg_copy
);

    logic [DELAY-1:0]       stage_valid;
    logic [DELAY-1:0]       stage_close;
    logic [DELAY-1:0]       stage_copy;
    logic [10:0]            stage_xpair [DELAY];
    logic [11:0]            stage_y [DELAY];
    logic [29:0]            stage_data0 [DELAY];
    logic [29:0]            stage_data1 [DELAY];
    logic [DELAY-1:0]       stage_clk;

    // Delay the slot control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_close <= '0;
            stage_copy  <= '0;
        end else begin
            stage_valid <= {stage_valid[DELAY-2:0], slot_valid};
            stage_close <= {stage_close[DELAY-2:0], slot_close};
            stage_copy  <= {stage_copy[DELAY-2:0], slot_copy};
        end
    end

    // Flag a slot for the root clock gates one stage in
    assign slot_ahead = stage_valid[0] || stage_close[0] || stage_copy[0];

    // Copies still ahead of the broadcast, with the one in pixel_input
    assign copy_stage = {stage_copy[DELAY-2:0], slot_copy};

    // Delay the slot data, each stage gated with the valid before it
    for (genvar stage = 0; stage < DELAY; stage++) begin : g_stage
        logic load;

        if (stage == 0) begin : g_first
            assign load = slot_valid;
        end else begin : g_next
            assign load = stage_valid[stage-1];
        end

        clock_gate u_stage_gate (
            .clk        (clk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (stage_clk[stage])
        );

        logic [10:0] xpair;
        logic [11:0] y;
        logic [29:0] data0;
        logic [29:0] data1;

        if (stage == 0) begin : g_first_data
            always_ff @(posedge stage_clk[stage]) begin
                xpair <= slot_xpair;
                y     <= slot_y;
                data0 <= slot_data0;
                data1 <= slot_data1;
            end
        end else begin : g_next_data
            always_ff @(posedge stage_clk[stage]) begin
                xpair <= stage_xpair[stage-1];
                y     <= stage_y[stage-1];
                data0 <= stage_data0[stage-1];
                data1 <= stage_data1[stage-1];
            end
        end

        assign stage_xpair[stage] = xpair;
        assign stage_y[stage]     = y;
        assign stage_data0[stage] = data0;
        assign stage_data1[stage] = data1;
    end

    // Copy the slot and the configuration bus once per tile
    for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
        logic        slot_clk;
        logic        cfg_clk;
        logic        cfg_write;
        logic [10:0] xpair;
        logic [11:0] y;
        logic [29:0] data0;
        logic [29:0] data1;
        logic [3:0]  addr;
        logic [31:0] data;

        assign cfg_write = cfg_valid && cfg_mask[tile];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tile_valid[tile]     <= 1'b0;
                tile_close[tile]     <= 1'b0;
                tile_cfg_copy[tile]  <= 1'b0;
                tile_cfg_valid[tile] <= 1'b0;
            end else begin
                tile_valid[tile]     <= stage_valid[DELAY-1];
                tile_close[tile]     <= stage_close[DELAY-1];
                tile_cfg_copy[tile]  <= stage_copy[DELAY-1];
                tile_cfg_valid[tile] <= cfg_write;
            end
        end

        clock_gate u_slot_gate (
            .clk        (clk),
            .enable     (stage_valid[DELAY-1]),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            xpair <= stage_xpair[DELAY-1];
            y     <= stage_y[DELAY-1];
            data0 <= stage_data0[DELAY-1];
            data1 <= stage_data1[DELAY-1];
        end

        clock_gate u_cfg_gate (
            .clk        (clk),
            .enable     (cfg_write),
            .test_enable(scan_en),
            .gated_clk  (cfg_clk)
        );

        always_ff @(posedge cfg_clk) begin
            addr <= cfg_addr;
            data <= cfg_data;
        end

        assign tile_xpair[tile]    = xpair;
        assign tile_y[tile]        = y;
        assign tile_data0[tile]    = data0;
        assign tile_data1[tile]    = data1;
        assign tile_cfg_addr[tile] = addr;
        assign tile_cfg_data[tile] = data;
    end

endmodule
