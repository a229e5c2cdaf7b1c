// Read sum against a 33-bit reference

module read_sum_props (
    input logic        request_valid,
    input logic        request_set,
    input logic [31:0] lane0_set0,
    input logic [31:0] lane0_set1,
    input logic [31:0] lane1_set0,
    input logic [31:0] lane1_set1
);

    logic        clk;
    logic        rst_n = 1'b0;
    logic        read_data_valid;
    logic [31:0] read_data;
    logic        active;
    logic [1:0]  request_delay = 2'b00;
    logic [1:0]  set_delay;
    logic [32:0] exact_sum;
    logic [31:0] sampled;
    logic        sampled_valid = 1'b0;
    logic [31:0] expected;
    logic        expected_valid = 1'b0;

    formal_clock clock (
        .clk(clk)
    );

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
    end

    read_sum dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .request_valid  (request_valid && rst_n),
        .request_set    (request_set),
        .lane0_set0     (lane0_set0),
        .lane0_set1     (lane0_set1),
        .lane1_set0     (lane1_set0),
        .lane1_set1     (lane1_set1),
        .read_data_valid(read_data_valid),
        .read_data      (read_data),
        .active         (active)
    );

    // Reference sum of the chosen set, taken when the lanes hold the data
    assign exact_sum = set_delay[1] ? (33'(lane0_set1) + 33'(lane1_set1)) : (33'(lane0_set0) + 33'(lane1_set0));

    always_ff @(posedge clk) begin
        request_delay <= {request_delay[0], request_valid && rst_n};
        set_delay <= {set_delay[0], request_set};
        sampled_valid <= request_delay[1];
        if (request_delay[1]) begin
            sampled <= (exact_sum > 33'h0_FFFF_FFFF) ? 32'hFFFF_FFFF : exact_sum[31:0];
        end
        expected_valid <= sampled_valid;
        expected <= sampled;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            valid_follows_request : assert (read_data_valid == expected_valid);
            if (expected_valid) begin
                sum_saturates : assert (read_data == expected);
            end
        end
    end

    // Reach the corners around 2^31 and 2^32
    always @(posedge clk) begin
        if (read_data_valid) begin
            all_ones_exact : cover (read_data == 32'hFFFF_FFFF && $past(exact_sum, 2) == 33'h0_FFFF_FFFF);
            all_ones_over : cover (read_data == 32'hFFFF_FFFF && $past(exact_sum, 2) == 33'h1_0000_0000);
            halves_meet : cover (read_data == 32'hFFFF_FFFF && $past(lane0_set0, 2) == 32'h8000_0000 && $past(lane1_set0, 2) == 32'h8000_0000);
            below_half : cover (read_data == 32'h8000_0000 && $past(lane0_set1, 2) == 32'h7FFF_FFFF);
        end
    end

endmodule
