// Histogram tile

module hist_tile #(
    parameter int WINDOWS = 4
) (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        stream_valid,
    input  logic        stream_close,
    input  logic [10:0] stream_xpair,
    input  logic [11:0] stream_y,
    input  logic [29:0] stream_data0,
    input  logic [29:0] stream_data1,
    input  logic        cfg_valid,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_data,
    input  logic        cfg_copy,
    input  logic        read_valid,
    input  logic [7:0]  read_addr,
    output logic        read_data_valid,
    output logic [31:0] read_data,
    output logic        status_busy,
    output logic        status_ready,
    output logic        status_swap,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    logic                     input_valid;
    logic                     input_close;
    logic [10:0]              input_xpair;
    logic [11:0]              input_y;
    logic [1:0][29:0]         input_pixel;
    logic                     input_cfg_valid;
    logic [3:0]               input_cfg_addr;
    logic [31:0]              input_cfg_data;
    logic                     input_cfg_copy;
    logic                     input_read_valid;
    logic [7:0]               input_read_addr;
    logic [3:0]               slot_valid;
    logic [10:0]              slot_xpair;
    logic [11:0]              slot_y;
    logic [1:0][29:0]         slot_pixel;
    logic                     slot_clk;
    logic [2:0]               source;
    logic                     matrix_used;
    logic [2:0]               bin_shift;
    logic [9:0]               bin_offset;
    logic [29:0]              first_matrix;
    logic [10:0]              first_offset;
    logic [29:0]              second_matrix;
    logic [10:0]              second_offset;
    logic [WINDOWS-1:0][11:0] window_x0;
    logic [WINDOWS-1:0][11:0] window_x1;
    logic [WINDOWS-1:0][11:0] window_y0;
    logic [WINDOWS-1:0][11:0] window_y1;
    logic [WINDOWS-1:0]       window_enable;
    logic [1:0]               window_hit;
    logic [1:0][1:0]          window_index;
    logic [1:0][9:0]          first_value;
    logic [1:0][9:0]          second_value;
    logic [1:0]               bin_valid;
    logic [1:0][7:0]          bin_addr;
    logic [1:0][1:0]          update_valid;
    logic [1:0][7:0]          update_bin;
    logic [1:0]               update_clk;
    logic [1:0]               request_valid;
    logic [7:0]               request_addr;
    logic                     request_set;
    logic                     request_clk;
    logic [1:0][1:0][31:0]    bank_data;
    logic [1:0][1:0]          bank_active;
    logic                     read_active;
    logic                     pipeline_active;
    logic                     active_set;
    logic [1:0]               clear_valid;
    logic [7:0]               clear_addr;

    assign scan_out = 2'b00;

    // Register every input at the tile edge
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            input_valid <= 1'b0;
            input_close <= 1'b0;
            input_cfg_valid <= 1'b0;
            input_cfg_copy <= 1'b0;
            input_read_valid <= 1'b0;
        end else begin
            input_valid <= stream_valid;
            input_close <= stream_close;
            input_cfg_valid <= cfg_valid;
            input_cfg_copy <= cfg_copy;
            input_read_valid <= read_valid;
        end
    end

    always_ff @(posedge pix_clk) begin
        input_xpair <= stream_xpair;
        input_y <= stream_y;
        input_pixel[0] <= stream_data0;
        input_pixel[1] <= stream_data1;
        input_cfg_addr <= cfg_addr;
        input_cfg_data <= cfg_data;
        input_read_addr <= read_addr;
    end

    // Configuration
    tile_config #(
        .WINDOWS(WINDOWS)
    ) config_registers (
        .clk          (pix_clk),
        .rst_n        (pix_rst_n),
        .test_enable  (scan_en),
        .write_valid  (input_cfg_valid),
        .write_addr   (input_cfg_addr),
        .write_data   (input_cfg_data),
        .copy         (input_cfg_copy),
        .source       (source),
        .matrix_used  (matrix_used),
        .bin_shift    (bin_shift),
        .bin_offset   (bin_offset),
        .first_matrix (first_matrix),
        .first_offset (first_offset),
        .second_matrix(second_matrix),
        .second_offset(second_offset),
        .window_x0    (window_x0),
        .window_x1    (window_x1),
        .window_y0    (window_y0),
        .window_y1    (window_y1),
        .window_enable(window_enable)
    );

    // Hold the slot while the active configuration loads
    clock_gate slot_gate (
        .clk        (pix_clk),
        .enable     (input_valid),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_xpair <= input_xpair;
        slot_y <= input_y;
        slot_pixel <= input_pixel;
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            slot_valid <= 4'd0;
        end else begin
            slot_valid <= {slot_valid[2:0], input_valid};
        end
    end

    // Window match
    window_match #(
        .WINDOWS(WINDOWS)
    ) windows (
        .clk          (pix_clk),
        .test_enable  (scan_en),
        .valid        (slot_valid[0]),
        .xpair        (slot_xpair),
        .y            (slot_y),
        .window_x0    (window_x0),
        .window_x1    (window_x1),
        .window_y0    (window_y0),
        .window_y1    (window_y1),
        .window_enable(window_enable),
        .hit          (window_hit),
        .window       (window_index)
    );

    // Lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        color_matrix matrix (
            .clk          (pix_clk),
            .test_enable  (scan_en),
            .stage_valid  (slot_valid[2:0]),
            .used         (matrix_used),
            .pixel        (slot_pixel[lane]),
            .first_matrix (first_matrix),
            .first_offset (first_offset),
            .second_matrix(second_matrix),
            .second_offset(second_offset),
            .first_value  (first_value[lane]),
            .second_value (second_value[lane])
        );

        bin_map map (
            .clk         (pix_clk),
            .rst_n       (pix_rst_n),
            .test_enable (scan_en),
            .stage_valid (slot_valid),
            .pixel       (slot_pixel[lane]),
            .hit         (window_hit[lane]),
            .window      (window_index[lane]),
            .first_value (first_value[lane]),
            .second_value(second_value[lane]),
            .source      (source),
            .bin_shift   (bin_shift),
            .bin_offset  (bin_offset),
            .bin_valid   (bin_valid[lane]),
            .bin_addr    (bin_addr[lane])
        );

        // Distribute the bin to both sets of the lane
        always_ff @(posedge pix_clk or negedge pix_rst_n) begin
            if (!pix_rst_n) begin
                update_valid[lane] <= 2'b00;
            end else begin
                update_valid[lane][0] <= bin_valid[lane] && !active_set;
                update_valid[lane][1] <= bin_valid[lane] && active_set;
            end
        end

        clock_gate update_gate (
            .clk        (pix_clk),
            .enable     (bin_valid[lane]),
            .test_enable(scan_en),
            .gated_clk  (update_clk[lane])
        );

        always_ff @(posedge update_clk[lane]) begin
            update_bin[lane] <= bin_addr[lane];
        end

        for (genvar set = 0; set < 2; set++) begin : g_set
            bank_update bank (
                .clk         (pix_clk),
                .rst_n       (pix_rst_n),
                .test_enable (scan_en),
                .update_valid(update_valid[lane][set]),
                .update_bin  (update_bin[lane]),
                .read_valid  (request_valid[set]),
                .read_addr   (request_addr),
                .clear_valid (clear_valid[set]),
                .clear_addr  (clear_addr),
                .read_data   (bank_data[lane][set]),
                .active      (bank_active[lane][set])
            );
        end
    end

    // Send the firmware read to the readable set
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            request_valid <= 2'b00;
            request_set <= 1'b0;
        end else begin
            request_valid[0] <= input_read_valid && active_set;
            request_valid[1] <= input_read_valid && !active_set;
            request_set <= !active_set;
        end
    end

    clock_gate request_gate (
        .clk        (pix_clk),
        .enable     (input_read_valid),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_addr <= input_read_addr;
    end

    read_sum sum (
        .clk            (pix_clk),
        .rst_n          (pix_rst_n),
        .test_enable    (scan_en),
        .request_valid  (|request_valid),
        .request_set    (request_set),
        .lane0_set0     (bank_data[0][0]),
        .lane0_set1     (bank_data[0][1]),
        .lane1_set0     (bank_data[1][0]),
        .lane1_set1     (bank_data[1][1]),
        .read_data_valid(read_data_valid),
        .read_data      (read_data),
        .active         (read_active)
    );

    // Frame control
    assign pipeline_active = input_valid || input_cfg_valid || input_cfg_copy || input_read_valid
                             || (|slot_valid) || (|bin_valid) || (|update_valid) || (|bank_active) || read_active;

    tile_control control (
        .clk            (pix_clk),
        .rst_n          (pix_rst_n),
        .close          (input_close),
        .pipeline_active(pipeline_active),
        .active_set     (active_set),
        .clear_valid    (clear_valid),
        .clear_addr     (clear_addr),
        .status_busy    (status_busy),
        .status_ready   (status_ready),
        .status_swap    (status_swap)
    );

endmodule
