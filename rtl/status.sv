// Frame status, counts and swap event

module status #(
    parameter int TILES   = 4,
    parameter int WINDOWS = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             mcu_up,
    input  logic             close,
    input  logic             close_missing_eof,
    input  logic             close_short_blanking,
    input  logic [1:0]       dropped_frames,
    input  logic             stray_pair,
    input  logic             tile_swap,
    input  logic [TILES-1:0] tile_ready,
    input  logic             irq_ack,
    output logic             pixel_ready,
    output logic [31:0]      frame_word,
    output logic [31:0]      stream_word,
    output logic [31:0]      info_word,
    output logic             irq_request
);

    logic        swap_seen;
    logic        pending_missing_eof;
    logic        pending_short_blanking;
    logic [15:0] frame_number;
    logic        frame_missing_eof;
    logic        frame_short_blanking;
    logic        frame_valid;
    logic [15:0] dropped_count;
    logic [15:0] stray_count;
    logic        irq_ack_seen;
    logic        irq_pending;
    logic        count_clk;

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] step);
        logic [16:0] sum;
        sum = {1'b0, count} + {15'd0, step};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    sync_2ff u_irq_ack_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (irq_ack),
        .q    (irq_ack_seen)
    );

    // Keep the flags of a close until its tiles swap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_ready            <= 1'b0;
            swap_seen              <= 1'b0;
            pending_missing_eof    <= 1'b0;
            pending_short_blanking <= 1'b0;
            frame_number           <= '0;
            frame_missing_eof      <= 1'b0;
            frame_short_blanking   <= 1'b0;
            frame_valid            <= 1'b0;
        end else begin
            pixel_ready <= &tile_ready;
            swap_seen   <= tile_swap;

            if (close) begin
                pending_missing_eof    <= close_missing_eof;
                pending_short_blanking <= close_short_blanking;
            end

            if (swap_seen) begin
                frame_number         <= frame_number + 16'd1;
                frame_missing_eof    <= pending_missing_eof;
                frame_short_blanking <= pending_short_blanking;
                frame_valid          <= 1'b1;
            end
        end
    end

    // Count dropped frames and stray pairs
    // Run the gated clock during reset. A reset that is already low when a
    // simulation starts gives no edge, and these registers would keep their
    // random start values.
    clock_gate u_count_gate (
        .clk        (clk),
        .enable     (dropped_frames != 2'd0 || stray_pair || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= '0;
            stray_count   <= '0;
        end else begin
            dropped_count <= saturating_add(dropped_count, dropped_frames);
            stray_count   <= saturating_add(stray_count, {1'b0, stray_pair});
        end
    end

    // Send each swap to the mcu side over a four-phase handshake
    // A swap that arrives while the handshake is busy waits in irq_pending.
    always_ff @(posedge clk or negedge rst_n) begin
        logic event_now;

        event_now = swap_seen || irq_pending;

        if (!rst_n) begin
            irq_request <= 1'b0;
            irq_pending <= 1'b0;
        end else if (!mcu_up) begin
            irq_request <= 1'b0;
            irq_pending <= 1'b0;
        end else begin            if (irq_request && irq_ack_seen) begin
                irq_request <= 1'b0;
                irq_pending <= event_now;
            end else if (!irq_request && !irq_ack_seen && event_now) begin
                irq_request <= 1'b1;
                irq_pending <= 1'b0;
            end else begin
                irq_pending <= event_now;
            end
        end
    end

    assign frame_word  = {13'd0, frame_valid, frame_short_blanking, frame_missing_eof, frame_number};
    assign stream_word = {stray_count, dropped_count};
    assign info_word   = {16'd0, 8'd64, 4'(WINDOWS), 4'(TILES)};

endmodule
