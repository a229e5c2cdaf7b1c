// Configuration packet decoder

module packet_decoder #(
    parameter int TILES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             ready,
    input  logic             pkt_valid,
    input  logic             pkt_sop,
    input  logic             pkt_eop,
    input  logic [7:0]       pkt_data,
    input  logic [3:0]       copy_stage,
    output logic             cfg_valid,
    output logic [TILES-1:0] cfg_mask,
    output logic [3:0]       cfg_addr,
    output logic [31:0]      cfg_data,
    output logic             config_active,
    output logic [15:0]      accepted_count,
    output logic [15:0]      rejected_count
);

    localparam int QUEUE = 3;
    localparam int COMMIT_DELAY = 7;

    logic                        input_valid;
    logic                        input_sop;
    logic                        input_eop;
    logic [7:0]                  input_data;
    logic                        in_packet;
    logic [4:0]                  byte_index;
    logic [7:0]                  crc;
    logic [7:0]                  header;
    logic [7:0]                  payload [16];
    logic                        accept_pulse;
    logic [1:0]                  accept_last;
    logic                        header_clk;
    logic [15:0]                 payload_clk;

    logic [TILES-1:0]            entry_mask [QUEUE];
    logic [3:0]                  entry_addr [QUEUE];
    logic [1:0]                  entry_last [QUEUE];
    logic [3:0][31:0]            entry_word [QUEUE];
    logic [QUEUE-1:0]            entry_clk;
    logic [COMMIT_DELAY-1:0]     commit_delay;
    logic [1:0]                  queue_count;
    logic [1:0]                  eligible_count;
    logic [1:0]                  head;
    logic [1:0]                  tail;
    logic                        busy;
    logic [1:0]                  word_index;
    logic                        start;
    logic                        word_load;
    logic                        output_clk;

    function automatic logic [7:0] crc8_step(input logic [7:0] state, input logic [7:0] data);
        logic [7:0] value;
        value = state ^ data;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
        end
        return value;
    endfunction

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] step);
        logic [16:0] sum;
        sum = {1'b0, count} + {15'd0, step};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // Register the packet port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_sop   <= 1'b0;
            input_eop   <= 1'b0;
            input_data  <= '0;
        end else begin
            input_valid <= pkt_valid;
            input_sop   <= pkt_sop;
            input_eop   <= pkt_eop;
            input_data  <= pkt_data;
        end
    end

    // Receive bytes and check length, range and CRC
    always_ff @(posedge clk or negedge rst_n) begin
        logic       taken;
        logic       good;
        logic [2:0] words;
        logic [1:0] rejects;

        taken   = input_valid && ready;
        words   = byte_index[4:2];
        good    = byte_index[1:0] == 2'b01 && words != 3'd0 && words <= 3'd4
                  && {1'b0, header[7:4]} + {2'b00, words} <= 5'd14
                  && crc == input_data;
        rejects = 2'd0;

        if (!rst_n) begin
            in_packet      <= 1'b0;
            byte_index     <= '0;
            crc            <= '0;
            accept_pulse   <= 1'b0;
            accept_last    <= '0;
            accepted_count <= '0;
            rejected_count <= '0;
        end else begin
            accept_pulse <= 1'b0;
            accept_last  <= words[1:0] - 2'd1;

            if (taken && input_sop) begin
                if (in_packet) begin
                    rejects = rejects + 2'd1;
                end
                if (input_eop) begin
                    rejects = rejects + 2'd1;
                end
                in_packet  <= !input_eop;
                byte_index <= 5'd1;
                crc        <= crc8_step(8'h00, input_data);
            end else if (taken && in_packet) begin
                if (input_eop) begin
                    in_packet <= 1'b0;
                    if (good) begin
                        accept_pulse   <= 1'b1;
                        accepted_count <= saturating_add(accepted_count, 2'd1);
                    end else begin
                        rejects = rejects + 2'd1;
                    end
                end else begin
                    byte_index <= (byte_index == 5'd31) ? byte_index : byte_index + 5'd1;
                    crc        <= crc8_step(crc, input_data);
                end
            end

            rejected_count <= saturating_add(rejected_count, rejects);
        end
    end

    // Store the header and payload bytes
    clock_gate u_header_gate (
        .clk        (clk),
        .enable     (input_valid && ready && input_sop),
        .test_enable(scan_en),
        .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
        header <= input_data;
    end

    for (genvar index = 0; index < 16; index++) begin : g_payload
        logic [7:0] value;

        clock_gate u_byte_gate (
            .clk        (clk),
            .enable     (input_valid && ready && !input_sop && in_packet
                         && byte_index == 5'(index + 1)),
            .test_enable(scan_en),
            .gated_clk  (payload_clk[index])
        );

        always_ff @(posedge payload_clk[index]) begin
            value <= input_data;
        end

        assign payload[index] = value;
    end

    // Queue accepted packets until their commit
    for (genvar entry = 0; entry < QUEUE; entry++) begin : g_entry
        logic [TILES-1:0] mask;
        logic [3:0]       addr;
        logic [1:0]       last;
        logic [3:0][31:0] word;

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (accept_pulse && tail == 2'(entry)),
            .test_enable(scan_en),
            .gated_clk  (entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry]) begin
            mask <= header[TILES-1:0];
            addr <= header[7:4];
            last <= accept_last;
            for (int index = 0; index < 4; index++) begin
                word[index] <= {payload[4*index+3], payload[4*index+2],
                                payload[4*index+1], payload[4*index]};
            end
        end

        assign entry_mask[entry] = mask;
        assign entry_addr[entry] = addr;
        assign entry_last[entry] = last;
        assign entry_word[entry] = word;
    end

    // Start a commit only when no copy is in the first four stages
    // A copy in those stages would reach the tiles between two words of the
    // commit. The commit delay places the boundary at a copy cycle 8 cycles
    // after the last byte.
    assign start = !busy && (eligible_count != 2'd0 || commit_delay[COMMIT_DELAY-1])
                   && copy_stage == 4'd0;
    assign word_load = start || busy;

    // Commit queued packets one word per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        logic       release_entry;
        logic [1:0] count_next;

        release_entry = start ? entry_last[head] == 2'd0
                              : busy && word_index == entry_last[head];
        count_next    = queue_count + {1'b0, accept_pulse} - {1'b0, release_entry};

        if (!rst_n) begin
            commit_delay   <= '0;
            queue_count    <= '0;
            eligible_count <= '0;
            head           <= '0;
            tail           <= '0;
            busy           <= 1'b0;
            word_index     <= '0;
            cfg_valid      <= 1'b0;
            config_active  <= 1'b0;
        end else begin
            commit_delay <= {commit_delay[COMMIT_DELAY-2:0], accept_pulse};

            if (accept_pulse) begin
                tail <= (tail == 2'(QUEUE - 1)) ? 2'd0 : tail + 2'd1;
            end

            if (start) begin
                busy       <= entry_last[head] != 2'd0;
                word_index <= 2'd1;
            end else if (busy) begin
                word_index <= word_index + 2'd1;
                busy       <= word_index != entry_last[head];
            end

            if (release_entry) begin
                head <= (head == 2'(QUEUE - 1)) ? 2'd0 : head + 2'd1;
            end

            cfg_valid      <= word_load;
            eligible_count <= eligible_count + {1'b0, commit_delay[COMMIT_DELAY-1]} - {1'b0, start};
            queue_count    <= count_next;
            config_active  <= count_next != 2'd0;
        end
    end

    // Load the word on the configuration bus
    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (word_load),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        cfg_mask <= entry_mask[head];
        cfg_addr <= start ? entry_addr[head] : cfg_addr + 4'd1;
        cfg_data <= entry_word[head][start ? 2'd0 : word_index];
    end

endmodule
