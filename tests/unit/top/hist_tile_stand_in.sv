// Behavioural stand-in of the histogram tile for the top unit tests

module hist_tile #(
    parameter int WINDOWS = 4
) (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        stream_valid,
    input  logic        stream_close,
    input  logic [10:0] stream_xpair,
    input  logic [11:0] stream_y,
    input  logic [29:0] stream_data0,
    input  logic [29:0] stream_data1,
    input  logic        cfg_valid,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_data,
    input  logic        cfg_copy,
    input  logic        read_valid,
    input  logic [7:0]  read_addr,
    output logic        read_data_valid,
    output logic [31:0] read_data,
    output logic        status_busy,
    output logic        status_ready,
    output logic        status_swap,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    localparam int DRAIN = 10;
    localparam int CLEAR = 256;

    logic        input_valid;
    logic        input_close;
    logic [10:0] input_xpair;
    logic [11:0] input_y;
    logic        input_cfg_valid;
    logic [3:0]  input_cfg_addr;
    logic [31:0] input_cfg_data;
    logic        input_cfg_copy;
    logic        input_read_valid;
    logic [7:0]  input_read_addr;
    logic [3:0]  read_pipe;
    logic [7:0]  read_pipe_addr [4];

    logic [31:0] pending [14];
    logic [31:0] active [14];
    logic [31:0] frame_pairs;
    logic [31:0] frame_signature;
    logic [31:0] readable_pairs;
    logic [31:0] readable_signature;
    int          drain_count;
    int          clear_count;
    logic        swap_now;

    // Observation points for the testbenches
    int          edge_count;
    int          copy_count;
    int          write_count;
    int          close_count;
    int          swap_count;
    logic [31:0] copy_word [256];
    logic [31:0] copy_last_word [256];
    logic [31:0] frame_first_word [256];
    int          frame_pair_log [256];
    int          protocol_errors;

    assign scan_out = scan_in;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            input_valid      <= 1'b0;
            input_close      <= 1'b0;
            input_cfg_valid  <= 1'b0;
            input_cfg_copy   <= 1'b0;
            input_read_valid <= 1'b0;
        end else begin
            input_valid      <= stream_valid;
            input_close      <= stream_close;
            input_cfg_valid  <= cfg_valid;
            input_cfg_copy   <= cfg_copy;
            input_read_valid <= read_valid;
        end
    end

    always_ff @(posedge pix_clk) begin
        input_xpair     <= stream_xpair;
        input_y         <= stream_y;
        input_cfg_addr  <= cfg_addr;
        input_cfg_data  <= cfg_data;
        input_read_addr <= read_addr;
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            for (int index = 0; index < 14; index++) begin
                pending[index] <= 32'd0;
                active[index]  <= 32'd0;
            end
            frame_pairs        <= 0;
            frame_signature    <= 0;
            readable_pairs     <= 0;
            readable_signature <= 0;
            drain_count        <= 0;
            clear_count        <= CLEAR + 4;
            status_busy        <= 1'b1;
            status_ready       <= 1'b0;
            status_swap        <= 1'b0;
            swap_now           <= 1'b0;
            read_pipe          <= '0;
            read_data_valid    <= 1'b0;
            read_data          <= 32'd0;
            copy_count         <= 0;
            write_count        <= 0;
            close_count        <= 0;
            swap_count         <= 0;
            protocol_errors    <= 0;
        end else begin
            // Write pending, copy to active
            if (input_cfg_valid && input_cfg_addr < 4'd14) begin
                pending[input_cfg_addr] <= input_cfg_data;
                write_count <= write_count + 1;
            end
            if (input_cfg_copy) begin
                for (int index = 0; index < 14; index++) begin
                    active[index] <= pending[index];
                end
                copy_word[copy_count[7:0]]      <= pending[1];
                copy_last_word[copy_count[7:0]] <= pending[4];
                copy_count <= copy_count + 1;
            end
            if (input_cfg_valid && input_cfg_copy) begin
                protocol_errors <= protocol_errors + 1;
            end

            // Count pairs of the frame
            if (input_valid) begin
                if (frame_pairs == 0) begin
                    frame_first_word[close_count[7:0]] <= input_cfg_copy ? pending[1] : active[1];
                end
                frame_pairs     <= frame_pairs + 1;
                frame_signature <= frame_signature + {9'd0, input_y, input_xpair};
            end
            if (input_valid && (drain_count != 0 || clear_count != 0 || !status_ready)) begin
                protocol_errors <= protocol_errors + 1;
            end

            // Drain, swap and clear after a close
            swap_now    <= 1'b0;
            status_swap <= swap_now;
            if (input_close) begin
                drain_count <= DRAIN;
                close_count <= close_count + 1;
            end else if (drain_count == 1) begin
                drain_count        <= 0;
                swap_now           <= 1'b1;
                readable_pairs     <= frame_pairs;
                readable_signature <= frame_signature;
                frame_pair_log[swap_count[7:0]] <= frame_pairs;
                frame_pairs        <= 0;
                frame_signature    <= 0;
                clear_count        <= CLEAR;
                swap_count         <= swap_count + 1;
            end else if (drain_count != 0) begin
                drain_count <= drain_count - 1;
            end else if (clear_count == 1) begin
                clear_count  <= 0;
                status_ready <= 1'b1;
            end else if (clear_count != 0) begin
                clear_count <= clear_count - 1;
            end
            status_busy <= input_close || drain_count > 1 || clear_count > 1
                           || (drain_count == 1);

            // Answer reads five cycles after read_valid
            read_pipe         <= {read_pipe[2:0], input_read_valid};
            read_pipe_addr[0] <= input_read_addr;
            for (int index = 1; index < 4; index++) begin
                read_pipe_addr[index] <= read_pipe_addr[index-1];
            end
            read_data_valid <= read_pipe[3];
            if (read_pipe[3]) begin
                read_data <= readable_pairs + {24'd0, read_pipe_addr[3]};
            end
            if (input_read_valid && read_pipe != 4'd0) begin
                protocol_errors <= protocol_errors + 1;
            end
        end
    end

    always_ff @(posedge pix_clk) begin
        edge_count <= edge_count + 1;
    end

    initial begin
        edge_count = 0;
    end

endmodule
