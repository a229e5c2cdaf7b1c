// Tile configuration registers

module tile_config #(
    parameter int WINDOWS = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_enable,
    input  logic                         write_valid,
    input  logic [3:0]                   write_addr,
    input  logic [31:0]                  write_data,
    input  logic                         copy,
    output logic [2:0]                   source,
    output logic                         matrix_used,
    output logic [2:0]                   bin_shift,
    output logic [9:0]                   bin_offset,
    output logic [29:0]                  first_matrix,
    output logic [10:0]                  first_offset,
    output logic [29:0]                  second_matrix,
    output logic [10:0]                  second_offset,
    output logic [WINDOWS-1:0][11:0]     window_x0,
    output logic [WINDOWS-1:0][11:0]     window_x1,
    output logic [WINDOWS-1:0][11:0]     window_y0,
    output logic [WINDOWS-1:0][11:0]     window_y1,
    output logic [WINDOWS-1:0]           window_enable
);

    localparam int WORDS = 6 + 2 * WINDOWS;
    localparam logic [2:0] SOURCE_CHROMA = 3'd4;

    logic [WORDS-1:0]                word_select;
    logic [WORDS-1:0]                word_clk;
    logic [15:0]                     pending_control;
    logic [29:0]                     pending_matrix0;
    logic [29:0]                     pending_matrix1;
    logic [29:0]                     pending_matrix2;
    logic [10:0]                     pending_offset0;
    logic [10:0]                     pending_offset1;
    logic [10:0]                     pending_offset2;
    logic                            pending_chroma;
    logic                            active_clk;

    // Decode the word address
    always_comb begin
        for (int word = 0; word < WORDS; word++) begin
            word_select[word] = write_valid && (write_addr == word[3:0]);
        end
    end

    // Gate each pending word on its own write
    // Run the gated clocks during reset. A reset that is already low when a
    // simulation starts gives no edge, and these registers would keep their
    // random start values.
    for (genvar word = 0; word < WORDS; word++) begin : g_word_gate
        clock_gate gate (
            .clk        (clk),
            .enable     (word_select[word] || !rst_n),
            .test_enable(test_enable),
            .gated_clk  (word_clk[word])
        );
    end

    // Pending CONTROL
    always_ff @(posedge word_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            pending_control <= {10'd0, 3'd4, 3'd0};
        end else begin
            pending_control <= write_data[15:0];
        end
    end

    // Pending MATRIX0 to MATRIX2
    always_ff @(posedge word_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            pending_matrix0 <= {10'd19, 10'd183, 10'd54};
        end else begin
            pending_matrix0 <= write_data[29:0];
        end
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            pending_matrix1 <= {10'd128, 10'h39D, 10'h3E3};
        end else begin
            pending_matrix1 <= write_data[29:0];
        end
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            pending_matrix2 <= {10'h3F4, 10'h38C, 10'd128};
        end else begin
            pending_matrix2 <= write_data[29:0];
        end
    end

    // Pending OFFSET01 and OFFSET2
    always_ff @(posedge word_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            pending_offset0 <= 11'd0;
            pending_offset1 <= 11'd512;
        end else begin
            pending_offset0 <= write_data[10:0];
            pending_offset1 <= write_data[26:16];
        end
    end

    always_ff @(posedge word_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            pending_offset2 <= 11'd512;
        end else begin
            pending_offset2 <= write_data[10:0];
        end
    end

    // Copy pending to active
    assign pending_chroma = pending_control[2:0] == SOURCE_CHROMA;

    clock_gate active_gate (
        .clk        (clk),
        .enable     (copy || !rst_n),
        .test_enable(test_enable),
        .gated_clk  (active_clk)
    );

    // The active copy keeps only the matrix rows that the source uses: row 0
    // for luma, rows 1 and 2 for the chroma pair.
    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            source <= 3'd0;
            matrix_used <= 1'b1;
            bin_shift <= 3'd4;
            bin_offset <= 10'd0;
            first_matrix <= {10'd19, 10'd183, 10'd54};
            first_offset <= 11'd0;
            second_matrix <= {10'h3F4, 10'h38C, 10'd128};
            second_offset <= 11'd512;
        end else begin
            source <= pending_control[2:0];
            matrix_used <= (pending_control[2:0] == 3'd0) || pending_chroma;
            bin_shift <= pending_control[5:3];
            bin_offset <= pending_control[15:6];
            first_matrix <= pending_chroma ? pending_matrix1 : pending_matrix0;
            first_offset <= pending_chroma ? pending_offset1 : pending_offset0;
            second_matrix <= pending_matrix2;
            second_offset <= pending_offset2;
        end
    end

    // Pending and active windows
    for (genvar window = 0; window < WINDOWS; window++) begin : g_window
        logic [23:0] pending_x;
        logic [24:0] pending_y;

        always_ff @(posedge word_clk[6 + 2 * window] or negedge rst_n) begin
            if (!rst_n) begin
                pending_x <= (window == 0) ? {12'd4095, 12'd0} : 24'd0;
            end else begin
                pending_x <= {write_data[27:16], write_data[11:0]};
            end
        end

        always_ff @(posedge word_clk[7 + 2 * window] or negedge rst_n) begin
            if (!rst_n) begin
                pending_y <= (window == 0) ? {1'b1, 12'd4095, 12'd0} : 25'd0;
            end else begin
                pending_y <= {write_data[31], write_data[27:16], write_data[11:0]};
            end
        end

        always_ff @(posedge active_clk or negedge rst_n) begin
            if (!rst_n) begin
                window_x0[window] <= 12'd0;
                window_x1[window] <= (window == 0) ? 12'd4095 : 12'd0;
                window_y0[window] <= 12'd0;
                window_y1[window] <= (window == 0) ? 12'd4095 : 12'd0;
                window_enable[window] <= (window == 0);
            end else begin
                window_x0[window] <= pending_x[11:0];
                window_x1[window] <= pending_x[23:12];
                window_y0[window] <= pending_y[11:0];
                window_y1[window] <= pending_y[23:12];
                window_enable[window] <= pending_y[24];
            end
        end
    end

endmodule
