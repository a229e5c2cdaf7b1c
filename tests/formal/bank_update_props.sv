// Bank update counts against a reference count

module bank_update_props (
    input logic       update_valid,
    input logic [7:0] update_bin,
    input logic       read_valid,
    input logic [7:0] read_addr
);

    logic        clk;
    logic [7:0]  watched_addr;
    logic [31:0] initial_value;
    logic        rst_n = 1'b0;
    logic [31:0] read_data;
    logic        active;
    logic [31:0] reference;
    logic        reference_started = 1'b0;
    logic [2:0]  expect_write = 3'd0;
    logic [2:0][31:0] expect_value;
    logic [31:0] next_reference;
    logic        watched_update;
    logic        watched_write;

    formal_clock clock (
        .clk(clk)
    );

    // Keep the watched word and its first count from the arbitrary start state
    always_ff @(posedge clk) begin
        watched_addr <= watched_addr;
        initial_value <= initial_value;
    end

    // Hold reset for the first cycle
    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
    end

    // A bank takes firmware reads only while it is readable, so never with
    // its own updates in flight
    logic [3:0] recent_updates = 4'd0;

    always_ff @(posedge clk) begin
        recent_updates <= {recent_updates[2:0], update_valid && rst_n};
    end

    always_comb begin
        assume (!(read_valid && (update_valid || (|recent_updates))));
    end

    bank_update dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .update_valid(update_valid && rst_n),
        .update_bin  (update_bin),
        .read_valid  (read_valid && rst_n),
        .read_addr   (read_addr),
        .clear_valid (1'b0),
        .clear_addr  (8'd0),
        .read_data   (read_data),
        .active      (active)
    );

    // Count the updates of the watched word
    assign watched_update = update_valid && rst_n && (update_bin == watched_addr);
    assign next_reference = (&reference) ? reference : reference + 32'd1;

    always_ff @(posedge clk) begin
        reference_started <= 1'b1;
        if (!reference_started) begin
            reference <= initial_value;
        end else if (watched_update) begin
            reference <= next_reference;
        end
        expect_write <= {expect_write[1:0], watched_update};
        expect_value <= {expect_value[1:0], next_reference};
    end

    // Every update of the watched word is written three cycles later with its count
    assign watched_write = dut.memory.write_enable && (dut.memory.write_addr == watched_addr);

    always @(posedge clk) begin
        if (reference_started) begin
            write_follows_update : assert (watched_write == expect_write[2]);
            if (expect_write[2]) begin
                count_written : assert (dut.memory.write_data == expect_value[2]);
            end
        end
    end

    // Reach saturation and the carry into bit 31
    always @(posedge clk) begin
        saturated : cover (watched_write && $past(watched_write) && dut.memory.write_data == 32'hFFFF_FFFF && $past(dut.memory.write_data) == 32'hFFFF_FFFF);
        wrapped_half : cover (watched_write && dut.memory.write_data == 32'h8000_0000);
    end

endmodule
