// Color matrix rows

module color_matrix (
    input  logic        clk,
    input  logic        test_enable,
    input  logic [2:0]  stage_valid,
    input  logic        used,
    input  logic [29:0] pixel,
    input  logic [29:0] first_matrix,
    input  logic [10:0] first_offset,
    input  logic [29:0] second_matrix,
    input  logic [10:0] second_offset,
    output logic [9:0]  first_value,
    output logic [9:0]  second_value
);

    logic [2:0][20:0]   first_product;
    logic [2:0][20:0]   second_product;
    logic [21:0]        first_sum;
    logic [21:0]        second_sum;
    logic [13:0]        first_floor;
    logic [13:0]        second_floor;
    logic signed [14:0] first_scaled;
    logic signed [14:0] second_scaled;
    logic signed [14:0] first_level_offset;
    logic signed [14:0] second_level_offset;
    logic signed [14:0] first_level;
    logic signed [14:0] second_level;
    logic [9:0]         first_clamped;
    logic [9:0]         second_clamped;
    logic [2:0]         stage_enable;
    logic [2:0]         stage_clk;

    // Gate the stages when the source takes no matrix row
    for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
        assign stage_enable[stage] = stage_valid[stage] && used;

        clock_gate gate (
            .clk        (clk),
            .enable     (stage_enable[stage]),
            .test_enable(test_enable),
            .gated_clk  (stage_clk[stage])
        );
    end

    // Products, with the pixel in R, G, B order from the top bits
    for (genvar column = 0; column < 3; column++) begin : g_column
        logic signed [10:0] component;
        logic signed [9:0]  first_coefficient;
        logic signed [9:0]  second_coefficient;
        logic signed [20:0] first_term;
        logic signed [20:0] second_term;

        assign component = {1'b0, pixel[20 - 10 * column +: 10]};
        assign first_coefficient = first_matrix[10 * column +: 10];
        assign second_coefficient = second_matrix[10 * column +: 10];
        assign first_term = first_coefficient * component;
        assign second_term = second_coefficient * component;

        always_ff @(posedge stage_clk[0]) begin
            first_product[column] <= first_term;
            second_product[column] <= second_term;
        end
    end

    // Row sums of the sign-extended products, kept from bit 8 up
    assign first_sum = {first_product[0][20], first_product[0]} + {first_product[1][20], first_product[1]} + {first_product[2][20], first_product[2]};
    assign second_sum = {second_product[0][20], second_product[0]} + {second_product[1][20], second_product[1]} + {second_product[2][20], second_product[2]};

    always_ff @(posedge stage_clk[1]) begin
        first_floor <= first_sum[21:8];
        second_floor <= second_sum[21:8];
    end

    // Scale, add the offset and clamp
    assign first_scaled = {first_floor[13], first_floor};
    assign second_scaled = {second_floor[13], second_floor};
    assign first_level_offset = {{4{first_offset[10]}}, first_offset};
    assign second_level_offset = {{4{second_offset[10]}}, second_offset};
    assign first_level = first_scaled + first_level_offset;
    assign second_level = second_scaled + second_level_offset;

    always_comb begin
        if (first_level < 0) begin
            first_clamped = 10'd0;
        end else if (first_level > 15'sd1023) begin
            first_clamped = 10'd1023;
        end else begin
            first_clamped = first_level[9:0];
        end
    end

    always_comb begin
        if (second_level < 0) begin
            second_clamped = 10'd0;
        end else if (second_level > 15'sd1023) begin
            second_clamped = 10'd1023;
        end else begin
            second_clamped = second_level[9:0];
        end
    end

    always_ff @(posedge stage_clk[2]) begin
        first_value <= first_clamped;
        second_value <= second_clamped;
    end

endmodule
