// Pixel input and frame state

module pixel_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ready,
    input  logic        pix_valid,
    input  logic        pix_sof,
    input  logic        pix_eol,
    input  logic        pix_eof,
    input  logic [29:0] pix_data0,
    input  logic [29:0] pix_data1,
    output logic        slot_valid,
    output logic        slot_close,
    output logic        slot_copy,
    output logic [10:0] slot_xpair,
    output logic [11:0] slot_y,
    output logic [29:0] slot_data0,
    output logic [29:0] slot_data1,
    output logic        close_missing_eof,
    output logic        close_short_blanking,
    output logic [1:0]  dropped_frames,
    output logic        stray_pair
);

    localparam logic [8:0] WINDOW_END = 9'd272;

    logic        input_valid;
    logic        input_sof;
    logic        input_eol;
    logic        input_eof;
    logic [29:0] input_data0;
    logic [29:0] input_data1;
    logic        input_clk;
    logic        frame_open;
    logic        frame_short;
    logic [8:0]  window_count;
    logic [10:0] next_xpair;
    logic [11:0] next_y;

    // Register the port flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_sof   <= 1'b0;
            input_eol   <= 1'b0;
            input_eof   <= 1'b0;
        end else begin
            input_valid <= pix_valid;
            input_sof   <= pix_sof;
            input_eol   <= pix_eol;
            input_eof   <= pix_eof;
        end
    end

    // Register the port pixels
    always_ff @(posedge clk) begin
        input_data0 <= pix_data0;
        input_data1 <= pix_data1;
    end

    // Frame state and slot control
    // window_count holds the offset from the last close that was not
    // dropped: 1 to 271 inside the blanking window, 272 in the first cycle
    // after it (the copy cycle of a frame opened inside the window), 0 once
    // the window is over or before the first close.
    always_ff @(posedge clk or negedge rst_n) begin
        logic taken;
        logic in_window;
        logic window_over;
        logic restart;
        logic missing;
        logic short_flag;
        logic counted;
        logic copy;
        logic stray;
        logic [1:0] drops;
        logic open_next;
        logic short_next;

        taken       = input_valid && ready;
        in_window   = window_count != 9'd0 && window_count != WINDOW_END;
        window_over = window_count == WINDOW_END;
        restart     = 1'b0;
        missing     = 1'b0;
        short_flag  = 1'b0;
        counted     = 1'b0;
        stray       = 1'b0;
        drops       = 2'd0;
        copy        = window_over && frame_open;
        open_next   = frame_open;
        short_next  = frame_short;

        if (!rst_n) begin
            frame_open           <= 1'b0;
            frame_short          <= 1'b0;
            window_count         <= '0;
            slot_valid           <= 1'b0;
            slot_close           <= 1'b0;
            slot_copy            <= 1'b0;
            close_missing_eof    <= 1'b0;
            close_short_blanking <= 1'b0;
            dropped_frames       <= '0;
            stray_pair           <= 1'b0;
        end else begin
            if (taken && input_sof) begin
                // Close an open frame before this pair
                if (frame_open) begin
                    if (in_window) begin
                        drops = drops + 2'd1;
                    end else begin
                        restart    = 1'b1;
                        missing    = 1'b1;
                        short_flag = frame_short;
                    end
                end

                // Open the next frame with this pair
                if (frame_open || in_window) begin
                    open_next  = !input_eof;
                    short_next = 1'b1;
                    if (input_eof) begin
                        drops = drops + 2'd1;
                    end
                end else begin
                    counted    = 1'b1;
                    copy       = 1'b1;
                    open_next  = !input_eof;
                    short_next = 1'b0;
                    restart    = input_eof;
                end
            end else if (taken && frame_open) begin
                counted = !in_window;
                if (input_eof) begin
                    open_next = 1'b0;
                    if (in_window) begin
                        drops = drops + 2'd1;
                    end else begin
                        restart    = 1'b1;
                        short_flag = frame_short;
                    end
                end
            end else if (taken) begin
                stray = !in_window;
            end

            // Advance the blanking window
            if (restart) begin
                window_count <= 9'd1;
            end else if (window_over) begin
                window_count <= 9'd0;
            end else if (in_window) begin
                window_count <= window_count + 9'd1;
            end

            frame_open           <= open_next;
            frame_short          <= short_next;
            slot_valid           <= counted;
            slot_close           <= restart;
            slot_copy            <= copy;
            close_missing_eof    <= missing;
            close_short_blanking <= short_flag;
            dropped_frames       <= drops;
            stray_pair           <= stray;
        end
    end

    // Gate the coordinate and pixel registers with the input valid
    clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (input_valid),
        .test_enable(scan_en),
        .gated_clk  (input_clk)
    );

    // Count coordinates from the first pair
    always_ff @(posedge input_clk) begin
        if (input_sof) begin
            slot_xpair <= 11'd0;
            slot_y     <= 12'd0;
            next_xpair <= input_eol ? 11'd0 : 11'd1;
            next_y     <= input_eol ? 12'd1 : 12'd0;
        end else begin
            slot_xpair <= next_xpair;
            slot_y     <= next_y;
            if (input_eol) begin
                next_xpair <= 11'd0;
                next_y     <= (next_y == 12'hFFF) ? next_y : next_y + 12'd1;
            end else begin
                next_xpair <= (next_xpair == 11'h7FF) ? next_xpair : next_xpair + 11'd1;
            end
        end
        slot_data0 <= input_data0;
        slot_data1 <= input_data1;
    end

endmodule
