// Tile frame control

module tile_control #(
    parameter int DRAIN_CYCLES = 9
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       close,
    input  logic       pipeline_active,
    output logic       active_set,
    output logic [1:0] clear_valid,
    output logic [7:0] clear_addr,
    output logic       status_busy,
    output logic       status_ready,
    output logic       status_swap
);

    typedef enum logic [1:0] {
        CLEAR_ALL,
        IDLE,
        DRAIN,
        CLEAR_ACTIVE
    } state_t;

    localparam logic [3:0] DRAIN_START = DRAIN_CYCLES[3:0] - 4'd1;

    state_t     state;
    logic [3:0] drain_count;

    // The drain count runs from the cycle after the close slot to the swap, so
    // the last pair of the frame has been written before the readable set
    // changes. The clear starts at the swap edge, because a read sent to the
    // old readable set at that edge still reaches its port A one edge before
    // the first clear write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= CLEAR_ALL;
            drain_count <= 4'd0;
            active_set <= 1'b0;
            clear_valid <= 2'b11;
            clear_addr <= 8'd0;
            status_busy <= 1'b1;
            status_ready <= 1'b0;
            status_swap <= 1'b0;
        end else begin
            status_swap <= 1'b0;
            status_busy <= pipeline_active || close || (state != IDLE);
            case (state)
                CLEAR_ALL: begin
                    clear_addr <= clear_addr + 8'd1;
                    if (clear_addr == 8'hFF) begin
                        clear_valid <= 2'b00;
                        status_ready <= 1'b1;
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (close) begin
                        drain_count <= DRAIN_START;
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count - 4'd1;
                    if (drain_count == 4'd0) begin
                        active_set <= !active_set;
                        status_swap <= 1'b1;
                        clear_valid <= active_set ? 2'b01 : 2'b10;
                        clear_addr <= 8'd0;
                        state <= CLEAR_ACTIVE;
                    end
                end
                CLEAR_ACTIVE: begin
                    clear_addr <= clear_addr + 8'd1;
                    if (clear_addr == 8'hFF) begin
                        clear_valid <= 2'b00;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
