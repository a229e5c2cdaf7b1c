// Pixel side of the read channel

module read_router #(
    parameter int TILES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   mcu_up,
    input  logic                   request,
    input  logic [10:0]            request_addr,
    input  logic [TILES-1:0]       tile_data_valid,
    input  logic [TILES-1:0][31:0] tile_data,
    input  logic [31:0]            frame_word,
    input  logic [31:0]            packet_word,
    input  logic [31:0]            stream_word,
    input  logic [31:0]            info_word,
    output logic [TILES-1:0]       read_valid,
    output logic [7:0]             read_addr,
    output logic [TILES-1:0]       read_active,
    output logic                   response,
    output logic [31:0]            response_data,
    output logic                   response_error
);

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        LEAD,
        WAIT,
        ACK
    } state_t;

    // Wait three cycles in LEAD so that the tile clock runs before the read
    localparam logic [1:0] LEAD_CYCLES = 2'd2;

    state_t      state;
    logic        request_seen;
    logic [10:0] address;
    logic [1:0]  tile;
    logic [1:0]  lead;
    logic        status_hit;
    logic        tile_hit;
    logic [31:0] status_data;
    logic        serve;
    logic        response_clk;

    sync_2ff u_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (request),
        .q    (request_seen)
    );

    // Decode the captured address
    assign status_hit = address[10] && address[9:2] == 8'd0;
    assign tile_hit   = tile_data_valid[tile];

    always_comb begin
        case (address[1:0])
            2'd0:    status_data = frame_word;
            2'd1:    status_data = packet_word;
            2'd2:    status_data = stream_word;
            default: status_data = info_word;
        endcase
    end

    // Serve one request per four-phase handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            address     <= '0;
            tile        <= '0;
            lead        <= '0;
            read_valid  <= '0;
            read_addr   <= '0;
            read_active <= '0;
            response    <= 1'b0;
        end else if (!mcu_up) begin
            state       <= IDLE;
            read_valid  <= '0;
            read_active <= '0;
            response    <= 1'b0;
        end else begin
            read_valid <= '0;

            case (state)
                IDLE: begin
                    if (request_seen) begin
                        address <= request_addr;
                        state   <= DECODE;
                    end
                end

                DECODE: begin
                    if (address[10]) begin
                        response <= 1'b1;
                        state    <= ACK;
                    end else begin
                        tile                      <= address[9:8];
                        read_addr                 <= address[7:0];
                        read_active[address[9:8]] <= 1'b1;
                        lead                      <= LEAD_CYCLES;
                        state                     <= LEAD;
                    end
                end

                LEAD: begin
                    lead <= lead - 2'd1;
                    if (lead == 2'd0) begin
                        read_valid[tile] <= 1'b1;
                        state            <= WAIT;
                    end
                end

                WAIT: begin
                    if (tile_hit) begin
                        read_active <= '0;
                        response    <= 1'b1;
                        state       <= ACK;
                    end
                end

                default: begin
                    if (!request_seen) begin
                        response <= 1'b0;
                        state    <= IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the response while it crosses
    // These flops have no reset, so a pixel reset never changes the data
    // under a response that the mcu side is about to take.
    assign serve = mcu_up && ((state == DECODE && address[10])
                              || (state == WAIT && tile_hit));

    clock_gate u_response_gate (
        .clk        (clk),
        .enable     (serve),
        .test_enable(scan_en),
        .gated_clk  (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (state == WAIT) begin
            response_data  <= tile_data[tile];
            response_error <= 1'b0;
        end else begin
            response_data  <= status_hit ? status_data : 32'd0;
            response_error <= !status_hit;
        end
    end

endmodule
