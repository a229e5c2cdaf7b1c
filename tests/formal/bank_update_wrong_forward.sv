// Histogram bank update with the older forward sources swapped

module bank_update (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        update_valid,
    input  logic [7:0]  update_bin,
    input  logic        read_valid,
    input  logic [7:0]  read_addr,
    input  logic        clear_valid,
    input  logic [7:0]  clear_addr,
    output logic [31:0] read_data,
    output logic        active
);

    logic        issue_valid;
    logic        issue_read;
    logic [7:0]  issue_bin;
    logic        issue_hit_newest;
    logic        issue_hit_middle;
    logic        issue_hit_oldest;
    logic        data_valid;
    logic [7:0]  data_bin;
    logic        data_hit_sum;
    logic        data_hit_forward;
    logic [31:0] data_value;
    logic [31:0] forward_value;
    logic        sum_valid;
    logic        sum_write;
    logic [7:0]  sum_bin;
    logic [31:0] sum_value;
    logic [31:0] written_value;
    logic        hit_newest;
    logic        hit_middle;
    logic        hit_oldest;
    logic        port_a_enable;
    logic [7:0]  port_a_addr;
    logic [31:0] port_a_data;
    logic [31:0] base_value;
    logic [31:0] next_value;
    logic        issue_clk;
    logic        data_clk;
    logic        forward_clk;
    logic        sum_clk;
    logic        written_clk;

    // Compare with the three updates in flight
    assign hit_newest = issue_valid && (issue_bin == update_bin);
    assign hit_middle = data_valid && (data_bin == update_bin);
    assign hit_oldest = sum_valid && (sum_bin == update_bin);

    // Skip the port A read on a hit, because the word may be written at the
    // same edge and its data would be replaced by the forward anyway.
    assign port_a_enable = (update_valid && !(hit_newest || hit_middle || hit_oldest)) || read_valid;
    assign port_a_addr = update_valid ? update_bin : read_addr;

    sram_2p_256x32 memory (
        .clk         (clk),
        .read_enable (port_a_enable),
        .read_addr   (port_a_addr),
        .read_data   (port_a_data),
        .write_enable(sum_write),
        .write_addr  (sum_bin),
        .write_data  (sum_value)
    );

    // Valid flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_read <= 1'b0;
            data_valid <= 1'b0;
            sum_valid <= 1'b0;
            sum_write <= 1'b0;
        end else begin
            issue_valid <= update_valid;
            issue_read <= port_a_enable;
            data_valid <= issue_valid;
            sum_valid <= data_valid;
            sum_write <= data_valid || clear_valid;
        end
    end

    // Issue stage
    clock_gate issue_gate (
        .clk        (clk),
        .enable     (update_valid),
        .test_enable(test_enable),
        .gated_clk  (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        issue_bin <= update_bin;
        issue_hit_newest <= hit_newest;
        issue_hit_middle <= hit_middle;
        issue_hit_oldest <= hit_oldest;
    end

    // Register read data at the macro pins
    clock_gate data_gate (
        .clk        (clk),
        .enable     (issue_read),
        .test_enable(test_enable),
        .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_value <= port_a_data;
    end

    assign read_data = data_value;

    // Pick the older forward from the wrong stage, so the proofs must fail
    clock_gate forward_gate (
        .clk        (clk),
        .enable     (issue_valid),
        .test_enable(test_enable),
        .gated_clk  (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
        data_bin <= issue_bin;
        data_hit_sum <= issue_hit_newest;
        data_hit_forward <= issue_hit_middle || issue_hit_oldest;
        forward_value <= issue_hit_middle ? written_value : sum_value;
    end

    // Forward select and saturating increment
    always_comb begin
        if (data_hit_sum) begin
            base_value = sum_value;
        end else if (data_hit_forward) begin
            base_value = forward_value;
        end else begin
            base_value = data_value;
        end
    end

    assign next_value = (&base_value) ? base_value : base_value + 32'd1;

    // Sum register, which drives port B
    clock_gate sum_gate (
        .clk        (clk),
        .enable     (data_valid || clear_valid),
        .test_enable(test_enable),
        .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_bin <= clear_valid ? clear_addr : data_bin;
        sum_value <= clear_valid ? 32'd0 : next_value;
    end

    // Keep the word that port B writes
    clock_gate written_gate (
        .clk        (clk),
        .enable     (sum_valid),
        .test_enable(test_enable),
        .gated_clk  (written_clk)
    );

    always_ff @(posedge written_clk) begin
        written_value <= sum_value;
    end

    assign active = issue_valid || issue_read || data_valid || sum_write;

    // Check the port sharing rules
    always @(posedge clk) begin
        if (rst_n) begin
            update_read_exclusive : assert (!(update_valid && read_valid));
            update_clear_exclusive : assert (!(data_valid && clear_valid));
        end
    end

endmodule
