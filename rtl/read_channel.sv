// Microcontroller side of the read channel

module read_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pix_up,
    input  logic        pixel_ready,
    input  logic        mcu_req_valid,
    output logic        mcu_req_ready,
    input  logic [10:0] mcu_req_addr,
    output logic        mcu_rsp_valid,
    input  logic        mcu_rsp_ready,
    output logic [31:0] mcu_rsp_data,
    output logic        mcu_rsp_error,
    output logic        mcu_irq,
    output logic        request,
    output logic [10:0] request_addr,
    input  logic        response,
    input  logic [31:0] response_data,
    input  logic        response_error,
    input  logic        irq_request,
    output logic        irq_ack
);

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RESPOND
    } state_t;

    localparam logic [10:0] FRAME_ADDR = 11'h400;

    state_t state;
    logic   response_seen;
    logic   ready_seen;
    logic   irq_seen;
    logic   accept;
    logic   finish;
    logic   address_clk;
    logic   data_clk;

    sync_2ff u_ack_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (response),
        .q    (response_seen)
    );

    sync_2ff u_ready_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (pixel_ready),
        .q    (ready_seen)
    );

    sync_2ff u_irq_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (irq_request),
        .q    (irq_seen)
    );

    assign accept = mcu_req_valid && mcu_req_ready;
    assign finish = (state == REQUEST && (!pix_up || response_seen))
                    || (state == IDLE && accept && !pix_up);

    // Run requests and responses
    // A pixel reset seen while a request is outstanding ends it with an
    // error, because the pixel side has lost it.
    always_ff @(posedge clk or negedge rst_n) begin
        logic idle_next;

        idle_next = (state == IDLE && !accept)
                    || (state == RESPOND && (!mcu_rsp_valid || mcu_rsp_ready) && !response_seen);

        if (!rst_n) begin
            state         <= IDLE;
            mcu_req_ready <= 1'b0;
            mcu_rsp_valid <= 1'b0;
            mcu_rsp_error <= 1'b0;
            request       <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (accept && !pix_up) begin
                        mcu_rsp_valid <= 1'b1;
                        mcu_rsp_error <= 1'b1;
                        state         <= RESPOND;
                    end else if (accept) begin
                        request <= 1'b1;
                        state   <= REQUEST;
                    end
                end

                REQUEST: begin
                    if (!pix_up || response_seen) begin
                        request       <= 1'b0;
                        mcu_rsp_valid <= 1'b1;
                        mcu_rsp_error <= !pix_up || response_error;
                        state         <= RESPOND;
                    end
                end

                default: begin
                    if (mcu_rsp_valid && mcu_rsp_ready) begin
                        mcu_rsp_valid <= 1'b0;
                    end
                    if (idle_next) begin
                        state <= IDLE;
                    end
                end
            endcase

            mcu_req_ready <= idle_next && ready_seen && !response_seen;
        end
    end

    // Hold the request address while it crosses
    // Run the gated clock during reset. A reset that is already low when a
    // simulation starts gives no edge, and these registers would keep their
    // random start values.
    clock_gate u_address_gate (
        .clk        (clk),
        .enable     (accept || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_addr <= '0;
        end else begin
            request_addr <= mcu_req_addr;
        end
    end

    // Capture the held response, zero on an error
    clock_gate u_data_gate (
        .clk        (clk),
        .enable     (finish || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            mcu_rsp_data <= '0;
        end else begin
            mcu_rsp_data <= (state == REQUEST && pix_up && !response_error) ? response_data : 32'd0;
        end
    end

    // Raise mcu_irq on each rising event level
    // Setting wins over the clear of an accepted FRAME request, so no event
    // is lost. A level that falls is only the handshake closing, never an
    // event.
    always_ff @(posedge clk or negedge rst_n) begin
        logic event_now;

        event_now = pix_up && irq_seen && !irq_ack;

        if (!rst_n) begin
            mcu_irq <= 1'b0;
            irq_ack <= 1'b0;
        end else begin
            if (event_now) begin
                mcu_irq <= 1'b1;
            end else if (accept && mcu_req_addr == FRAME_ADDR) begin
                mcu_irq <= 1'b0;
            end

            if (!pix_up || !irq_seen) begin
                irq_ack <= 1'b0;
            end else if (event_now) begin
                irq_ack <= 1'b1;
            end
        end
    end

endmodule
