// Two-port SRAM wrapper

module sram_2p_256x32 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data
);

    logic [31:0] port_b_data;

    // Port A reads, port B writes
    RM_IHPSG13_2P_256x32_c2_bm_bist macro (
        .A_CLK      (clk),
        .A_MEN      (read_enable),
        .A_WEN      (1'b0),
        .A_REN      (1'b1),
        .A_ADDR     (read_addr),
        .A_DIN      (32'd0),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  (32'd0),
        .B_CLK      (clk),
        .B_MEN      (write_enable),
        .B_WEN      (1'b1),
        .B_REN      (1'b0),
        .B_ADDR     (write_addr),
        .B_DIN      (write_data),
        .B_DLY      (1'b1),
        .B_DOUT     (port_b_data),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN (32'd0),
        .B_BIST_BM  (32'd0)
    );

    // The macro has no conflict handling, so a read of the word that is
    // written at the same edge returns undefined data.
    always @(posedge clk) begin
        if (read_enable && write_enable) begin
            same_word_access : assert (read_addr != write_addr);
        end
    end

endmodule
