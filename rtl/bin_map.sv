// Bin address map

module bin_map (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [3:0]  stage_valid,
    input  logic [29:0] pixel,
    input  logic        hit,
    input  logic [1:0]  window,
    input  logic [9:0]  first_value,
    input  logic [9:0]  second_value,
    input  logic [2:0]  source,
    input  logic [2:0]  bin_shift,
    input  logic [9:0]  bin_offset,
    output logic        bin_valid,
    output logic [7:0]  bin_addr
);

    localparam logic [2:0] SOURCE_LUMA = 3'd0;
    localparam logic [2:0] SOURCE_RED = 3'd1;
    localparam logic [2:0] SOURCE_GREEN = 3'd2;
    localparam logic [2:0] SOURCE_BLUE = 3'd3;
    localparam logic [2:0] SOURCE_CHROMA = 3'd4;
    localparam logic [2:0] SOURCE_MAX = 3'd5;

    logic [9:0]  red;
    logic [9:0]  green;
    logic [9:0]  blue;
    logic [9:0]  brightest;
    logic [9:0]  channel;
    logic [2:0][9:0] channel_delay;
    logic [1:0]  hit_delay;
    logic [1:0][1:0] window_delay;
    logic [9:0]  value;
    logic [10:0] difference;
    logic [9:0]  above_offset;
    logic [9:0]  shifted;
    logic [5:0]  bin;
    logic        counted;
    logic [3:0]  stage_clk;

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
        clock_gate gate (
            .clk        (clk),
            .enable     (stage_valid[stage]),
            .test_enable(test_enable),
            .gated_clk  (stage_clk[stage])
        );
    end

    // Select the channel value
    assign red = pixel[29:20];
    assign green = pixel[19:10];
    assign blue = pixel[9:0];

    always_comb begin
        brightest = red;
        if (green > brightest) begin
            brightest = green;
        end
        if (blue > brightest) begin
            brightest = blue;
        end
    end

    always_comb begin
        case (source)
            SOURCE_RED: channel = red;
            SOURCE_GREEN: channel = green;
            SOURCE_BLUE: channel = blue;
            SOURCE_MAX: channel = brightest;
            default: channel = red;
        endcase
    end

    // Align with the color matrix
    always_ff @(posedge stage_clk[0]) begin
        channel_delay[0] <= channel;
    end

    always_ff @(posedge stage_clk[1]) begin
        channel_delay[1] <= channel_delay[0];
        hit_delay[0] <= hit;
        window_delay[0] <= window;
    end

    always_ff @(posedge stage_clk[2]) begin
        channel_delay[2] <= channel_delay[1];
        hit_delay[1] <= hit_delay[0];
        window_delay[1] <= window_delay[0];
    end

    // Offset, shift and limit the bin
    assign value = (source == SOURCE_LUMA) ? first_value : channel_delay[2];
    assign difference = {1'b0, value} - {1'b0, bin_offset};
    assign above_offset = difference[10] ? 10'd0 : difference[9:0];
    assign shifted = above_offset >> bin_shift;
    assign bin = (|shifted[9:6]) ? 6'd63 : shifted[5:0];

    assign counted = hit_delay[1] && (source <= SOURCE_MAX);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
        end else begin
            bin_valid <= stage_valid[3] && counted;
        end
    end

    always_ff @(posedge stage_clk[3]) begin
        if (source == SOURCE_CHROMA) begin
            bin_addr <= {first_value[9:6], second_value[9:6]};
        end else begin
            bin_addr <= {window_delay[1], bin};
        end
    end

endmodule
