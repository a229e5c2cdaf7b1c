// Window match for both lanes

module window_match #(
    parameter int WINDOWS = 4
) (
    input  logic                     clk,
    input  logic                     test_enable,
    input  logic                     valid,
    input  logic [10:0]              xpair,
    input  logic [11:0]              y,
    input  logic [WINDOWS-1:0][11:0] window_x0,
    input  logic [WINDOWS-1:0][11:0] window_x1,
    input  logic [WINDOWS-1:0][11:0] window_y0,
    input  logic [WINDOWS-1:0][11:0] window_y1,
    input  logic [WINDOWS-1:0]       window_enable,
    output logic [1:0]               hit,
    output logic [1:0][1:0]          window
);

    logic [WINDOWS-1:0]       row_inside;
    logic [1:0]               any_hold;
    logic [1:0][1:0]          first_hold;
    logic                     match_clk;

    // Compare the line once for both lanes
    always_comb begin
        for (int index = 0; index < WINDOWS; index++) begin
            row_inside[index] = window_enable[index] && (window_y0[index] <= y) && (y <= window_y1[index]);
        end
    end

    // Lane 0 holds the even pixel, lane 1 the odd one
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        localparam logic ODD = (lane == 1);

        logic [11:0]        x;
        logic [WINDOWS-1:0] holds;
        logic [1:0]         first;

        assign x = {xpair, ODD};

        always_comb begin
            for (int index = 0; index < WINDOWS; index++) begin
                holds[index] = row_inside[index] && (window_x0[index] <= x) && (x <= window_x1[index]);
            end
        end

        // Lowest index wins
        always_comb begin
            first = 2'd0;
            for (int index = WINDOWS - 1; index >= 0; index--) begin
                if (holds[index]) begin
                    first = index[1:0];
                end
            end
        end

        assign any_hold[lane] = |holds;
        assign first_hold[lane] = first;
    end

    clock_gate match_gate (
        .clk        (clk),
        .enable     (valid),
        .test_enable(test_enable),
        .gated_clk  (match_clk)
    );

    always_ff @(posedge match_clk) begin
        hit <= any_hold;
        window <= first_hold;
    end

endmodule
