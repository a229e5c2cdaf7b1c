// SRAM macro model that keeps one watched word

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] other_data;
    logic [7:0]  watched_addr;
    logic [31:0] initial_value;

    logic [31:0] watched_word;
    logic        started = 1'b0;

    assign B_DOUT = 32'd0;

    // Take the watched word from the proof harness
    assign watched_addr = bank_update_props.watched_addr;
    assign initial_value = bank_update_props.initial_value;

    // Leave other_data undriven, so the solver picks it in every step.
    // Any word but the watched one reads as anything, and so does a read
    // that meets a write to the same word.
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            if (A_ADDR == watched_addr && !(B_MEN && B_WEN && B_ADDR == watched_addr)) begin
                A_DOUT <= started ? watched_word : initial_value;
            end else begin
                A_DOUT <= other_data;
            end
        end
    end

    always_ff @(posedge B_CLK) begin
        started <= 1'b1;
        if (!started) begin
            watched_word <= initial_value;
        end
        if (B_MEN && B_WEN && B_ADDR == watched_addr) begin
            watched_word <= B_DIN;
        end
    end

endmodule
