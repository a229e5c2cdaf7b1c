// Two-lane read sum

module read_sum (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        request_valid,
    input  logic        request_set,
    input  logic [31:0] lane0_set0,
    input  logic [31:0] lane0_set1,
    input  logic [31:0] lane1_set0,
    input  logic [31:0] lane1_set1,
    output logic        read_data_valid,
    output logic [31:0] read_data,
    output logic        active
);

    logic [2:0]  pending_valid;
    logic [1:0]  pending_set;
    logic [31:0] lane0;
    logic [31:0] lane1;
    logic [32:0] total;
    logic        select_clk;
    logic        result_clk;

    // Follow the request to the data registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 3'b000;
            pending_set <= 2'b00;
            read_data_valid <= 1'b0;
        end else begin
            pending_valid <= {pending_valid[1:0], request_valid};
            pending_set <= {pending_set[0], request_set};
            read_data_valid <= pending_valid[2];
        end
    end

    // Register the chosen set of both lanes
    // The lanes come from bank registers under the north and south SRAM rows,
    // so the set select and the add get a cycle each.
    clock_gate select_gate (
        .clk        (clk),
        .enable     (pending_valid[1]),
        .test_enable(test_enable),
        .gated_clk  (select_clk)
    );

    always_ff @(posedge select_clk) begin
        lane0 <= pending_set[1] ? lane0_set1 : lane0_set0;
        lane1 <= pending_set[1] ? lane1_set1 : lane1_set0;
    end

    // Add both lanes and saturate
    assign total = {1'b0, lane0} + {1'b0, lane1};

    // Run the gated clock during reset. A reset that is already low when a
    // simulation starts gives no edge, and these registers would keep their
    // random start values.
    clock_gate result_gate (
        .clk        (clk),
        .enable     (pending_valid[2] || !rst_n),
        .test_enable(test_enable),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end else begin
            read_data <= total[32] ? 32'hFFFF_FFFF : total[31:0];
        end
    end

    assign active = request_valid || (|pending_valid) || read_data_valid;

endmodule
